Hold buffers after the SRAM clock gates (runs 43 to 49)
=======================================================

The gating hold trace (Hold buffers and setup after SRAM clock gating) found
that run 40's clock tree was balanced about 51 ps later than release 1.1's,
to one copy of the register port's active gate with 128 registers over
377 um, and that the register port's tables moved from one synthesis to the
next. We changed the layout flow at those causes and laid out the top again
on the tile of every release. The RTL and the tile were not changed: every
run kept the tile's DEF at SHA-256 ``90f2a51e...``, and all runs start from
run 40's synthesized netlist, which the flow's stamps took as built.

The three fixes bring the tree's target back near release 1.1's (flops'
mean 593 against 584 ps at SS at the clock stage) and the tiles' clock pins
together, and take 1,100 hold buffers and 2,236 cells off run 40. They do not reach the targets: the best run (48) has 5,435 hold
buffers against 3,600, 69,781 cells against 67,000, and +22.1 ps of setup
at SS in sign-off (+19.5 ps on its ECO) against +28 ps.

Cause and fix
-------------

**Gates split by bins.** The clock stage now cuts a wide gate's registers
into bins of 120 um in x, each bin starting at its westmost register, where
it used to cut equal counts. The gate keeps the first bin, every other bin
gets a copy, and the gate and each copy go to the middle of their
registers. Gates of 20 registers or fewer, a leaf's worth, stay whole. On
run 40's placement (run 43) the copies fall from 28 to 15, the widest from
377 to 120 um, and the deepest gated branch from 304 to 264 ps::

   gate split: u_csr.u_active_gate.u_icg, 515 registers over 430 um, in 4 parts, widest 120 um
   gate split: u_window_loader.u_step_gate.u_icg, 1697 registers over 320 um, in 3 parts, widest 120 um
   gate split: 15 copies

With the earlier tree, the SRAM gates' search for a tree net within 80 um
came up empty for line SRAM 7 once the nets nearby had taken two gates each,
and the stage stopped. The search now reaches 120 um.

**A region for the register port's tables.** The mask and weight tables, the
active configuration and their 71 clock gates now stand in a region 60 um
wide east of the loop, over the second and third row stores. The active
gate's 515 registers then lie within 59 by 129 um and the gate needs no
copy; seven copies are left, all in the window loader and line buffer. Two
other places failed first. Beside the first row store (run 44), the tables
crowded the south channel and the loop's east edge: 1,645 gcell edges went
over their adjusted capacity on global routes and setup fell to -512 ps
there. In the west region (run 45), the active masks missed setup into the
generator by 1.3 ns at placement (``u_csr.masks[66]`` to
``u_hyp_gen.mask_top[64]``) and the tree came out later than run 40's. East
of the loop, the read path from the weight table back to ``read_data`` in
the west missed by 97 ps on global routes, which the repair after routing
closed.

In run 45 placement also put a clock inverter (CKINVDCx16) on ``scan_en``
in front of a line SRAM's gate, and the trace of the gate's test enable back
to ``scan_en`` stopped at it. The trace now passes clock inverters.

**Tile clock pins kept together.** The tree builder gives each tile a leaf
of its own at whatever depth that leaf falls, and in run 46 the pins came
323 to 379 ps at SS on the placement estimate. The latest, tile 11, had
row store 3's gate on its leaf. After the SRAM gates are joined, a tile
whose pin arrives more than 12 ps before the tiles' mean now gets a BUFx2
in front, and no SRAM gate may join a tile's leaf::

   block clocks: u_tile_9 at 322.6 ps against 339.8 ps, gets BUFx2_ASAP7_75t_L
   block clocks: 12 pins at 344.6 to 367.5 ps, 6 pads

On the routed top of run 48 the pins span 292 to 318 ps (release 1.1: 288
to 312 ps; run 40: 331 to 395 ps).

Runs
----

Runs 43 to 49 were built by make from run 40's synthesized netlist in two
work trees, each from the stage that it changed. Run 43 is the flow of
commit 5a538e7, run 46 that of 8c6ba52 and run 48 that of ee9ca10; the
other runs carry a trial change on top. Run 48 was built once more from
floorplan to final in a clean work tree at ee9ca10, and its final DEF has
the same SHA-256 (``1686b563...``). Figures are the flow's own final
report, with hold buffers counted by ``hold-buffers``; "flops, CTS" is the
flops' mean arrival at SS at the clock stage (ps).

===  ===============================================  ======  =====  ========  =======  ==========  ========
run  change                                           cells   hold   setup SS  hold FF  flops, CTS  taken
===  ===============================================  ======  =====  ========  =======  ==========  ========
40   release 1.2 as built                             72,017  6,535  +19.0     +14.3    635.8       (before)
43   split by bins, on run 40's placement             71,733  6,237  +3.1      +9.7     616.2       yes
44   43, tables beside the first row store, stopped                                     601.5       no
     in detailed routing
45   43, tables in the west region, stopped after                                       640.6       no
     the clock stage
46   43, tables east of the loop                      68,963  5,255  +0.7      +6.8     588.1       yes
47   46, candidate gate behind a BUFx2 (trial)        68,707  4,797  +5.4      +6.8     not read    no
48   46, tile clock pins kept together                69,781  5,435  +20.7     +4.6     592.7       built
49   48, every gate to its registers' middle,                                           654.7       no
     stopped after the clock stage
===  ===============================================  ======  =====  ========  =======  ==========  ========

The clock stage read as follows (SS, placement estimate; run 34 is release
1.1, ungated):

================================  ======  ======  ======  ======  ======
figure                            run 34  run 40  run 43  run 46  run 48
================================  ======  ======  ======  ======  ======
gate copies                       9       28      15      7       7
deepest gated branch (ps)         262.4   304.4   264.1   262.0   264.6
flops' mean arrival (ps)          584.3   635.8   616.2   588.1   592.7
spine less generator, SS (ps)     -43.8   +19.5   -8.5    -18.8   -14.8
tile clock pins, spread (ps)      40      58      62      56      23
hold buffers, clock stage         1,423   1,876   1,527   1,967   2,054
hold buffers, global routes       2,042   4,424   4,415   3,020   3,372
================================  ======  ======  ======  ======  ======

Before and after
----------------

Sign-off figures are from ``signoff run signoff/pme_top.toml --only
slack,clocks`` and ``--only power`` on run 48, and from the same with
``pme_top_eco.toml`` on its leakage ECO. Run 40 was not signed off.

==========================================  =======  =======  =======  ===========
figure                                      run 34   run 40   run 48   run 48 ECO
==========================================  =======  =======  =======  ===========
cells, routed                               66,635   72,017   69,781   69,781
hold buffers                                3,568    6,535    5,435    5,435
setup, func, SS, flow (ps)                  +25.1    +19.0    +20.7    +20.1
setup, func, SS, sign-off (ps)              +33.5             +22.1    +19.5
hold, worst, sign-off (ps)                  +9.0              +3.6     +3.6
port skew, SS (ps), at most 47.2            34.7              27.1     27.1
flops' mean arrival, routed, SS (ps)        527.2    585.7    542.8
SRAMs, Liberty power (mW), at most 25       89.62             13.11    13.11
power at TT, workload, with tiles (mW)      310.47            234.32   233.27
RVT share after the ECO                     82.7%    78.9%             81.7%
==========================================  =======  =======  =======  ===========

The sign-off lines of run 48 and its ECO::

   run 48  pass setup/func/SS | 0.022128 ns (at least 0), u_tile_10/cost[3] to u_spine_regs.return_cost[94]$_DFF_P_/D
   run 48  pass hold/func/FF | 0.003637 ns (at least 0), s_axis_tgt_tdata[55] to u_stream_in.tgt_write_data[55]$_DFF_P_/D
   run 48  pass port_skew/func/SS/core_clk | 0.027142 ns (at most 0.04715), scan_head[5]$_DFF_P_/CLK at 0.5415, mean 0.5143; 0 of 456 port registers over
   run 48  pass slew/func/TT | 44.135 ps (at most 60), u_field_io.g_out_entry[6].entry[113]$_DFF_P_/CLK; 0 of 14092 pins over
   ECO     pass setup/func/SS | 0.019487 ns (at least 0), u_csr.g_weight[36].value[0]$_DFF_P_/QN to u_csr.read_data[0]$_DFFE_PP_/D

The power check of both runs left the tiles out (``the power of ...
pme_tile is only what Liberty and power.macro_mw state``) and gave 136.98
and 136.59 mW. The tile reports in the build folder had been written for a
tile GDS with another checksum, so the tile and the ECO tile were run again
with ``--only power`` (8.1118 and 8.0567 mW, as in release 1.1), and the
top's check still took the tiles at nothing from these partial reports. The
table adds twelve times the tile's own figure, as the check did for run 34.
The SRAMs' Liberty power is the ``sram-power`` count of the power table.
Run 39's 235.22 mW is the figure to compare, since run 40's power was not
signed off.

The placed top of run 48 routes globally without overflow
(``top-route-check``: ``PASS: overflow 0 tracks in 0 gcells over M2 to
M7``), the router left its usual four markers beside the row stores, the
scan shift simulation of the routed netlist passed every chain (``SCAN
PASS``, with the tile's placed netlist), and the spine cut carries 2,065
nets against 2,288 in run 40. The ECO's own timing sessions passed (setup
+20.1 ps at SS, hold +4.7 ps at FF).

What limits hold and setup
--------------------------

Most of the gap to release 1.1 lies on the spine's candidate registers:
1,424 of run 48's hold buffers (627 at the clock stage, 797 on global
routes) against 140 in run 34. Their launch registers in the generator sit
behind the candidate gate, whose branch the tree builder made 231 ps deep
in run 48 and 254 ps in run 34, with leaves of about 15 registers in place
of 20. So at FF the spine's registers now come 5.9 ps after the
generator's, where in run 34 they came 17.7 ps before (clock stage, fast
corner alone). Run 47 put a BUFx2 in front of the candidate gate, which made
the generator's candidate registers 51 ps later at SS: the spine's hold
buffers fell to 345, but those on the candidate registers' own inputs rose
from 126 to 901, and the total fell by 458 only. Run 49 moved every gate to
the middle of its registers, which made several branches deeper and the tree
later (flops' mean 654.7 ps), and was stopped. The trace's fifth fix, one
deeper branch shared by the generator and the spine, was not tried: the
candidate gate must join the tree about 230 ps above its registers, which is
where the two already part.

The worst setup path in sign-off, tile 10 to ``return_cost[94]``, carries
three hold cells of 106 ps at SS, put in after the clock stage. On the final
extraction its own hold path at FF ends at +89.3 ps with those cells, so
they are not needed there. Taking such cells off setup-critical paths after
routing (the trace's fourth fix) was not done. The next worst paths lie
inside the generator, between gated groups that the tree clocks up to 25 ps
apart, at +20.7 ps on the flow's report. On the ECO top the worst is the
register port's read path from the weight table, east of the loop, to
``read_data`` at the west end (+19.5 ps), which the region lengthened.

What was not run
----------------

On runs 48 and its ECO the sign-off command's electrical, DRC, LVS,
equivalence, gate-level simulation, IR drop and the other checks were not
run, and no whole or release run was made. Flat timing of the top with its
tiles, the top's GDS and the hand-off views were not made for run 48; the
ECO's GDS and its own timing sessions were. Run 44 was stopped in detailed
routing, and runs 45 and 49 after the clock stage. Fixes four and five were
not tried. For about 40 minutes, run 44's detailed routing went on beside
later runs unnoticed, with four threads over the budget, until it was
stopped; its log shared a file with run 48's first routing, which was
therefore routed again (same DEF).

Run 50 and the flow on main
---------------------------

Release 1.2 came in while these runs went on, with a port clock step that
hangs late port leaves one level higher and counts the scan ports' registers
(runs/19_release_1_2.rst). Run 50 is run 48's flow with that step, built
from the same synthesized netlist. The step moved 2 leaves and added no pad.
The flow's final report gave 70,060 cells, 5,708 hold buffers
(``hold-buffers``) and +5.3 ps of setup at SS, against run 42's 71,676
cells, 6,546 hold buffers and +16.5 ps. No sign-off run was made on it.
Every target of this work is still missed, and setup is worse than release
1.2's, so main takes the clock and placement steps of these runs back
(commit 07fad3a) and keeps release 1.2's flow. The commits of runs 43 to 50
stay in the history.

With that, the clock stage on main splits a wide gate into equal counts
again. The header of its split script still reads as if each copy kept to
one span of 120 um, which an equal-count split does not do (run 40's fourth
copy took 377 um).
