Runs
====

One line per run of the flow that reached a stage worth keeping. Slacks are
at SS with 5% OCV and 28 ps setup uncertainty (hold with 8 ps at SS and FF),
before the clock tree unless the stage says otherwise; from run 13 on they
are routed and extracted, by the sign-off command where it says so. Overflow is the
global-route overflow at the spine cut west of the centre, and from run 12
also over the whole die (``top-route-check``). The records
below the table say what each deciding run showed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - 1
     - pme_tile, five lanes
     - 77156f0
     - placement
     - 0 (worst +10.7)
     - 0
     - +19.7 / +5.0
     - not run
     - not run
     - 21,721
     - 2,943
   * - 2
     - pme_tile, six lanes
     - 0585777
     - placement
     - 0 (worst +1.6)
     - 0
     - +19.7 / +5.0
     - not run
     - not run
     - 29,217
     - 3,805
   * - 3
     - pme_top
     - 77156f0
     - placement
     - -1429.3
     - -730,766
     - +44.6 / -5.6
     - 0 (1,939 nets cross)
     - not run
     - 91,890
     - not recorded
   * - 4
     - pme_top, regions and repair
     - f239ebe
     - placement
     - -307.2
     - -108,312
     - +19.6 / +4.9
     - 0 (3,146 nets cross)
     - not run
     - 87,228
     - 124,657 (75%)
   * - 5
     - pme_top, pipelined RTL
     - be1a571
     - placement
     - -202.6
     - -22,324
     - +19.5 / +0.7
     - 0 (2,954 nets cross)
     - not run
     - 90,443
     - 125,316 (76%)
   * - 6
     - pme_top, candidate register in the loop region
     - 7fa85d1
     - placement
     - -190.7
     - -7,173
     - +19.3 / +1.4
     - 0 (3,118 nets cross)
     - not run
     - 89,258
     - 125,355 (76%)
   * - 7
     - pme_top, loop in the gap between line SRAMs and row stores
     - 1e16973 (without the patch logic's region)
     - placement
     - -393.6
     - -1,364
     - +19.4 / -6.0
     - 0 (1,741 nets cross)
     - not run
     - 85,436
     - 124,898 (75%)
   * - 8
     - pme_top, patch logic in the loop region
     - 1e16973
     - placement
     - -72.5
     - -820
     - +19.4 / -9.2
     - 0 (1,777 nets cross)
     - not run
     - 87,633
     - 125,092 (75%)
   * - 9
     - pme_top, FIFO count registered in the generator
     - 0315177
     - placement
     - -161.7
     - -5,278
     - -5.2 / -9.3
     - 0 (1,802 nets cross)
     - not run
     - 85,751
     - 124,890 (75%)
   * - 10
     - pme_top, row count registered in the patch logic
     - 7be98d4
     - placement
     - -70.0
     - -70
     - -5.3 / -7.1
     - 0 (1,828 nets cross)
     - not run
     - 87,874
     - 124,985 (75%)
   * - 11
     - pme_top, bottom line decoded a cycle early
     - cb9a89b
     - placement
     - -16.2
     - -96
     - +19.3 / -8.9
     - 0 (1,821 nets cross)
     - not run
     - 86,704
     - 124,998 (75%)
   * - 12
     - pme_top, row stores facing open spine, loop logic in its region
     - 4209ab0
     - placement
     - 0 (worst +11.0)
     - 0
     - +19.3 / -7.5
     - 0 (2,132 nets cross); whole die 0
     - not run
     - 82,297
     - 124,625 (75%)
   * - 13
     - pme_tile, routed, before scan stitching
     - fd974cf
     - GDS, sign-off
     - 0 (sign-off +31.8)
     - 0
     - +11.0 sign-off
     - 0
     - 0
     - 30,582
     - 3,985 (60%)
   * - 14
     - pme_top, first routed top
     - 08be71c
     - GDS, sign-off
     - 0 (sign-off +7.9)
     - 0
     - +1.8 sign-off
     - 0 on the tracks
     - 4 (router); sign-off routing passes
     - 87,959
     - 125,405 (76%)
   * - 15
     - pme_tile at RTL freeze, chains stitched, 54% core
     - f050a43
     - GDS, SIGNOFF PASS
     - 0 (sign-off +23.0)
     - 0
     - +24.8 / +8.1 sign-off
     - 0
     - 0
     - 24,821
     - 3,511 (54.1%)
   * - 16
     - pme_top at RTL freeze, scan_en repaired
     - f050a43
     - GDS, sign-off
     - 0 (sign-off +12.0)
     - 0
     - +6.0 sign-off
     - 0 on the tracks
     - 4 (router); sign-off routing passes, DRC 890 markers in 2 rules
     - 88,480
     - 125,634 (76%)
   * - 17
     - pme_top, design repair with 30% slew margin at global route
     - b29e8b3
     - global route (stopped)
     - not reached
     - not reached
     - not reached
     - GRT-0116, 24% of the die over, up to 364%
     - not run
     - not reached
     - not reached
   * - 18
     - pme_top of run 16, clock tree with split gates and SRAM clock buffers
     - 82f126c
     - GDS, sign-off clocks only
     - 0 (worst +8.1)
     - 0
     - +15.8 / +5.5
     - 0 on the tracks
     - 4 (router)
     - 80,622
     - 124,813 (76%)
   * - 19
     - pme_tile-eco, reserves by path class, port paths kept
     - 2446156
     - ECO, SIGNOFF PASS
     - 0 (sign-off +15.8)
     - 0
     - +25.6 / +8.5 flow, +8.1 sign-off
     - not run (no routing change)
     - sign-off drc passes
     - 24,821 (3,718 swapped, 74.6% RVT)
     - 3,511 (54.1%)
   * - 20
     - pme_top-eco, reserves by path class, ECO tile views
     - 2446156
     - ECO, sign-off frozen and slack only
     - 0 (sign-off +11.9)
     - 0
     - +15.3 / +5.5 flow, +6.0 sign-off
     - not run (no routing change)
     - not run
     - 88,480 (11,135 swapped, 89.6% RVT)
     - 125,634 (76%)
   * - 21
     - pme_top, tile chains in the RTL, test-net trees (clock stage of run 16)
     - 227a280
     - GDS, sign-off equiv, rtl and electrical
     - 0 (worst +2.6)
     - 0
     - +9.0 / +1.4
     - 0 on the tracks
     - 4 (router); 88 slew pins at SS
     - 82,284
     - 125,016 (76%)
   * - 22
     - run 21 with the clock tree of run 18 and the test trees kept from repair
     - 1fc4393
     - GDS, flow only
     - -30.0 (outputs)
     - -206.8
     - +12.0 / -2.2
     - 0 on the tracks
     - 4 (router)
     - 78,989
     - 124,801 (76%)
   * - 23
     - run 22 with the power grid sized from the current
     - 1fc4393 with the grid of 5589eea
     - GDS, sign-off electrical and slack
     - 0 (worst +3.7)
     - 0
     - +17.0 / +5.1
     - 0 on the tracks
     - 4 (router); 41 slew pins at SS on split gates' SE
     - 79,093
     - 124,726 (76%)
   * - 24
     - run 23 with each split gate's SE on the nearest scan_en leaf
     - 5914bdc (flow equal to e1bc289)
     - GDS, sign-off electrical and slack, then whole
     - 0 (worst +26.8)
     - 0
     - +24.9 / +6.4
     - 0 on the tracks
     - 4 (router)
     - 77,455 (9,602 hold buffers)
     - 124,559 (76%)
   * - 25
     - run 24 with stronger test trees (10 loads, BUFx6f leaves), not taken
     - e1bc289 and a local change
     - GDS, sign-off electrical and slack
     - 0 (worst +39.3)
     - 0
     - +18.6 / +4.1
     - 0 on the tracks
     - 4 (router)
     - 80,731
     - 125,040 (76%)
   * - 26
     - release 1.0: both levels and their ECOs from a clean clone, ``make signoff SIGNOFF_FLAGS=--release``
     - 028c6e3
     - GDS, ECO, release sign-off of all four
     - 0 (sign-off +42.0, ECO +22.1)
     - 0
     - +24.1 / +5.7 (sign-off)
     - 0 on the tracks
     - 4 (router), sign-off DRC clean
     - 77,455 (tile 24,821)
     - 124,559 (76%)
   * - 27
     - pme_top, no crosstalk repair (trial)
     - 634aea4 and a hook
     - routed, flow report
     - 0 (+34.5)
     - 0
     - +18.5 / +5.8
     - not checked
     - 4 (router)
     - 72,714
     - not recorded
   * - 28
     - pme_top, restitch by arrival windows (trial)
     - 634aea4 and the restitch
     - routed, flow report
     - 0 (+13.0)
     - 0
     - +20.5 / +6.1
     - not checked
     - 4 (router)
     - 74,518
     - not recorded
   * - 29
     - pme_top, runs 27 and 28 together (trial)
     - 634aea4 and both
     - routed, flow report
     - 0 (+29.4)
     - 0
     - +27.0 / +8.5
     - not checked
     - 4 (router)
     - 68,980
     - not recorded
   * - 30
     - pme_top, restitch in the tree's order, no crosstalk repair (trial)
     - 634aea4 and the changes of b7cbccd
     - routed, flow report
     - 0 (+31.0)
     - 0
     - +21.1 / +3.8
     - 0 on the tracks
     - 4 (router)
     - 68,474
     - not recorded
   * - 31
     - pme_top, run 30 with setup repair on global routes for failing paths only (trial, not taken)
     - 634aea4, run 30 and a hook
     - routed, flow report
     - 0 (+1.1)
     - 0
     - +14.4 / +7.2
     - not checked
     - 4 (router)
     - 69,974
     - not recorded
   * - 32
     - pme_top, run 30 with delay cells for hold from the clock tree on (trial)
     - 634aea4 and the changes of c103793
     - routed, flow report
     - 0 (+25.1)
     - 0
     - +27.2 / +9.8
     - 0 on the tracks
     - 4 (router)
     - 66,635
     - not recorded
   * - 33
     - pme_top, run 32 without hold repair at the clock stage (trial, not taken)
     - 634aea4, run 32 and a change
     - routed, flow report
     - 0 (+14.3)
     - 0
     - +33.5 / +6.0
     - not checked
     - 4 (router)
     - 68,710
     - not recorded
   * - 34
     - pme_top and its ECO, the recovery
     - ab9d32d
     - GDS, ECO, partial sign-off (slack, electrical, clocks, power, equiv)
     - 0 (sign-off +33.5, ECO +28.8)
     - 0
     - +26.6 / +9.0 (sign-off)
     - 0 on the tracks
     - 4 (router), sign-off DRC not run
     - 66,635 (tile 24,821)
     - not recorded
   * - 35
     - release 1.1: run 34's layouts from a clean clone, ``make signoff SIGNOFF_FLAGS=--release``
     - b88943e
     - GDS, ECO, release sign-off of all four
     - 0 (sign-off +33.5, ECO +28.8)
     - 0
     - +26.6 / +9.0 (sign-off)
     - 0 on the tracks
     - 0 (sign-off routing), sign-off DRC clean
     - 66,635 (tile 24,821)
     - not recorded
   * - 36
     - pme_top, SRAMs clocked early through their gates
     - 51ac123
     - routed, partial sign-off (slack, clocks, power)
     - 0 (sign-off +24.7)
     - 0
     - +17.3 / +0.8 (sign-off, shift at FF)
     - 0 on the tracks
     - 4 (router)
     - 71,687
     - 123,146 (75%)
   * - 37
     - pme_top, run 36 with pads to the window (trial)
     - 0a856d3
     - routed, flow report
     - -1.9 (output ports)
     - -3.7
     - +14.2 / +5.1
     - 0 on the tracks
     - not checked
     - 70,297
     - not recorded
   * - 38
     - pme_top, run 37 with port clocks
     - 6a671d3
     - routed, partial sign-off (slack, clocks, power)
     - 0 (sign-off +28.8)
     - 0
     - fails: -0.2 in shift at FF (sign-off)
     - 0 on the tracks
     - not checked
     - 70,260
     - 123,028 (75%)
   * - 39
     - pme_top and its ECO, run 38 with shift hold cells
     - ff5d08a
     - routed, ECO, partial sign-off (slack, clocks, power)
     - 0 (sign-off +21.6, ECO +21.6)
     - 0
     - +26.3 / +5.9 (sign-off)
     - 0 on the tracks
     - 4 (router), sign-off DRC not run
     - 70,803
     - 123,060 (75%)
   * - 40
     - pme_top and its ECO, run 39 with the generator's enable reset
     - 09b7b4d
     - routed, ECO, flow report
     - 0 (flow +19.0)
     - 0
     - +40.0 / +14.3 (flow)
     - not checked
     - not checked
     - 72,017
     - 123,195 (75%)
   * - 41
     - pme_top and its ECO, run 40 rebuilt for the record
     - a80427e
     - GDS, ECO, sign-off of every check but drc with --record (fails)
     - 0 (sign-off +23.8)
     - 0
     - +14.6 worst (sign-off)
     - not checked
     - sign-off DRC not run
     - 72,017
     - 123,195 (75%)
   * - 42
     - pme_top and its ECO, late port leaves hung one level higher
     - d6ee50d
     - GDS, ECO, record runs; release 1.2 (release run)
     - 0 (sign-off +24.4, ECO +24.4)
     - 0
     - +27.4 / +8.4 (sign-off)
     - not checked
     - sign-off DRC clean (release run)
     - 71,676
     - not recorded
   * - 43
     - pme_top, wide clock gates split by 120 um bins (run 40's placement)
     - 5a538e7
     - routed, flow report
     - 0 (flow +3.1)
     - 0
     - +30.8 / +9.7 (flow)
     - not checked
     - not checked
     - 71,733
     - 123,166 (75%)
   * - 44
     - pme_top, run 43 with the register port tables beside the first row store (trial)
     - 5a538e7 and a region
     - global route (stopped in detailed routing)
     - -511.8 (global routes)
     - -24,138
     - -42.7 / -74.2 (global routes)
     - 1,645 gcell edges over their adjusted capacity
     - not run
     - 74,306 at global route
     - not recorded
   * - 45
     - pme_top, run 43 with the register port tables in the west region (trial)
     - 5a538e7 and a region
     - clock tree (stopped)
     - -1338.1 (placement)
     - -113,832 (placement)
     - not reached
     - not checked (spine cut 2,208 nets)
     - not run
     - not reached
     - not recorded
   * - 46
     - pme_top, run 43 with the register port tables east of the loop
     - 8c6ba52
     - routed, flow report
     - 0 (flow +0.7)
     - 0
     - +26.3 / +6.8 (flow)
     - not checked (spine cut 2,065 nets)
     - not checked
     - 68,963
     - 122,871 (75%)
   * - 47
     - pme_top, run 46 with the generator's candidate gate behind a BUFx2 (trial, not taken)
     - 8c6ba52 and a change
     - routed, flow report
     - 0 (flow +5.4)
     - 0
     - +26.3 / +6.8 (flow)
     - not checked
     - not checked
     - 68,707
     - not recorded
   * - 48
     - pme_top and its ECO, run 46 with the tiles' clock pins kept together
     - ee9ca10
     - routed, ECO, partial sign-off (slack, clocks, power)
     - 0 (sign-off +22.1, flow +20.7)
     - 0
     - +17.6 / +3.6 (sign-off)
     - 0 (top-route-check)
     - 4 (router)
     - 69,781
     - 122,945 (75%)
   * - 49
     - pme_top, run 48 with every clock gate at the middle of its registers (trial)
     - ee9ca10 and a change
     - clock tree (stopped)
     - not reached
     - not reached
     - not reached
     - not checked
     - not run
     - not reached
     - not recorded
   * - 50
     - pme_top, run 48's flow with release 1.2's port leaf step (run 42)
     - caad00d
     - routed, flow report; flow taken back after it
     - 0 (flow +5.3)
     - 0
     - +27.4 / +7.4 (flow)
     - not checked
     - not checked
     - 70,060
     - 122,933 (75%)
   * - 51
     - pme_top, release 1.2's flow from the clock stage with four threads (corner timing check)
     - c723c36
     - routed, flow report; equal to run 42 byte for byte
     - 0 (flow +16.5)
     - 0
     - +27.4 / +8.7 (flow)
     - not checked
     - 4 (router)
     - 71,676
     - 123,133 (75%)

   * - 52
     - pme_top, 36 unit and 16 pitch spare groups after global placement
     - 46f64a4
     - routed, flow report
     - 0 (flow +10.9)
     - 0
     - +28.9 / +8.9 (flow)
     - not checked
     - not checked
     - 72,717
     - not read

   * - 53
     - pme_top, no spare group within 20 um of the west edge
     - d611a46
     - routed, flow report
     - 0 (flow +35.4)
     - 0
     - +29.8 / +8.2 (flow)
     - not checked
     - not checked
     - 71,113
     - not read

   * - 54
     - pme_top, groups in a fence join its group
     - 544837e
     - routed; sign-off slack only
     - 0 (+19.6)
     - 0
     - +27.0 / +8.2
     - not checked
     - not checked
     - 72,844
     - not read

   * - 55
     - pme_top and ECO top, 48 unit groups, ECO reserves for the touched paths (record)
     - 3766aa4, ECO at the record commit
     - routed, sign-off record
     - 0 (+25.0, ECO see record)
     - 0
     - +29.9 / +7.6
     - not checked
     - not run
     - 70,857
     - 122,825 (74.8%)
   * - 56
     - pme_tile, pme_top and their ECOs; release 1.3 (release run)
     - 8f7994c
     - GDS, ECO, release runs
     - 0 (sign-off +25.0, ECO +24.6)
     - 0
     - +29.9 / +7.6 (sign-off)
     - not checked
     - sign-off DRC clean (release run)
     - 70,857
     - 122,825 (74.8%)
   * - 57
     - pme_top-meco on release 1.3's ECO top: the stage's timer against sign-off's slack check
     - 49119e7
     - metal ECO, ``--only slack`` on both levels
     - 0 (stage and sign-off +24.6, touched +33.2)
     - 0
     - +30.5 / +7.6
     - not checked
     - not run
     - 70,857
     - 122,825 (74.8%)
   * - 58
     - pme_top-meco, the same layout (record)
     - 49119e7
     - metal ECO, sign-off record, own checks
     - 0 (sign-off +24.6)
     - 0
     - +30.5 / +7.6 (sign-off)
     - not checked
     - sign-off DRC clean (record)
     - 70,857
     - 122,825 (74.8%)
   * - 59
     - pme_tile, pme_top, their ECOs and pme_top-meco; release 1.4 (release run)
     - f6392e2
     - GDS, ECOs, metal ECO, release runs
     - 0 (sign-off +24.6, touched +33.2)
     - 0
     - +30.5 / +7.6 (sign-off)
     - not checked
     - sign-off DRC clean (release run)
     - 70,857
     - 122,825 (74.8%)
   * - 60
     - pme_tile, pme_top, their ECOs and pme_top-meco; ``scan_en`` timed in shift (record)
     - d6258a8
     - sign-off with ``--record``, stopped in pme_top's run (crossings failed in shift)
     - pme_tile +23.0
     - 0
     - pme_tile +24.8 / +8.1 (sign-off)
     - not checked
     - pme_tile sign-off DRC clean
     - pme_tile 24,821
     - pme_tile 3,511 (54.1%)
   * - 61
     - pme_tile, pme_top, their ECOs and pme_top-meco; ``scan_en`` timed in shift (record)
     - d9cc745
     - GDS, ECOs, metal ECO, sign-off with ``--record``, own checks
     - 0 (sign-off +24.6; shift +910.6)
     - 0
     - +30.5 / +7.6 (sign-off)
     - not checked
     - sign-off DRC clean
     - 70,857
     - 122,825 (74.8%)

Records
-------

* ``01_lanes.rst``: the first synthesis of the tile and the choice of six lanes
* ``03_top_first_place.rst``: the first placement of the top and its long paths
* ``04_top_regions.rst``: regions for the loop, repair at placement, and what is left
* ``05_top_pipelined.rst``: the second round of RTL pipelining and where the top stands
* ``06_top_loop_gap.rst``: the loop given the spine's whole height, three RTL fixes, and the top within the target
* ``07_top_cells_routability.rst``: the top's cells by unit, the dead row store columns, and the row stores rearranged so that the top routes globally without overflow
* ``08_first_full_pass.rst``: both levels through the clock tree, routing and GDS, the SRAMs clocked early, and the first whole sign-off runs
* ``10_top_clock_tree.rst``: where the top's hold buffers came from, and the clock tree's skew limit, split clock gates and SRAM clock buffers that take 39% of them away and pass the port skew
* ``11_top_power_grid.rst``: the top's grid sized from the current, which halves the drop and removes the via-stack markers
* ``12_top_leakage_eco.rst``: the leakage ECO of both levels with a setup reserve per path class and the tile's port paths kept
* ``13_top_scan_path.rst``: the tile chains carried in the top's RTL, the test nets' buffer trees, and runs 21 to 25
* ``14_release.rst``: release 1.0, one ``make signoff`` with release runs from a clean clone, its duration, memory and figures
* ``15_top_recovery.rst``: what release 1.0's buffers served, no crosstalk repair at the top, the restitch after the clock tree and delay cells for hold, runs 27 to 34
* ``16_release_1_1.rst``: release 1.1, the first start that the sign-off command refused, the recorded figures, and the release run's duration, memory and figures
* ``17_sram_clock_gates.rst``: the SRAMs clocked early through their own clock gates, pads to their window, port clocks kept together and shift hold at routing, runs 36 to 40
* ``18_gating_hold_trace.rst``: why run 40 took 2,967 more hold buffers than run 34 and lost setup, read from both builds without a new layout, and the fixes that the figures support
* ``19_release_1_2.rst``: release 1.2, the port skew that failed the first record, late port leaves hung one level higher, runs 41 and 42, and the release run
* ``20_top_hold_recovery.rst``: clock gates split by bins, a region for the register port's tables and the tiles' clock pins kept together, runs 43 to 49, and what still keeps hold buffers, cells and setup from release 1.1's
* ``21_corner_timing.rst``: release 1.2's top timed with both corners in one session and with each alone, which agree at every clock pin, why the gating trace read slow delays at FF, and run 51, which rebuilt run 42 from the clock stage byte for byte
* ``22_spare_cells.rst``: release 1.3's spare groups at the top, runs 52 to 55, the trial mappings of release 1.4's change onto them, the leakage ECO's reserves for the paths it touches, and the record runs of run 55
* ``23_release_1_3.rst``: release 1.3's release run, its duration, memory and figures beside release 1.2's, and its layouts against run 55's
* ``24_metal_eco_top.rst``: release 1.4's metal ECO top, why the stage's timing disagreed with the flow and sign-off, the stage timed as sign-off times it, the change mapped again on release 1.3, runs 57 and 58
* ``25_release_1_4.rst``: release 1.4's release run on five levels, its duration, memory, own checks and figures beside release 1.3's, and the hashes of its layouts
* ``26_scan_enable_timing.rst``: ``scan_en`` timed in shift at both levels, the crossing bound at the shift period, the crossings listed in shift, and runs 60 and 61, which signed off release 1.4's layouts with the new constraints
* ``signoff_excerpts.rst``: the sign-off command's lines from the release runs and the CI sequence
