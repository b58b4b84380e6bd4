Leakage ECO with a reserve per path class
=========================================

The first ECO of the top (``09_leakage_eco.rst``) swapped every cell that
had 30 ps of setup slack, and its partial sign-off then missed setup by 6.9
ps at the inputs of ``u_tile_0``. Two things added up there. The tile's ECO
had swapped cells on its own port paths, which still had room against the
tile's 472 ps budgets, and so moved the setup arcs of the tile's views. The
top then spent its own margin on the broadcast, the cost return and the
loop, the paths that the specification names as long, down to what the
flow's timing allowed, and sign-off reads some of those paths a good deal
worse than the flow does.

We now time every path in a class and keep a setup reserve in each class.
The tile keeps the cells of its port paths as they are. Both ECOs ran from
make on the frozen databases of runs 15 (tile) and 16 (top), copied from the
main build, with three threads.

Shortfall of sign-off against the flow
--------------------------------------

On the frozen top of run 16, the flow's slack at SS (one session with SS
and FF, its own SPEF) was set against the per-endpoint slack of sign-off's
func SS session. In each class the worst shortfall was:

=================  ==========================  ==============================
class              largest shortfall (ps)      where
=================  ==========================  ==============================
tile               29.0                        ``u_tile_0/ref_data[24]``, 149.1 in the flow, 120.1 at sign-off
loop               8.7                         ``u_field_io.g_out_entry[2].entry[98]``
sram               7.2                         ``wd_in[38]`` of line SRAM 10
other              8.3                         ``u_stream_in.ref_write_data[47]`` (SI)
tile level, all    0.2                         run 15, ``u_window.win_col_q[5]``
=================  ==========================  ==============================

The broadcast into the westmost tile is the one class where sign-off reads
far less. The reserves are these shortfalls plus 10 ps for the fresh
extraction, rounded up to 5 ps: 40 ps for the tile paths and 20 ps for the
loop, the SRAM paths and the rest at the top, and 10 ps inside the tile.
``flow/eco/README.rst`` gives the rules.

Both frozen levels were above 32% RVT before any swap (tile 59.6%, top
77.0%), so the 32% floor was met with no swap at all. The passes therefore
take every cell whose slack is more than its reserve plus 20 ps, which is
where the leakage goes, and stop when none is left.

Fix of the undo
---------------

The first top run with reserves kept nothing: every pass ended with all of
its 4,424 swaps taken back. A few loop endpoints (``u_hyp_gen.low_hyp[62]``
among them) had lost 0.02 to 0.15 ps to swaps that were not on any net of
their paths, so no culprit was found and the script took the whole pass
back. The timer carries the worst slew of any input of a cell to its
output, so a slower RVT driver on a side input costs the path a little. The
search for culprits now widens to the nets of the path's cells when the
path's own nets hold no swapped cell.

Results
-------

Shares are of 24,821 tile cells and 88,480 top cells, as ``vt_mix.py`` counts
them (``vt-mix-eco``, which writes ``build/LEVEL_eco/vt_mix.rpt``). Slacks in
ps from the ECO's own report at SS (setup) and FF (hold), with the ECO
tile's views at the top before and after. Leakage is that of the standard
cells in the func SS session of ``tile-eco-timing`` and ``top-eco-timing``.

==========================  ===================  ===================  ====================  ==================
figure                      tile, frozen         tile, ECO            top, frozen           top, ECO
==========================  ===================  ===================  ====================  ==================
RVT / LVT / SLVT (%)        59.6 / 31.8 / 8.6    74.6 / 19.0 / 6.4    77.0 / 10.3 / 12.7    89.6 / 5.2 / 5.2
cells swapped               none                 3,718                none                  11,135
leakage of the cells, SS    190 uW               157 uW               1.53 mW               0.71 mW
==========================  ===================  ===================  ====================  ==================

Worst setup slack of each class at SS, and the worst hold at FF, in ps.
The tile class of the top is given apart for the paths into the tiles (the
broadcast) and out of them (the cost return), from the same sessions:

=====================  ==============  ==============  ====================  ====================
class                  flow, frozen    flow, ECO       sign-off, frozen      sign-off, ECO
=====================  ==============  ==============  ====================  ====================
top: into tiles        117.7           40.1            105.1                 28.5
top: out of tiles      9.3             9.5             16.8                  16.8
top: sram              85.4            20.8            87.5                  22.2
top: loop              11.2            11.2            19.2                  19.3
top: other             5.9             5.9             12.0                  11.9
top: hold              5.5             5.5             6.0                   6.0
tile: ports            52.4            52.4            23.0 (whole tile)     15.8 (whole tile)
tile: lanes            16.7            10.0
tile: other            187.6           158.7
tile: hold             8.5             8.5             8.1                   8.1
=====================  ==============  ==============  ====================  ====================

The tile class in the ECO report (9.3 before, 9.5 after) is the cost
return, the lower of its two parts. The ECO tile's views equal the frozen
tile's in every arc (below), so the frozen top reads the same with either.

Swaps by unit (named cells by their name, others by the nearest endpoints
that they feed):

=========================  =======  =========  ==========
unit                       swaps    from LVT   from SLVT
=========================  =======  =========  ==========
top: u_tile_N (broadcast)  4,119    1,123      2,996
top: u_ref_patch           1,721    739        982
top: u_window_loader       1,440    890        550
top: u_line_buffer         1,294    500        794
top: u_hyp_gen             987      562        425
top: u_field_io            610      243        367
top: u_row_store           298      113        185
top: u_csr                 246      127        119
top: u_spine_regs          170      64         106
top: u_stream_in           159      66         93
top: u_min12               82       65         17
top: output ports          9        8          1
tile: g_lane               3,680    3,155      525
tile: u_accum              28       27         1
tile: u_window             10       7          3
=========================  =======  =========  ==========

With the port cells kept, the ECO tile's views equal the frozen tile's in
every arc at SS, TT and FF, and the LEF is the same file. Only the minimum
period of ``core_clk`` moved (926.3 to 933.0 ps at SS), because the lanes
now have 10.0 ps where they had 16.7.

Timing in every mode
--------------------

``tile-eco-timing`` and ``top-eco-timing`` pass both databases in func and
shift at SS and FF. At the top, shift at SS went from 366.3 to 29.3 ps in
the flow. Its worst path is the register port crossing
(``u_csr.hold_addr[5]`` to ``u_csr.read_data[2]``) under the 1800 ps
``set_max_delay`` that func times the same way, so it kept the 20 ps of its
class.

``flat-timing-eco`` links the ECO top with twelve ECO tiles and the ECOs' own
SPEF and passes every session::

   PASS setup func SS: worst slack 5.9 ps, TNS 0.0 ps, 0 endpoints below zero
   PASS hold func FF: worst slack 5.5 ps, TNS 0.0 ps, 0 endpoints below zero
   PASS setup shift SS: worst slack 29.3 ps, TNS 0.0 ps, 0 endpoints below zero
   PASS hold shift FF: worst slack 5.5 ps, TNS 0.0 ps, 0 endpoints below zero

Its bad case, the same top with every tile cell made RVT, fails as it
must::

   FAIL setup func SS: worst slack -370.0 ps, TNS -1616413.1 ps, 7520 endpoints below zero

Sign-off
--------

The whole run of the ECO tile
(``signoff run signoff/pme_tile_eco.toml -j 3 --out build/signoff/eco_tile``)
passed. Its ``record`` check compared the figures with the rows of
``runs/signoff.csv`` from the first ECO and passed, so the rows were not
written again (setup 15.7 ps there, 15.8 now)::

   PASS  frozen       15 of 15 items passed, 101 s
   PASS  slack        30 of 30 items passed, 425 s
   SIGNOFF PASS pme_tile-eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

Leakage at TT went from 28.5 uW for the frozen tile to 23.3 uW. The first
ECO reached 20.8 uW, because it also swapped the port paths.

The top ran ``--only frozen,slack`` (out ``build/signoff/eco_top_slack``),
and both passed, with the slack of the frozen top::

   PASS  frozen       19 of 19 items passed, 298 s
   PASS  slack        42 of 42 items passed, 741 s
   figures: period_ns=0.943 setup_slack_ns=0.011948 hold_slack_ns=0.005961

Shift at SS read 47.9 ps there (388.7 ps on the frozen top).

Not run
-------

The ECO top has no whole sign-off run and no ``electrical`` run, so its
slew and port-skew items (open on the frozen top) were not judged on it, and
neither were drc, ir and the rest. The reserves come from one frozen top.
The frozen top is to be rebuilt, and the shortfalls should be measured
again on the new one before the ECO is signed off. The ECO times func only,
and shift is checked afterwards by ``top-eco-timing`` and flat timing. Per
class figures come from the worst path of each endpoint, so a class whose
path to an endpoint is hidden behind a worse one of another class is not
seen. The ``lock`` check was not applicable in the worktree.

On the frozen top of run 24
---------------------------

The ECO ran again, unchanged, on the rebuilt top of run 24 (``make -f
flow/Makefile eco`` on a clean clone of commit e1bc289). The reserves were
not measured again on the new top; the ECO kept them and stopped when no
cell had slack beyond its reserve plus 20 ps:

::

   frozen: RVT 78.0%, LVT 11.5%, SLVT 10.5% of 77455 cells
   frozen setup at SS / hold at FF by class (ps): tile 77.3 / 25.2, sram 92.9 / 21.5, loop 33.0 / 6.4, other 26.8 / 6.4
   eco: 10447 cells swapped to RVT; RVT 91.5%, LVT 4.9%, SLVT 3.6% of 77455 cells
   eco setup at SS / hold at FF by class (ps): tile 41.4 / 25.2, sram 21.0 / 21.4, loop 25.0 / 6.4, other 20.2 / 6.4

===================  ======
unit                 swaps
===================  ======
u_tile_N ports       3,926
u_window_loader      1,394
u_ref_patch          1,379
u_hyp_gen            1,056
u_line_buffer        1,014
u_csr                548
u_field_io           465
others               665
===================  ======

The ECO tile is the one above (3,718 swaps, 74.6% RVT), and its release run
is ``SIGNOFF PASS pme_tile-eco``. Flat timing of the ECO top with twelve ECO
tiles passes every session (setup +8.7 ps at SS in func, hold +6.4 ps at FF),
and so does the threshold-voltage report of each ECO level. The ECO top's
first whole sign-off run failed its structure and crossing checks, because
its configuration lacked the frozen top's unused-port and crossing entries;
they were added and the run was started again.
