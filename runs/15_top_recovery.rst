Area and power recovery at the top (runs 27 to 34)
==================================================

Release 1.0's top routed to 77,455 cells from 44,797 synthesized. We
counted its buffers on the release layout (run 26) with the new counting
scripts (``make -f flow/Makefile buffer-counts power-groups``,
flow/checks/README.rst), changed the flow at three causes, and rebuilt the
top from its floorplan. The tile was not changed: its rebuilt DEF has the
same SHA-256 as release 1.0's. Run 34's layout became release 1.1
(runs/16_release_1_1.rst), and ``doc/images/pme_top_route_recovery.png``
is its routed top.

What the buffers served
-----------------------

Of release 1.0's 9,602 hold buffers, 5,784 reach a scan input first
(5,219 of them feed nothing else), and 3,489 the D pins of the top's own
flops. Of the 19,621 timing and slew buffers, 5,444 drive the tile broadcast
and 2,564 the SRAM inputs. The post-route repair log showed why the second
group was so large:

::

   [INFO RSZ-9972] Found 7730 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 10142 buffers in 9396 nets.
   [INFO RCX-0911] Round 3 kept: setup slack 21.447, total 0.000, hold slack 6.419, pins at or over limits 14355.

By default the router's repairs sharpen the edges of every net into or over
a hardened block, against crosstalk. No limit of the specification or of the
sign-off command asks for it (the electrical check judges slew and load
against Liberty), and each of the three post-route rounds tried about 9,000
more buffers, of which the router took most back.

The power table (sign-off's per-instance power at TT on the workload) puts
the top's own standard cells at 32.82 of 312.78 mW: 6.59 mW in the clock
network, 10.54 in the registers and 15.70 in the logic, of which the timing
and slew buffers draw 12.05 and the hold buffers 0.58. The rest is the
tiles (12 x 8.11 mW), the SRAMs' Liberty power (89.61 mW, all of it clock
pin energy, which the model charges every cycle whatever ``ce_in`` is) and
93.0 mW that the report adds on top of the table. The sign-off command adds
a macro's stated power from the configuration to each of its instances (its
help on layout, power section), and the top's limits state 2.5 mW for each
line SRAM and 7.0 mW for each row store, which the specification takes as
the basis of the static IR drop. So the total counts every SRAM twice, once
with its Liberty power in the table and once with its stated power
(26 x 2.5 + 4 x 7.0 = 93.0 mW). Without the stated power the workload draws
219.78 mW on release 1.0's top and 217.47 mW on run 34's. The top's own
share is about 33 mW, not the 122 mW that taking the tiles and the stated
SRAM power off the total suggests.

The fixes
---------

* No crosstalk repair at the top. A hook before the top's placement turns
  the router's noise cures off; the setting stays in the database for the
  later stages. The tile keeps its own flow.
* The top's own flops are stitched again after the clock tree
  (``flow/common/scan_restitch.tcl``). Each chain keeps its flops, its tile
  run and its two flops beside ``scan_out``, so its length and polarity
  stay those of the stitch report, and the scan shift simulation reads the
  same report. The flops now follow the tree: all flops of a leaf net in a
  row, the leaves of one branch together, later branches first. A hop
  within a leaf shares the whole clock path, and a hop between branches
  runs from a later clock to an earlier one. The script checks that the
  traced chain has the reported length; with chain 3's length raised by one
  in a copy of the report it stopped with ``restitch: chain 3 traces 933
  flops of the top, the stitch report gives 934``.
* From the clock tree on, the top's hold repair may use the delay cells
  (HB1xp67 to HB4xp67), which the platform bars with every fractional
  drive. Before this it strung BUFx2 and BUFx4 cells, about ten to each
  endpoint that missed hold on the global routes.

Runs
----

Runs 27 to 33 were trials in worktrees of commit 634aea4 with the change
named, each from the stage that it changed; runs 30 and 32 carry the
changes that were then committed as b7cbccd and c103793. Run 34 is commit ab9d32d built
by make. Figures are the flow's own final report (slack at SS and FF,
extracted), with hold buffers counted on the final DEF.

===  =============================================  ======  =====  ========  ==========  ==============
run  change                                         cells   hold   setup SS  hold FF     taken
===  =============================================  ======  =====  ========  ==========  ==============
26   release 1.0                                    77,455  9,602  +26.8     +6.4        (before)
27   no crosstalk repair                            72,714  10,689 +34.5     +5.8        yes
28   restitch by arrival in 10 ps windows           74,518  6,293  +13.0     +6.1        superseded
29   27 and 28                                      68,980  6,481  +29.4     +8.5        superseded
30   27 and restitch in the tree's order            68,474  5,492  +31.0     +3.8        yes
31   30, setup repair on global routes on failing   69,974  5,525  +1.1      +7.2        no
     paths only
32   30 and delay cells for hold from the tree on   66,635  3,568  +25.1     +9.8        yes
33   32 without hold repair at the clock stage      68,710  3,695  +14.3     +6.0        no
34   commit ab9d32d, as 32                          66,635  3,568  +25.1     +9.8        built
===  =============================================  ======  =====  ========  ==========  ==============

Run 28 alone took hold buffers to 6,293, but at global route the scan hops
still missed by up to 49 ps (``u_csr.weights[110]$_DFF_P_/SI``): ordering
by arrival left neighbours on different branches, whose hops carry both
branches' derates. The tree's order (run 30) left 106 hold buffers on scan
inputs, against 5,784. Most of run 30's remaining 5,492 went in at global
route (3,235 for 319 endpoints, which had missed by 4.5 ps on average).
Run 31 showed that these did not come from the repair's resizing of all
cells: with setup repair held to failing paths, hold buffers stayed at
5,525 and setup fell to +1.1 ps. Run 33 lost the tree's balance at the
port registers (mean arrival 524 ps at SS against 472 ps) and setup.

Run 27 also ended the router's fight over the crosstalk aim: the
post-route repair kept its first round with no pin over a limit, and
routing took 2 minutes in place of 11.

What went wrong on the way
--------------------------

* The first restitch stopped at once: the stage's early macro script uses
  ``root`` as a loop variable, so the path built from it was wrong. The
  restitch is now sourced beside ``cts.tcl``.
* On run 29's placement a hop ran through a clock inverter (CKINVDCx20)
  that repair had put there, and the first version of the trace took only
  BUF and INV cells. The trace now passes CKINV and HB cells and counts
  inverters.
* A first try at run 32 freed the delay cells for placement too. Repair
  at placement then used them as repeaters, one on a tile-to-tile scan
  link, and the stitch's check of the RTL's chain order stopped it. The
  cells are now freed only once the tree is built.
* A bracket class in a ``set_dont_use`` pattern matched no cell at all,
  which would have freed every fractional drive; it was seen in a test
  session before any run used it.
* Run 34's first build named each hop buffer and its net alike, and the
  sign-off command's netlist reader refused the netlist
  (``Cannot add cell `\restitch_hop_1' because a signal with the same name
  was already created``). Commit ab9d32d names the nets apart.

Before and after
----------------

Sign-off figures are from the sign-off command's runs with ``--only`` on
run 34's layouts (``slack,electrical,clocks,power,equiv`` on the top,
``slack,clocks,power`` on the ECO top) and from release 1.0's release runs.

=========================================  ==========  ==========  ==========  ==========
figure                                     1.0, top    run 34      1.0, ECO    run 34 ECO
=========================================  ==========  ==========  ==========  ==========
cells, routed                              77,455      66,635      77,455      66,635
hold buffers                               9,602       3,568       9,602       3,568
  of them on scan inputs                   5,784       59          5,784       59
timing and slew buffers                    19,621      15,844      19,621      15,844
  tile broadcast                           5,444       4,701       5,444       4,701
  SRAM inputs                              2,564       1,496       2,564       1,496
  scan hops                                1,745       475         1,745       475
  test nets                                1           950         1           950
power at TT, workload (mW)                 312.78      310.47      311.28      309.45
  the top's standard cells (mW)            32.82       30.51       31.98       30.15
  clock network (mW)                       6.59        6.28        6.59        6.28
  registers (mW)                           10.54       10.92       10.53       10.92
  logic (mW)                               15.70       13.32       14.86       12.96
  timing and slew buffers (mW)             12.05       9.68        11.29       9.35
setup, func, SS (ps)                       +42.0       +33.5       +22.1       +28.8
hold, FF (ps)                              +5.7        +9.0        +5.7        +9.0
clock insertion, port registers, SS (ps)   546         502         546         502
port skew, SS (ps), at most 47.2           25.2        34.7        25.2        34.7
RVT share                                  78.0%       75.7%       91.5%       82.7%
cells swapped by the ECO                                           10,447      4,607
=========================================  ==========  ==========  ==========  ==========

Where the cells went, run by run on the flow's count: the crosstalk repair
took 4,741 (runs 26 to 27, with 1,207 wire-length and 808 slew buffers
among them, while hold buffers rose by 1,087); the restitch in the tree's
order took 4,240 more, nearly all hold buffers (runs 27 to 30); and the
delay cells took 1,839 (runs 30 to 32), where 3,568 delay and buffer cells
now do the work of 5,492 buffers.

Power fell by 2.3 mW at the top and 1.8 mW on the ECO top. The logic lost
2.4 mW with its buffers and the clock network 0.3 mW. The registers gained
0.4 mW, all of it switching: the top's part of the restitched chains runs
70 mm (``4_cts_scan.txt``), where the whole chains ran 39 mm before, and
these wires hang on the flops' QN outputs, which toggle in the workload. The SRAMs' 89.6 mW and the tiles are unchanged, so the
saving is small against the total.

Three figures got worse and are still inside their limits. Setup at SS on
the top fell from +42.0 to +33.5 ps: the sharper edges that the crosstalk
repair bought were also faster, and the repair now stops nearer its target.
Port skew rose from 25.2 to 34.7 ps against a limit of 47.2 ps. The port
registers are clocked 44 ps earlier than in release 1.0 and the tree is
built on another placement. The next section names the registers that set
the skew.
The ECO top keeps 82.7% RVT against 91.5%, because most of release 1.0's
10,447 swaps were crosstalk and hold buffers with slack to spare, which
are gone. Its setup at SS is better (+28.8 against +22.1 ps).

Port skew of run 34
-------------------

The sign-off clocks check names the register that sets the skew at each
corner. In release 1.0 it was an early one, in run 34 a late one:

::

   release 1.0  port_skew/func/SS/core_clk 0.02522 ns (at most 0.04715), u_field_io.out_head[110]$_DFF_P_/CLK at 0.5206, mean 0.5458
   run 34       port_skew/func/SS/core_clk 0.034673 ns (at most 0.04715), scan_head[8]$_DFF_P_/CLK at 0.5364, mean 0.5017
   run 34       port_skew/func/TT/core_clk 0.026726 ns (at most 0.04715), scan_head[10]$_DFF_P_/CLK at 0.4032, mean 0.3765

To see the whole set we read both routed databases with the flow's own SPEF
and SS views in the router's timer (a scratch script, not kept), took the
registers in the fan-out of the core_clk input ports and the fan-in of the
output ports, scan ports included, and walked each register's clock net
back to the root. Its arrivals are about 25 ps later than the sign-off
command's own extraction gives. On run 34 it finds the same latest
register; on release 1.0 it finds ``scan_head[12]`` earliest, where the
sign-off command named ``u_field_io.out_head[110]``. Against the mean
of the 457 port registers:

===================  ==================  ==================
registers            release 1.0         run 34
===================  ==================  ==================
``scan_head[0:14]``  -24.4 to +25.5 ps   -17.7 to +28.5 ps
latest               ``scan_head[10]``   ``scan_head[8]``
earliest             ``scan_head[12]``   ``u_field_io.out_head[43]``, -23.5 ps
===================  ==================  ==================

The skew is set by the first head stage of the core scan chains
(``scan_head``), not by the stream or field registers. The 15 head
registers sit with their chains, at x = 68 to 315 um, not beside the
scan_in pins at the west edge, and each hangs on whichever leaf of the
tree is near it. In run 34, ten of the 15 are 11 to 28.5 ps late. The
latest, ``scan_head[8]`` at (254.6, 90.5) um, is reached through 16
buffers, from ``clkbuf_7_3__f_core_clk`` over three chained leaf buffers
(``clkbuf_leaf_14``, ``_21`` and ``_31``) and ``clkbuf_11_7_0`` and
``clkbuf_12_5__f`` to its leaf ``clkbuf_leaf_198_core_clk``. Three more of
the late ones (``scan_head[3]``, ``[4]`` and ``[5]``) share the branch under
``clkbuf_9_1__f_core_clk`` and ``clkbuf_11_9__f_core_clk``. The early side
is the field output register behind its clock gate
(``u_field_io.u_out_head_gate``), 21 to 23.5 ps early, as in release 1.0.
Nothing of the layout was changed for this; a fix would place the head
registers by the west edge or give them a leaf of their own.

What was not run
----------------

On run 34 the sign-off command's DRC, LVS, IR drop, grid, routing,
placement, bench, coverage, mutants, gate-level simulation, RTL check,
crossings and constraint checks were not run, and no whole or release run
was made. The first partial run's power check stopped because the tile's
own report was not in its build folder (``macro.report: there is no file
build/signoff/pme_tile/report.json``); release 1.0's tile reports were
copied there, since the tile is unchanged, and power was run again on its
own. The remaining D-pin hold buffers (2,277 on ``u_hyp_gen``,
``u_spine_regs`` and ``u_csr``) were not traced to their clock branches.
The SRAMs' clock pin energy, the largest power figure, would need gated
SRAM clocks in the RTL, which this work did not change.
