Leakage ECO
===========

The leakage ECO moves LVT and SLVT cells of a routed level to their RVT twins.
It runs on the frozen level's final database, ``build/LEVEL/6_final.odb``
with its SPEF, and writes its own database, DEF, netlist, SPEF, views and GDS
in ``build/LEVEL_eco``. The frozen stages and their files are never touched,
so that make rebuilds the frozen design as before. The ECO targets checksum
the frozen database and SPEF in their stamps but do not depend on them as
targets, so that no ECO target can start a frozen stage. No RTL or test changes,
so there is no patch in ``eco/``.

An RVT twin has the same size and pins as the cell that it replaces, and the
script checks this for every master. A swap is therefore a change of master
on a routed database (``swapMaster``) and needs no placement or routing. The
GDS is merged again from the new DEF.

From the repository root::

   make -f flow/Makefile THREADS=4 tile-eco-gds tile-eco-timing
   make -f flow/Makefile THREADS=4 top-eco-gds top-eco-timing
   make -f flow/Makefile THREADS=4 vt-mix-eco vt-mix-eco-bad
   make -f flow/Makefile THREADS=4 flat-timing-eco flat-timing-eco-bad

The top's ECO reads the views that ``tile-eco-views`` writes from the ECO
tile, one corner a session, so the top is always timed with the tile that
it will hold.

How cells are chosen
--------------------

The script times the level as the flow does (func, with the level's free
test ports, at SS and FF in one session). Every timing path belongs to a
class, the first whose instances or ports it starts or ends at, and each
class keeps a setup reserve at SS:

=========  ===========================================================  ===========
level      class (starts or ends at)                                    reserve
=========  ===========================================================  ===========
pme_top    tile: the pins of the twelve ``pme_tile`` instances           40 ps
pme_top    sram: the pins of the 30 SRAMs                                20 ps
pme_top    loop: the registers of ``u_hyp_gen`` and ``u_min12``          20 ps
pme_top    other                                                         20 ps
pme_tile   ports: the tile's input and output ports                      keep
pme_tile   lanes: the registers of ``g_lane``                            10 ps
pme_tile   other                                                         10 ps
=========  ===========================================================  ===========

A reserve is the largest shortfall of sign-off's slack against the flow's
own slack that we found in that class, on the same frozen layout, plus 10
ps for the fresh extraction, rounded up to 5 ps. On the frozen top of run
16 sign-off read up to 29.0 ps less on paths into ``u_tile_0`` (the
farthest tile from the spine registers), 8.7 ps less in the loop, 7.2 ps
on SRAM paths and 8.3 ps elsewhere. On the tile of run 15 it never read
more than 0.2 ps less.

The tile's port paths keep their cells as they are. The top times the tile
by its views, whose arcs follow the port paths and not their slack against
the tile's own 472 ps budgets, so a swap there can cost the top's tile paths
while the tile still shows room. With the port cells kept, the ECO tile's
views equal the frozen tile's in every arc, and only the minimum period of
``core_clk`` moves.

A cell takes the largest reserve of the classes whose fan-in or fan-out
cone holds it. A pass takes at most 5% of the level's cells, those with the
most setup slack beyond their reserve first, from the cells that meet all
of these:

* the master ends in ``_L`` or ``_SL`` and has an RVT twin of the same size
  and pins
* it is a counted cell (see below)
* no pin lies on a clock network, so clock buffers, clock gates and flops
  keep their masters and the tree and the tile's latency stay as routed
* some pin has a timed path in the session, so that cells that only another
  mode times (the top's ``scan_en`` tree, whose port is held at 0 in func)
  stay as they are
* every pin has at least its reserve plus 20 ps of setup slack, and hold
  slack of at least the hold floor, both taken as the worst over SS and FF
* it was not taken back in an earlier pass

After the swaps the level is timed again. A path whose endpoint falls below
its class's reserve (or below its frozen slack, where that was less), a hold
miss under the floor at SS or FF, or a slew or capacitance limit broken that
was met before, takes swapped cells back. The cells on the nets of the
failing paths go first. Where none of those was swapped, the search widens
to the cells on every net of the cells found, because the timer carries the
worst slew of any input of a cell to its output, so a swap on a side input
can cost a path a fraction of a picosecond. A taken back cell is not tried
again. The hold floor is the lower of 5 ps and the frozen worst hold.

A level that misses hold at the start gets a hold pass first. It swaps the
cells of the failing hold paths that meet the rules above, because a slower
RVT cell adds hold margin, and the hold floor then rises to what that pass
reached.

The passes stop when no cell is left to try, or at the share that
``ECO_RVT_GOAL`` gives. Both levels are over the RVT floor before any swap
(the report says so), and sign-off refuses an ECO whose layout equals its
start, so by default the passes take every cell whose slack allows it with
the reserves kept.

Cells and shares
----------------

The share is counted as ``flow/checks/vt_mix.py`` counts it. Every standard
cell counts, tie cells included. Taps, endcaps, fill, decap and macros (the
tiles and SRAMs at the top) are left out. The requirements ask for at least
32% RVT and at most 28% SLVT. The script fails if either bar is missed, and
``vt-mix-eco`` checks the ECO DEFs of both levels on their own and keeps each
level's mix as ``build/LEVEL_eco/vt_mix.rpt`` (``tile-eco-vt-mix`` and
``top-eco-vt-mix`` make one each).

Note that a cell is judged in func alone. Shift runs both clocks at 10 ns,
so its only tight paths are those under a ``set_max_delay`` that both modes
share, the register port crossing of 1800 ps, which func times the same
way. On the top of run 16 its worst path (``u_csr.hold_addr[5]`` to
``u_csr.read_data[2]``) went from 366.3 to 29.3 ps at SS in both modes, over
the 20 ps of its class. ``top-eco-timing`` shows shift on its own.

Results
-------

``build/LEVEL_eco/6_final_eco.rpt`` gives the shares and slacks before and
after, the worst setup at SS and hold at FF of each class before and after,
a line for each pass and the swaps by unit. A named cell counts in the unit
of its name, and any other cell in the unit of the nearest endpoints that it
feeds (``u_tile_N`` for the broadcast into the tiles).

``tile-eco-timing`` and ``top-eco-timing`` then time the frozen and the ECO database in func and shift, at SS and at FF,
one session each with the SDC of that mode and a fresh extraction of the ECO
database. Each session writes ``timing_STAGE_MODE_TAG.rpt`` with its power
table and worst paths, and the target fails on any miss of the ECO database.
Sign-off runs with ``signoff/pme_tile_eco.toml`` and
``signoff/pme_top_eco.toml``, whose ``[frozen]`` table holds logic,
placement, pins, pin order, outline, clock tree and the routing layers to
the frozen DEF.
