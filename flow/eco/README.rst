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

The top's ECO reads the views that ``tile-eco-views`` writes from the ECO
tile, one corner a session, so the top is always timed with the tile that
it will hold.

How cells are chosen
--------------------

The script times the level as the flow does (func, with the level's free
test ports, at SS and FF in one session) and works in passes. A pass takes
at most 5% of the level's cells, in order of setup slack, from the cells
that meet all of these:

* the master ends in ``_L`` or ``_SL`` and has an RVT twin of the same size
  and pins
* it is a counted cell (see below)
* no pin lies on a clock network, so clock buffers, clock gates and flops
  keep their masters and the tree and the tile's latency stay as routed
* some pin has a timed path in the session, so that cells that only another
  mode times (the top's ``scan_en`` tree, whose port is held at 0 in func)
  stay as they are
* every pin has at least 30 ps of setup slack and at least the hold floor,
  both taken as the worst over SS and FF
* it was not taken back in an earlier pass

After the swaps the level is timed again. While the worst setup slack at SS
is below the setup floor, or the worst hold slack at SS or FF below the hold
floor, or a slew or capacitance limit is broken that was met before, the
swapped cells on the failing paths are taken back. A cell on any net of such
a path counts, because its input pins load that net. A taken back cell is not
tried again. The setup floor is the lower of 10 ps and the frozen worst
slack, and the hold floor the lower of 5 ps and the frozen worst hold.

A level that misses hold at the start gets a hold pass first. It swaps the
cells of the failing hold paths that meet the rules above, because a slower
RVT cell adds hold margin, and the hold floor then rises to what that pass
reached. On the routed top the pass finds no such cell, because the misses
are at the ``scan_out`` ports behind RVT buffers.

The passes stop when no cell is left to try, or at the share that
``ECO_RVT_GOAL`` gives. Both levels are far over the RVT floor before any
swap, and sign-off refuses an ECO whose layout equals its start, so the
default goal is all the cells that timing allows.

Cells and shares
----------------

The share is counted as ``flow/checks/vt_mix.py`` counts it. Every standard
cell counts, tie cells included. Taps, endcaps, fill, decap and macros (the
tiles and SRAMs at the top) are left out. The requirements ask for at least
32% RVT and at most 28% SLVT. The script fails if either bar is missed, and
``vt-mix-eco`` checks the ECO DEFs of both levels on their own.

Note that a cell is judged in one mode. At the top, cells of the CSR read
paths have ample slack at the 4 ns of ``cfg_clk`` in func, but fall under a
tighter ``set_max_delay`` in shift, where the worst setup slack at SS went from
395.7 to 49.8 ps. That is still met, and the timing target below shows it.

Results
-------

``build/LEVEL_eco/6_final_eco.rpt`` gives the shares and slacks before and
after and a line for each pass. ``tile-eco-timing`` and ``top-eco-timing``
then time the frozen and the ECO database in func and shift, at SS and at FF,
one session each with the SDC of that mode and a fresh extraction of the ECO
database. Each session writes ``timing_STAGE_MODE_TAG.rpt`` with its power
table and worst paths, and the target fails on any miss of the ECO database.
Sign-off runs with ``signoff/pme_tile_eco.toml`` and
``signoff/pme_top_eco.toml``, whose ``[frozen]`` table holds logic,
placement, pins, pin order, outline, clock tree and the routing layers to
the frozen DEF.
