Sign-off report excerpts
========================

Lines from the sign-off command's runs in ``make test`` on a clean clone of
commit 09ce353 (the CI sequence), in the order they ran. The early runs read
the tile's placed DEF and the top's synthesized netlist. No whole sign-off
run has been made yet, so nothing here is signed off.

Tile: lock, design, bench, coverage, mutants

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 18 s
           note: 30 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 49 s
   SIGNOFF PARTIAL pme_tile (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Top: lock, design, bench, mutants

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        13 of 13 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 521 s
           note: all: set aside by rule, without proof, and redrawn: 13, 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 31 (all): rtl/top/window_loader.sv:261: u_window_loader.u_head_gate.enable stuck at 1
           note: survivor 93 (control): rtl/top/ref_patch.sv:165: '!rst_n || frame_start' stuck at 0 as the condition of 'if (!rst_n || frame_start) begin', in the logic of u_ref_patch.read_wait
   figures: bench_cycles_per_pixel=5
   SIGNOFF PARTIAL pme_top (not signed off): 4 passed; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Tile: early run on the placed DEF

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 3 s
   PASS  exceptions   3 of 3 items passed, 48 s
   PASS  constrained  19 of 19 items passed, 48 s
   PASS  sdc          20 of 20 items passed, 48 s
   figures: timed_endpoints=6006 exceptions=1 excepted_endpoints=0
   SIGNOFF PARTIAL pme_tile (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

Top: early run on the synthesized netlist

::

   N/A   placement    a netlist has no taps to judge
   PASS  lock         2 of 2 items passed, 0 s
   PASS  exceptions   3 of 3 items passed, 43 s
   PASS  constrained  19 of 19 items passed, 44 s
   PASS  sdc          21 of 21 items passed, 44 s
   figures: timed_endpoints=42875 exceptions=9 excepted_endpoints=2626 max_delays_ns=6.743
   SIGNOFF PARTIAL pme_top (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record
