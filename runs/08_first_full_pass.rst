First full pass: both levels to GDS and through the sign-off command
=====================================================================

Runs 13 to 16 take the tile and the top from placement through the clock
tree, routing, fill and GDS, and run the sign-off command whole on each. The
stage scripts are shared by both levels (``flow/common/cts.tcl``,
``route.tcl``, ``final.tcl`` and ``final_report.tcl``), and the GDS is
KLayout's merge of the final DEF with the cells' and the tile's layouts
(``flow/common/gds.py``). Every figure below is from the stage reports or
the sign-off runs named in the table.

The tile
--------

Run 13 routed the tile of commit fd974cf, before the scan chains were
stitched, and its first sign-off run failed only the scan ports' structure
entries and the missing run record. Run 15 is the tile of RTL freeze: the
lanes' shorter interpolation and read logic, stitched chains, and a core
sized for 54% utilization of the routed tile. It passes the sign-off command
whole (``SIGNOFF PASS pme_tile: 26 passed``, recorded in runs/signoff.csv).

Its routed setup slack at SS is +23.0 ps by the sign-off command and
+16.7 ps by the flow's own extraction. The flow's histogram of endpoint
slack (``build/pme_tile/6_final_histogram.rpt``) shows how little of the
tile is near that: 16 of 9,165 endpoints are under 40 ps, 267 under 60 ps,
and most of the rest lie between 120 and 180 ps or above 680 ps, which is
what the leakage ECO can spend. The worst path runs from a lane's fx copy
through the second interpolation stage's adder rows. Its launch clock is
about 40 ps later than its capture clock once the 5% derates act on the
tree's 240 ps of insertion, so a shorter tile tree would give more than any
further RTL change.

The first report of the final stage read setup +59.1 ps and hold -11.5 ps at
FF, because it timed in the session that had just extracted: the port
delays take the clock's mean arrival from the wires as they stand when the
constraints are read. The report now opens the saved database with its SPEF
read ahead of the constraints, and agrees with the repair's own figures
(+16.7 ps and +8.5 ps).

The top
-------

The top's clock tree balances its flops with the tiles' internal insertion
of about 240 ps at SS, so the top's flops sit 550 to 670 ps behind the clock
port. The SRAMs leave the clock net before the tree is built and join the
nearest tree net of ``core_clk`` whose driver arrives at least 60 ps ahead of
the flops' mean (``flow/common/early_macros.tcl``), which carries out the
design review's R12 for the SRAMs. A first version picked nets behind clock
gates and far away, and clocked eight SRAMs from one long wire, 855 ps late
at FF; it now takes only nets named after the pin's own clock, the nearest
first, two SRAMs a net at most.

Run 14 routed the top of commit 08be71c on run 12's floorplan. The router
closed to 4 markers after the post-route repair had added about 6,000
repeaters (133,486 markers on its first pass after them). Its sign-off run
failed in nine checks:

.. code-block:: text

   FAIL  structure    12 constant outputs, 49 unread inputs not listed under [[allow]]
   FAIL  crossings    1803 crossings with no [[crossing]] entry
   FAIL  equiv        60 of 7290 macro inputs differ from the synthesised netlist: u_tile_9/scan_in[0], ...
   FAIL  rtl          144 of 14065 registers' next states are undecided ... u_hyp_gen.cand_data[144], ...
   FAIL  electrical   slew/func/SS: 112 pins over; worst u_line_buffer.g_reference_data[6].held[35]$_DFF_P_/SE 0.734 ns (at most 0.32)
                      port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]
   FAIL  ir           drop/VSS: 1.7967 % (at most 1.5), 12.6 mV at hold285632 (326.727, 200.88)
   FAIL  drc          rule/M6.W.2: 778 of 'Max. vertical width of M6 : 640nm'; rule/V7.M7.EN.1: 104
   FAIL  clocks       port_skew/func/SS/core_clk: 0.058041 ns (at most 0.04715), 89 of 441 port registers over
   ERROR record       runs/signoff.csv has no row for pme_top

Setup and hold passed at every corner and mode (slack 42 of 42), with
+7.9 ps setup and +1.8 ps hold. The structure and crossing entries were
missing from the configuration, which had never run those checks whole: the
unused port bits and the register port's synchronizers, reset and held data
are now listed, each with its reason. Design repair now frees scan_en and
test_mode, which case analysis had held constant so that their nets went
unbuffered, and the scan input buffers are kept from removal. Run 16 is the
top rebuilt with those changes.

The equivalence miss is the stitched scan chains: the RTL ties every tile's
``scan_in`` low, and the layout drives it from the chain, so the tiles'
macro inputs differ even with ``scan_en`` low. The sign-off command takes
only the top's own ports as inserted. The cure is to connect the tile chains
in the top's RTL in the order that the stitch uses, and let the stitch link
only the top's own flops.

The M6 width and V7 enclosure markers lie in the via stacks that join the
M5 straps to the 1.6 um M8 straps (an M6 landing pad as tall as the M8
strap is wide), and the VSS drop sits in the spine at the centre. Both are
the grid's, and neither was changed in this pass.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - setup / hold (ps), flow at SS and FF
     - sign-off setup / hold (ps)
     - cells
     - sign-off verdict
   * - 13
     - pme_tile, fd974cf
     - +58.5 / -5.7 (report in the extraction's session)
     - +31.8 / +11.0
     - 30,582
     - FAIL: structure, record
   * - 14
     - pme_top, 08be71c
     - +5.0 / -0.5
     - +7.9 / +1.8
     - 87,959
     - FAIL: nine checks, above
   * - 15
     - pme_tile, f050a43
     - +16.7 / +8.5
     - +23.0 / +8.1
     - 24,821
     - PASS
   * - 16
     - pme_top, f050a43
     - +5.9 / +5.5
     - see the run table
     - 88,480
     - see the run table

What placement and routing add at the top (run 16, ``flow/pme_top/cell_units.py``
on the final DEF; taps, endcaps and fill are not counted among the 88,480):

=====================================  ========
cells                                  count
=====================================  ========
synthesized, kept or resized           43,848
hold buffers                           20,863
timing buffers                         17,283
slew and wire-length buffers            2,970
rebuilt logic                           1,201
port buffers                              306
ties                                      281
clock tree, scan muxes and hop buffers  about 1,700
=====================================  ========

The hold buffers are a quarter of the top. The tree's insertion of about
600 ps turns the 5% derates into about 30 ps of early and late spread
between flops that share little of the tree, and most of the buffers sit on
flop-to-flop paths in the window loader, the generator, the spine registers
and the register port, not at the SRAMs or the tiles. A shorter tree at the
top, or tiles with a shorter one, is where the count comes down.

Run 16, the top with scan_en free during design repair, still missed the
slew limit at 94 pins at SS: ``scan_en_n`` (the inverter that the stitch
puts in front of the 38 scan muxes) and some SE pins. Design repair at
global route mends them, but the repair after detailed routing holds the
test ports constant and leaves them, and the routed wires are longer. Run 17
gave design repair at global route a 30% slew and 20% capacitance margin on
every net of the top. Its global route then asked for more than the tracks
over 24% of the die, up to 364% beside the row stores (GRT-0116), so the run
stopped there and the margin was taken out again. The next attempt should
buffer the test-port nets alone, as a tree, right after stitching.

Run 16's sign-off lines:

.. code-block:: text

   FAIL  ir           drop/VSS: 1.7414 % (at most 1.5), 12.2 mV at u_tile_11 (497.1, 43.74)
   FAIL  clocks       port_skew/func/SS/core_clk: 0.064768 ns (at most 0.04715), 42 of 441 port registers over
   FAIL  drc          rule/M6.W.2: 783 of 'Max. vertical width of M6 : 640nm'; rule/V7.M7.EN.1: 107
   FAIL  electrical   slew/func/SS: 94 pins over; worst scan_mux_2/A2 0.7381 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   SIGNOFF FAIL pme_top (not signed off): 23 passed; failed: equiv, rtl, ir, drc, clocks, electrical, record

Its equivalence and RTL checks stopped on a configuration that named the
tiles' scan inputs as inserted ports, which the command takes only for the
top's own ports; they were run again on their own with the configuration of
run 14 (``--only equiv,rtl``).

Not run in this pass: a scan shift simulation of the gate-level top with
delays, the leakage ECO, and any second attempt at the grid, the port skew
or the tile scan inputs in the RTL.
