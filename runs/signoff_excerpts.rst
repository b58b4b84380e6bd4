Sign-off report excerpts
========================

Lines from the sign-off command's runs: run 61 on the current constraints,
the release runs of releases 1.0 to 1.4, the partial runs of the CI
sequence, and the whole runs that came before the release. Only a
``SIGNOFF PASS`` line is signed off.

Run 61, scan_en timed in shift
------------------------------

Run 61 on a clean clone of commit d9cc745 (run record *scan_en timed in
shift*): the tile and the ECO tile by ``signoff run --record``, the three top
levels by ``make signoff SIGNOFF_FLAGS=--record`` beside them:

.. code-block:: text

   figures: synth_cells=22364 die_area_um2=6902.1 core_area_um2=6547.9 cell_area_um2=3510.9 wire_length_um=1.3674e+05 power_mw=8.1118 period_ns=0.943 setup_slack_ns=0.023003 hold_slack_ns=0.008054 timed_endpoints=15268 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=22364 die_area_um2=6902.1 core_area_um2=6547.9 cell_area_um2=3510.9 wire_length_um=1.3674e+05 power_mw=8.0567 period_ns=0.943 setup_slack_ns=0.015832 hold_slack_ns=0.008054 timed_endpoints=15268 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pme_tile-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_pixel=5 synth_cells=44741 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10569 wire_length_um=1.921e+06 power_mw=235.64 period_ns=0.943 setup_slack_ns=0.025036 hold_slack_ns=0.007647 timed_endpoints=85528 exceptions=10 excepted_endpoints=31396 max_delays_ns=26.657
   SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_cycles_per_pixel=5 synth_cells=44741 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10569 wire_length_um=1.921e+06 power_mw=234.7 period_ns=0.943 setup_slack_ns=0.0246 hold_slack_ns=0.007647 timed_endpoints=85528 exceptions=10 excepted_endpoints=31396 max_delays_ns=26.657
   SIGNOFF PASS pme_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_cycles_per_pixel=5 synth_cells=44859 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10569 wire_length_um=1.9225e+06 power_mw=234.71 period_ns=0.943 setup_slack_ns=0.0246 hold_slack_ns=0.007647 timed_endpoints=85602 exceptions=10 excepted_endpoints=31448 max_delays_ns=26.657
   SIGNOFF PASS pme_top-meco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release 1.4
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit f6392e2
(run 59, run record *Release 1.4*), one level after the other:

.. code-block:: text

   figures: synth_cells=22364 die_area_um2=6902.1 core_area_um2=6547.9 cell_area_um2=3510.9 wire_length_um=1.3674e+05 power_mw=8.1118 period_ns=0.943 setup_slack_ns=0.023003 hold_slack_ns=0.008054 timed_endpoints=12206 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_cycles_per_pixel=5 synth_cells=44741 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10569 wire_length_um=1.921e+06 power_mw=235.64 period_ns=0.943 setup_slack_ns=0.025036 hold_slack_ns=0.007647 timed_endpoints=71175 exceptions=9 excepted_endpoints=2614 max_delays_ns=6.743
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=22364 die_area_um2=6902.1 core_area_um2=6547.9 cell_area_um2=3510.9 wire_length_um=1.3674e+05 power_mw=8.0567 period_ns=0.943 setup_slack_ns=0.015832 hold_slack_ns=0.008054 timed_endpoints=12206 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   figures: bench_cycles_per_pixel=5 synth_cells=44741 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10569 wire_length_um=1.921e+06 power_mw=234.7 period_ns=0.943 setup_slack_ns=0.0246 hold_slack_ns=0.007647 timed_endpoints=71175 exceptions=9 excepted_endpoints=2614 max_delays_ns=6.743
   SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   figures: bench_cycles_per_pixel=5 synth_cells=44859 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10569 wire_length_um=1.9225e+06 power_mw=234.71 period_ns=0.943 setup_slack_ns=0.0246 hold_slack_ns=0.007647 timed_endpoints=71249 exceptions=9 excepted_endpoints=2666 max_delays_ns=6.743
   SIGNOFF PASS pme_top-meco: 31 passed; not applicable: antenna, rebuilt, faults

Some lines of the metal ECO top's release run, with the mutant check's
survivors (their paths shortened to the build folder):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 304 s
   PASS  frozen       4 of 4 items passed, 576 s
   PASS  gatesim      22 of 22 items passed, 1247 s
   PASS  slack        42 of 42 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 3209 s
           note: all: set aside by rule, without proof, and redrawn: 13, 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 29 (all): build/meco/rtl/top/window_loader.sv:261: u_window_loader.u_head_gate.enable stuck at 1
           note: survivor 93 (control): build/meco/rtl/top/ref_patch.sv:179: '!rst_n || frame_start' stuck at 0 as the condition of 'if (!rst_n || frame_start) begin', in the logic of u_ref_patch.read_wait
           note: survivor 109 (control): build/meco/rtl/top/window_loader.sv:1082: bit 4 of the value after 'ring_load[fetch_stage[5].beat] = 1'b1;' inverted in 'if (fetch_stage[6].extra_high) begin', in the logic of u_window_loader.ring_load
   PASS  drc          3 of 3 items passed, 4044 s
   PASS  record       16 of 16 items passed, 0 s

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 8f7994c
(run 56, run record *Release 1.3*), one level after the other:

.. code-block:: text

   figures: synth_cells=22364 die_area_um2=6902.1 core_area_um2=6547.9 cell_area_um2=3510.9 wire_length_um=1.3674e+05 power_mw=8.1118 period_ns=0.943 setup_slack_ns=0.023003 hold_slack_ns=0.008054 timed_endpoints=12206 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_cycles_per_pixel=5 synth_cells=44741 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10569 wire_length_um=1.921e+06 power_mw=235.64 period_ns=0.943 setup_slack_ns=0.025036 hold_slack_ns=0.007647 timed_endpoints=71175 exceptions=9 excepted_endpoints=2614 max_delays_ns=6.743
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=22364 die_area_um2=6902.1 core_area_um2=6547.9 cell_area_um2=3510.9 wire_length_um=1.3674e+05 power_mw=8.0567 period_ns=0.943 setup_slack_ns=0.015832 hold_slack_ns=0.008054 timed_endpoints=12206 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   figures: bench_cycles_per_pixel=5 synth_cells=44741 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10569 wire_length_um=1.921e+06 power_mw=234.7 period_ns=0.943 setup_slack_ns=0.0246 hold_slack_ns=0.007647 timed_endpoints=71175 exceptions=9 excepted_endpoints=2614 max_delays_ns=6.743
   SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Some lines of the ECO top's release run:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 523 s
   PASS  power        4 of 4 items passed, 1143 s
           note: each pme_tile counts with the 8.057 mW of its own run
   PASS  ir           2 of 2 items passed, 1627 s
           note: static, with ideal supplies: VDD over its 67 pin shapes on M9; VSS over its 68 pin shapes on M9
   PASS  drc          3 of 3 items passed, 3412 s
           note: the deck ran on 341 of the die's 1705 windows; --seed draws others
           note: 178973 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  record       16 of 16 items passed, 0 s

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit b88943e
(run 35, ``16_release_1_1.rst``), one level after the other:

.. code-block:: text

   figures: synth_cells=22364 die_area_um2=6902.1 core_area_um2=6547.9 cell_area_um2=3510.9 wire_length_um=1.3674e+05 power_mw=8.1118 period_ns=0.943 setup_slack_ns=0.023003 hold_slack_ns=0.008054 timed_endpoints=12206 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_cycles_per_pixel=5 synth_cells=44797 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10193 wire_length_um=1.7713e+06 power_mw=310.47 period_ns=0.943 setup_slack_ns=0.033547 hold_slack_ns=0.009 timed_endpoints=70829 exceptions=9 excepted_endpoints=2562 max_delays_ns=6.743
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=22364 die_area_um2=6902.1 core_area_um2=6547.9 cell_area_um2=3510.9 wire_length_um=1.3674e+05 power_mw=8.0567 period_ns=0.943 setup_slack_ns=0.015832 hold_slack_ns=0.008054 timed_endpoints=12206 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   figures: bench_cycles_per_pixel=5 synth_cells=44797 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10193 wire_length_um=1.7713e+06 power_mw=309.45 period_ns=0.943 setup_slack_ns=0.028775 hold_slack_ns=0.009 timed_endpoints=70829 exceptions=9 excepted_endpoints=2562 max_delays_ns=6.743
   SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Some lines of the ECO top's release run, with the notes that say what a
check left out:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 971 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: pme_tile
   PASS  power        4 of 4 items passed, 1246 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each pme_tile counts with the 8.057 mW of its own run
           note: the power of fakeram_256x64, fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1527 s
           note: static, with ideal supplies: VDD over its 67 pin shapes on M9; VSS over its 68 pin shapes on M9
   PASS  clocks       16 of 16 items passed, 1790 s
   PASS  mutants      2 of 2 items passed, 1886 s
           note: all: set aside by rule, without proof, and redrawn: 13, 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 27 (all): rtl/top/window_loader.sv:261: u_window_loader.u_head_gate.enable stuck at 1
           note: survivor 93 (control): rtl/top/ref_patch.sv:179: '!rst_n || frame_start' stuck at 0 as the condition of 'if (!rst_n || frame_start) begin', in the logic of u_ref_patch.read_wait
           note: survivor 109 (control): rtl/top/window_loader.sv:1082: bit 4 of the value after 'ring_load[fetch_stage[5].beat] = 1'b1;' inverted in 'if (fetch_stage[6].extra_high) begin', in the logic  ...
   PASS  drc          3 of 3 items passed, 3261 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: the deck ran on 341 of the die's 1705 windows; --seed draws others
           note: 171752 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

Release 1.0
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 028c6e3
(run 26, ``14_release.rst``), one level after the other:

.. code-block:: text

   figures: synth_cells=22364 die_area_um2=6902.1 core_area_um2=6547.9 cell_area_um2=3510.9 wire_length_um=1.3674e+05 power_mw=8.1118 period_ns=0.943 setup_slack_ns=0.023003 hold_slack_ns=0.008054 timed_endpoints=12206 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: bench_cycles_per_pixel=5 synth_cells=44797 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=11979 wire_length_um=1.8286e+06 power_mw=312.78 period_ns=0.943 setup_slack_ns=0.041978 hold_slack_ns=0.005705 timed_endpoints=70833 exceptions=9 excepted_endpoints=2566 max_delays_ns=6.743
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: synth_cells=22364 die_area_um2=6902.1 core_area_um2=6547.9 cell_area_um2=3510.9 wire_length_um=1.3674e+05 power_mw=8.0567 period_ns=0.943 setup_slack_ns=0.015832 hold_slack_ns=0.008054 timed_endpoints=12206 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   figures: bench_cycles_per_pixel=5 synth_cells=44797 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=11979 wire_length_um=1.8286e+06 power_mw=311.28 period_ns=0.943 setup_slack_ns=0.022113 hold_slack_ns=0.005705 timed_endpoints=70833 exceptions=9 excepted_endpoints=2566 max_delays_ns=6.743
   SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Some lines of the ECO top's release run, with the notes that say what a
check left out:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 532 s
   PASS  lvs          7 of 7 items passed, 983 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: pme_tile
   PASS  slack        42 of 42 items passed, 1221 s
           note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: pme_tile
   PASS  power        4 of 4 items passed, 1255 s
           note: each pme_tile counts with the 8.057 mW of its own run
   PASS  ir           2 of 2 items passed, 1670 s
           note: static, with ideal supplies: VDD over its 67 pin shapes on M9; VSS over its 68 pin shapes on M9
   PASS  clocks       16 of 16 items passed, 1980 s
   PASS  mutants      2 of 2 items passed, 2246 s
           note: survivor 27 (all): rtl/top/window_loader.sv:261: u_window_loader.u_head_gate.enable stuck at 1
           note: survivor 93 (control): rtl/top/ref_patch.sv:179: '!rst_n || frame_start' stuck at 0 as the condition of 'if (!rst_n || frame_start) begin', in the logic of u_ref_patch.read_wait
           note: survivor 109 (control): rtl/top/window_loader.sv:1082: bit 4 of the value after 'ring_load[fetch_stage[5].beat] = 1'b1;' inverted in 'if (fetch_stage[6].extra_high) begin', in the logic of u_window_loader.ring_load
   PASS  drc          3 of 3 items passed, 3301 s
           note: the deck ran on 341 of the die's 1705 windows; --seed draws others
           note: 194188 markers lie in 15 rules that stock blocks break too, and are not judged

The CI sequence
---------------

Lines from the partial runs in ``make test`` on a clean clone of commit
dfda7c5 (13 min 10 s), in the order they ran. The early runs read the
tile's placed DEF and the top's synthesized netlist. A partial run signs
nothing off.

Tile: lock, design, bench, coverage, mutants

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 18 s
           note: 30 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 50 s
   SIGNOFF PARTIAL pme_tile (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Top: lock, design, bench, mutants

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        13 of 13 items passed, 53 s
   PASS  mutants      2 of 2 items passed, 549 s
           note: all: set aside by rule, without proof, and redrawn: 13, 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 31 (all): rtl/top/window_loader.sv:261: u_window_loader.u_head_gate.enable stuck at 1
           note: survivor 93 (control): rtl/top/ref_patch.sv:179: '!rst_n || frame_start' stuck at 0 as the condition of 'if (!rst_n || frame_start) begin', in the logic of u_ref_patch.read_wait
           note: survivor 109 (control): rtl/top/window_loader.sv:1082: bit 4 of the value after 'ring_load[fetch_stage[5].beat] = 1'b1;' inverted in 'if (fetch_stage[6].extra_high) begin', in the logic of u_window_loader.ring_load
   figures: bench_cycles_per_pixel=5
   SIGNOFF PARTIAL pme_top (not signed off): 4 passed; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Tile: early run on the placed DEF

::

   note: an early run on build/pme_tile/3_place.def, with ideal clocks and no parasitics; 'signoff help early' says what it leaves out
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 3 s
           note: only taps were judged, by the rows and by the 29217 of 29217 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 62 s
   PASS  constrained  19 of 19 items passed, 62 s
   PASS  sdc          20 of 20 items passed, 62 s
   figures: timed_endpoints=6006 exceptions=1 excepted_endpoints=0
   SIGNOFF PARTIAL pme_tile (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Top: early run on the synthesized netlist

::

   note: an early run on build/pme_top/1_synth.v, with ideal clocks and no parasitics; 'signoff help early' says what it leaves out
   N/A   placement    a netlist has no taps to judge
   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 70 s
   PASS  constrained  19 of 19 items passed, 70 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  sdc          21 of 21 items passed, 71 s
   figures: timed_endpoints=42921 exceptions=9 excepted_endpoints=2626 max_delays_ns=6.743
   SIGNOFF PARTIAL pme_top (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Whole runs before the release
-----------------------------

The tile of run 15, whole run of the sign-off command (``--record``):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
           note: 10465 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS pme_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top of run 16, whole run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 866 s
   FAIL  electrical   7 of 13 items passed, 863 s
           fail slew/func/SS: 94 pins over; worst scan_mux_2/A2 0.7381 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed, 1152 s
           fail drop/VSS: 1.7414 % (at most 1.5), 12.2 mV at u_tile_11 (497.1, 43.74)
   FAIL  clocks       15 of 16 items passed, 1456 s
           fail port_skew/func/SS/core_clk: 0.064768 ns (at most 0.04715)
   FAIL  drc          3 of 5 items passed, 2854 s
           fail rule/M6.W.2: 783 of 'Max. vertical width of M6 : 640nm'
           fail rule/V7.M7.EN.1: 107 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   SIGNOFF FAIL pme_top (not signed off): 23 passed; failed: equiv, rtl, ir, drc, clocks, electrical, record

The top of run 24, whole run on a clean clone of commit e1bc289 (``--record``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 160 s
   PASS  rtl          6 of 6 items passed, 639 s
   PASS  electrical   13 of 13 items passed, 1105 s
   PASS  slack        42 of 42 items passed, 1113 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  clocks       16 of 16 items passed, 1677 s
   PASS  mutants      2 of 2 items passed, 1925 s
   PASS  routing      6 of 6 items passed, 2035 s
   PASS  drc          3 of 3 items passed, 2887 s
           note: 194188 markers lie in 15 rules that stock blocks break too, and are not judged
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile and the ECO tile, release runs on the same clone (before release
1.0, whose runs are above):

.. code-block:: text

   SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Run 34, the recovery at the top (partial runs)
----------------------------------------------

Commit ab9d32d, ``signoff run signoff/pme_top.toml --only slack,electrical,clocks,power,equiv``
and ``signoff run signoff/pme_top_eco.toml --only slack,clocks,power``, with power run
again on its own once the tile's reports were in the build folder
(runs/15_top_recovery.rst). These are not sign-off runs. The list of
checks not run is cut short in each verdict line.

::

   PASS  equiv        6 of 6 items passed, 66 s
   PASS  electrical   13 of 13 items passed, 712 s
   PASS  slack        42 of 42 items passed, 713 s
   ERROR power        0 of 1 items passed, 798 s
           error run: macro.report: there is no file build/signoff/pme_tile/report.json
   PASS  clocks       16 of 16 items passed, 1213 s
   figures: period_ns=0.943 setup_slack_ns=0.033547 hold_slack_ns=0.009
   SIGNOFF FAIL pme_top (not signed off): 4 passed; failed: power; not run: the rest

   PASS  power        4 of 4 items passed, 486 s
   figures: power_mw=310.47
   SIGNOFF PARTIAL pme_top (not signed off): 1 passed; not run: the rest

   PASS  slack        42 of 42 items passed, 705 s
   ERROR power        0 of 1 items passed, 794 s
           error run: macro.report: there is no file build/signoff/pme_tile_eco/report.json
   PASS  clocks       16 of 16 items passed, 1213 s
   figures: period_ns=0.943 setup_slack_ns=0.028775 hold_slack_ns=0.009
   SIGNOFF FAIL pme_top-eco (not signed off): 2 passed; failed: power; not run: the rest

   PASS  power        4 of 4 items passed, 496 s
   figures: power_mw=309.45
   SIGNOFF PARTIAL pme_top-eco (not signed off): 1 passed; not run: the rest

