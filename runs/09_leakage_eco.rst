Leakage ECO of the routed tile and top
======================================

The requirements ask for at least 32% RVT cells at each level after the
leakage ECO, with setup and hold still met at SS and FF and SLVT at most 28%.
Both routed levels were already over the floor before any swap: the tile at
59.6% RVT and the top at 74.9%, counted as ``vt_mix.py`` counts (taps,
endcaps, fill, decap and macros left out). An ECO that stopped at 32% would
swap nothing, and sign-off refuses such an ECO ("frozen.start is the final
layout itself"). We therefore let the passes go on while cells with enough
slack are left, which is where the leakage is saved, and kept 32% as the bar
that the ECO and ``vt-mix-eco`` check. ``ECO_RVT_GOAL`` stops the passes at a
lower share.

The ECO (``flow/eco/leakage.tcl``) read the frozen ``6_final.odb`` and SPEF of
each level from the build of commit 9e57a2a, swapped cells with
``swapMaster`` and wrote ``build/LEVEL_eco``. The rules are in
``flow/eco/README.rst``: at least 30 ps of setup slack on every pin, no pin on
a clock network, a timed path in func, and an undo of every swap on a path
that breaks the floors (setup at SS 10 ps or the frozen worst if lower, hold 5
ps or the frozen worst if lower). All runs used four threads.

First tries
-----------

The first pass on the tile swapped fill cells, which have no pins and so
looked like cells with endless slack. Fill, taps and decap are now left out,
as in the count. The next try swapped clock buffers, because the pin property
``is_clock`` marks only register clock pins, and hold at FF fell from 8.5 to
-0.08 ps before the undo. Cells are now left out when any pin carries a
clock (the ``clocks`` property), and hold stayed at 8.5 ps.

On the top, the first full run swapped cells that func does not time, and
make also started to rebuild the frozen top from synthesis in our build
folder, because the ECO stamp named the frozen database as a prerequisite.
That run was stopped. The stamps now checksum the frozen files in their
recipe, and cells with no timed path stay as they are.

Passes
------

=====  ===========================  ===========================
pass   tile: swapped, taken back    top: swapped, taken back
=====  ===========================  ===========================
hold   not needed                   0, 0
1      1,048, 194                   4,356, 42
2      1,032, 210                   4,152, 246
3      740, 502                     3,326, 1,072
4      413, 829                     0, 4,398
5      269, 973                     267, 1,881
6      101, 982                     no cell left
7      no cell left
total  3,603                        12,101
=====  ===========================  ===========================

Results
-------

Shares are of 24,821 tile cells and 87,959 top cells. Slacks come from
``tile-eco-timing`` and ``top-eco-timing``, one session per mode and corner
with the frozen SPEF for the frozen database and a fresh extraction for the
ECO. Leakage is the power table of the func session.

=======================  ================  ================  ================  ================
figure                   tile, frozen      tile, ECO         top, frozen       top, ECO
=======================  ================  ================  ================  ================
RVT / LVT / SLVT (%)     59.6 / 31.8 / 8.6 74.1 / 19.7 / 6.1 74.9 / 11.3 / 13.8 88.6 / 6.3 / 5.1
func, SS: setup / hold   16.7 / 25.6 ps    10.1 / 25.6 ps    5.0 / 15.2 ps     5.0 / 15.2 ps
func, FF: setup / hold   320.7 / 8.5 ps    320.7 / 8.5 ps    265.7 / -0.9 ps   265.7 / -0.9 ps
shift, SS: setup / hold  4716.4 / 25.6 ps  4716.4 / 25.6 ps  395.7 / 15.2 ps   49.8 / 15.2 ps
shift, FF: setup / hold  4849.7 / 8.5 ps   4849.7 / 8.5 ps   918.1 / -0.9 ps   891.0 / -0.9 ps
slew limit misses        0                 0                 5                 5
leakage at SS            190 uW            151 uW            5.37 mW           4.49 mW
=======================  ================  ================  ================  ================

The top's hold miss at FF (``scan_out[8]`` and ``scan_out[13]``, behind RVT
buffers) and its five slew misses at ``SE`` pins are those of the frozen top
and are not changed by the ECO, so ``top-eco-timing`` fails as the frozen top
would. In shift, the top's CSR read paths under ``set_max_delay`` lost 346 ps,
because func times them against the 4 ns of ``cfg_clk`` and found room. They
are still met.

Sign-off of the ECO tile
------------------------

``signoff run signoff/pme_tile_eco.toml -j 4 --out build/signoff/eco_tile``
passed every check but ``record``, which needs a row in
``runs/signoff.csv``::

   PASS  frozen       15 of 15 items passed, 80 s
   PASS  slack        30 of 30 items passed, 228 s
   PASS  drc          3 of 3 items passed, 656 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pme_tile-eco (not signed off): 26 passed; failed: record; not applicable: lock, macros, antenna, rebuilt, levels, goals, faults

Its figures give ``cells_resized`` 3,603 with no cell added, removed or
moved. Against the frozen tile's sign-off run on the same frozen DEF, setup in
func at SS went from 23.0 to 15.7 ps, hold at FF stayed at 8.1 ps, and
leakage at TT went from 28.5 to 20.8 uW (-27%).

A second whole run with ``--record`` (``--out build/signoff/eco_tile_record``)
on the same DEF and GDS wrote the rows of ``runs/signoff.csv``::

   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pme_tile-eco: 26 passed; not applicable: lock, macros, antenna, rebuilt, levels, goals, faults, record

Top
---

``top-eco-gds`` merged the ECO top with the ECO tile's GDS and LEF (300
cells), and ``vt-mix-eco`` passed on both levels (tile 74.1% RVT and 6.1%
SLVT, top 88.6% and 5.1%). ``vt-mix-eco-bad``, the ECO tile with three of
four RVT cells made LVT, failed as it must, on the floor alone::

   FAIL rvt: 18.5% of cells, floor 32%

A partial sign-off of the ECO top (``--only frozen,slack,electrical``, out
``build/signoff/eco_top_partial``) held placement, pins, outline, clock tree
and wires, but failed on slack and slew::

   PASS  frozen       19 of 19 items passed, 216 s
   fail slew/func/SS: 112 pins over; worst u_line_buffer.g_reference_data[6].held[35]$_DFF_P_/SE 0.734 ns (at most 0.32), ...
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
   fail setup/func/SS: -0.006945 ns (at least 0), u_spine_regs.tile_ref_data[8]$_DFF_P_/QN to u_tile_0/ref_data[8]; 4 of 35184 endpoints miss, by 0.01664 ns in all

The same checks on the frozen top (``--only slack,electrical``, out
``build/signoff/frozen_top_slack``) show the same slew and port-buffer
faults, but pass slack with +7.9 ps of setup and +1.8 ps of hold. The
setup miss is therefore the ECO's: the four failing paths end at inputs of
``u_tile_0``, whose setup times come from the ECO tile's Liberty, and the
tile ECO swapped cells on its input paths that had slack against the tile's
own 472 ps input budget. Our own sessions read 5.0 ps at the top with either
tile's views, so they do not see this. The fix that we expect to work is to
leave the tile's port paths (inputs to registers and registers to outputs)
out of the tile's swaps, so that its views keep their timing, and then to run
the top's ECO and sign-off again. That was not tried here.
``12_top_leakage_eco.rst`` records it, with a reserve for each path class.

Not run
-------

The top's ECO has no whole sign-off run. ``top-eco-timing`` fails on the
frozen top's own misses described above. Flat timing of the ECO levels
(``flat-timing`` with the ECO netlists and SPEF) was not run. The ``lock``
check was not applicable in the worktree, where no lock folder lies beside
the repository.
