Hold buffers and setup after SRAM clock gating (trace of runs 34 and 40)
========================================================================

Run 40, the top with a clock gate in every SRAM wrapper, routed to 6,535
hold buffers against release 1.1's 3,568 (run 34), and its worst setup
slack at SS fell. We read both builds stage by stage, placement, clock tree
and routed, to find where the clocks moved and why. Nothing was laid out
again. Run 39's build was read where its figures had been quoted.

Cause
-----

The generator and the spine's candidate registers did not move. Both sit in
the loop region in both runs, with the same centre and spread. Their clocks
moved. The core clock tree came out about 50 ps later at the clock stage,
and the branches that had been the latest in run 34 moved least. Over the
141 gated groups the median moved +56 ps, but the generator's candidate and
issue gates moved -3 and -1 ps. The generator's candidate registers are
behind such a gate (``u_hyp_gen.u_cand_gate``), and the spine's candidate
registers (``u_spine_regs.spine_cand_data``) are ungated. In run 34 the
spine registers were clocked 44 ps ahead of the generator's at SS, which
helped hold on the 576 paths between them. In run 40 they came 20 ps after.
These paths are one inverter long, so the swing had to be made up with hold
cells. About 1,650 of the 2,967 added hold buffers went there.

The figures point to one gate copy as the reason for the later tree. The
tree builder balances the branches behind clock gates against the rest of
the tree, so the deepest gated branch sets the latency that the others are
brought up to. The clock stage splits a gate whose registers spread over
more than 120 um into equal counts sorted by x
(``flow/common/gate_split.tcl``). In run 40 the active configuration
registers of the register port had packed at x = 68 to 134 um, except for
the 96 active masks and 11 width registers, which were spread from x = 163
to 498 um. The fourth copy of ``u_csr.u_active_gate`` therefore took 128
registers over 377 um by 170 um. Its branch took 304 ps from the gate, where
run 34's deepest took 262 ps, and both gates were clocked as early as the
tree allows (351 and 353 ps). The builder's own log puts its last register
285.7 ps after the earliest gate in run 34 and 337.0 ps in run 40. That 51
ps is the shift of the flops' mean (584.3 to 635.8 ps).

The placement changed with the netlist, and we found nothing that shows the
gates or their buffers pulling it. The gates are moved to their SRAMs' clock
pins only after global placement, and the BUFx12f cells come at the clock
stage. The registers left free in placement (the register port's tables,
the window loader and the tile side of the spine) landed elsewhere after
every synthesis. Between runs 39 and 40 the RTL differs only in the
generator's enable reset, yet the register port's tables moved by a median
of 152 to 275 um.

The setup loss is mostly data, put there by hold repair. Run 34's worst
paths, inside the generator, carried 58 to 159 ps of hold cells. In run 40
these cells went away, and those paths gained 70 to 120 ps. Run 40's
worst path, from tile 10 to ``u_spine_regs.return_cost[82]``, carries
86.5 ps of hold cells that run 34 did not have. Its launching tile pin also
came 41 ps later relative to the capture clock. On the flow's own final
reports the loss is 6.1 ps (+25.1 to +19.0 ps). The 12 to 14 ps quoted so
far compared run 34's sign-off figure (+33.5 ps) with run 39's sign-off
(+21.6 ps) or run 40's flow report (+19.0 ps).

Clock arrival by group
----------------------

Arrival at the clock pin at SS with the late derate, from the clock port.
The clock stage uses the flow's placement estimate. Final uses the flow's
extracted SPEF. Figures are the mean, with the earliest and latest in
brackets (ps).

==============================  ===================  ===================  ===================  ===================
group (count)                   run 34, clock stage  run 40, clock stage  run 34, final        run 40, final
==============================  ===================  ===================  ===================  ===================
all flops (14,092)              584.3 (76 to 652)    635.8 (77 to 708)    527.2 (73 to 588)    585.7 (76 to 641)
``u_hyp_gen`` (3,783)           599.6 (546 to 652)   641.5 (600 to 708)   536.9 (492 to 588)   589.1 (548 to 641)
  ``cand_data`` (576)           633.9 (610 to 648)   631.2 (619 to 651)   566.4 (548 to 588)   581.8 (571 to 595)
spine, loop region (681)        589.3 (574 to 623)   649.5 (627 to 680)   530.8 (512 to 555)   592.0 (569 to 613)
  ``spine_cand_data`` (576)     590.2 (574 to 623)   650.7 (628 to 680)   530.8 (512 to 555)   592.7 (571 to 613)
spine, tile side (1,291)        587.6 (567 to 616)   637.7 (600 to 681)   530.2 (508 to 559)   584.0 (559 to 630)
``u_csr`` on core_clk (1,083)   584.2 (559 to 616)   638.0 (602 to 674)   523.6 (502 to 554)   588.7 (550 to 626)
cfg_clk registers (65)          79.2 (76 to 83)      81.5 (77 to 88)      75.6 (73 to 78)      78.3 (76 to 81)
port registers (503)            528.2 (76 to 626)    575.7 (77 to 681)    472.4 (73 to 554)    527.3 (76 to 635)
tile clock pins (12)            359.8 (344 to 383)   401.7 (372 to 430)   301.7 (288 to 312)   357.0 (331 to 395)
SRAM gates (30)                 none                 481.2 (465 to 509)   none                 433.3 (409 to 464)
SRAM clock pins (30)            517.8 (477 to 547)   562.3 (543 to 604)   457.9 (362 to 485)   513.8 (483 to 556)
other clock gates               470.8 (351 to 531)   522.8 (353 to 593)   415.6 (300 to 476)   476.1 (316 to 547)
==============================  ===================  ===================  ===================  ===================

Port registers are taken as the flow's clock report takes them, and their
figures are that report's. Its lines for all flops at the clock stage
read::

   run 34  all flops: 14092, late arrival at SS 76.1 to 651.8 ps (mean 584.3, skew 575.6), early at FF 36.0 to 361.6 ps (skew 325.6)
   run 40  all flops: 14092, late arrival at SS 76.8 to 707.6 ps (mean 635.8, skew 630.8), early at FF 36.2 to 385.5 ps (skew 349.4)

Every core group moved by 42 to 65 ps. The generator's candidate registers
are the exception, and the cfg_clk tree, which has two levels in both runs,
moved by 2 to 3 ps.

The tree
--------

============================================  ====================  ====================
figure (clock stage, SS)                      run 34                run 40
============================================  ====================  ====================
core_clk buffers from the builder             1,365                 1,729
  of them driving registers                   1,112                 1,324
clock cells from the root, fewest and most    7 to 15               8 to 16
clock cells from the root to a flop, mean     13.56                 14.97
clock cells from the root to a tile pin       7.08                  8.42
wire by the builder (um)                      44,951                57,670
clock nets, sum of bounding boxes (um)        39,390                51,227
root to flop along the drivers, mean (um)     606                   611
  ``u_csr`` on core_clk                       630                   520
root to the third level, mean (ps)            175.5                 212.4
third level to the end of the ungated tree    292.1                 308.4
clock gate cell, mean over gated flops        52.8                  43.5
gate output to flop, mean                     112.0                 116.7
deepest gated branch, gate to its last flop   262.4                 304.4
  its gate's own arrival                      351.0                 352.8
earliest gate to last register (builder)      285.7                 337.0
============================================  ====================  ====================

Run 34's deepest branch is ``u_csr.u_active_gate.u_icg`` with 129 registers
over 226 by 121 um. Run 40's is ``u_csr.u_active_gate.u_icg_region3`` with
128 registers over 377 by 170 um, six cells deep below the gate. The next
deepest in run 40 is a mask table copy (``g_mask[0]``, region 1) with six
registers over 242 um and 235 ps. The generator's candidate gate comes after
these with 254 ps in run 34 and 225 ps in run 40.

The sinks are not farther from the root. The path along the tree's drivers
is as long as before on average, and the register port's core registers are
110 um nearer, yet clocked 54 ps later. About 37 of the 52 ps lie between
the root and the third level. In run 34 the trunk runs straight from the
west edge to x = 259 um through two BUFx12f, and splits there. In run 40
the first level is a BUFx8 at x = 120 um, and the trunk splits at the second
level. We read this as the builder meeting a later target with a cheaper
trunk, not as a cause of its own.

The SRAM gates and their BUFx12f do not set the target. Their clock inputs
leave the clock net before the tree is built, and rejoin it afterwards at a
net chosen so that each SRAM pin comes 60 ps before the flops' mean. They
follow the target. The port pads also come after the tree. Their 15 BUFx2
cells in front of 114 port registers add 0.2 ps to the flops' mean.

Gate copies and placement
-------------------------

Copies are made by the clock stage's split (its ``gate split`` lines in the
clock stage log), before the tree is built. Neither the tree builder nor
repair copied a clock gate in either run. The clock gate count of every
later stage is the placed count plus these copies (140 + 9 = 149 in run 34,
170 + 28 = 198 in run 40). The gates reports (``STAGE_gates.rpt``) give the
SRAM gates' enable slack alone and say nothing of copies. The 19 copies
quoted for the SRAM clock gates were run 39's. Run 40 made 28.

::

   run 34  gate split: u_csr.u_active_gate.u_icg, 515 registers over 412 um, in 4 parts
   run 40  gate split: u_csr.u_active_gate.u_icg, 515 registers over 430 um, in 4 parts
   run 40  gate split: u_csr.g_mask\[1\].u_gate.u_icg, 16 registers over 364 um, in 4 parts

=====================================  ======  ======  ======
copies by gate                         run 34  run 39  run 40
=====================================  ======  ======  ======
mask table ``u_csr.g_mask[0:5]``       0       4       13
weight table ``u_csr.g_weight``        0       2       0
``u_csr.u_active_gate``                3       3       3
line buffer reference data gates       3       7       8
``u_window_loader`` record and step    3       3       4
total                                  9       19      28
widest copy in x (um)                  226     249     377
=====================================  ======  ======  ======

Registers on the placed databases, with their centre and extent in um, are
given below.

====================================  ========================  ========================  ========================
group                                 run 34                    run 39                    run 40
====================================  ========================  ========================  ========================
``u_hyp_gen``, centre, sd x and y     394, 161, 14.2 and 30.1   395, 164, 14.2 and 29.7   394, 161, 14.0 and 30.4
spine loop registers, same            390, 157, 16.5 and 51.5   389, 158, 18.4 and 49.6   389, 157, 17.6 and 51.6
mask table, x extent                  422 to 438                309 to 436                95 to 460
active configuration, x extent        86 to 498                 not read                  68 to 498, 408 at 68 to 134
cfg_clk registers, y extent           153 to 167 (14)           132 to 217 (85)           140 to 170 (30)
spine tile side, centre x             334                       350                       359
``u_window_loader``, centre x         189                       207                       233
====================================  ========================  ========================  ========================

Registers of the same name moved by a median of 27 um from run 34 to run 40
and 25 um from run 39 to run 40. The fenced loop registers moved by 12 to
15 um, within their box. The register port's core registers moved by a
median of 224 um and 230 um. Synthesis gives a different netlist each time
(run 40 differs from run 39 in hundreds of cell counts), and placement is
deterministic but does not keep free registers where they were. The 30 SRAM
gates sit at their SRAMs' clock pins, the same in runs 39 and 40.

The cfg_clk registers spread over 85 um in run 39 and 30 um in run 40. Their
tree is two levels deep in every run and moved by 2 to 3 ps, and the hold
buffers on ``u_csr`` fell (594 to 559). They are no cause in run 40.

Generator to spine
------------------

Worst hold path of each spine endpoint, on the routed databases at FF with
the fast corner alone. Skew is the capture clock (late) less the launch
clock (early) less the common path's pessimism removal.

==========================================  ====================  ====================
``u_hyp_gen`` to spine loop registers       run 34                run 40
==========================================  ====================  ====================
endpoints, ``cand_data`` among them         578, 576              578, 576
last shared cell (endpoints)                ``clkbuf_7_6__f``     ``clkbuf_8_5__f``
                                            (576)                 (504), ``clkbuf_6_5__f`` (73)
shared cells, launch and capture depth      8, 13.0 and 13.6      8.8, 15.0 and 15.0
launch below the shared cell, early (ps)    127.0                 120.8
capture below the shared cell, late (ps)    135.9                 154.6
pessimism removed (ps)                      24.2                  24.8
skew, mean and largest (ps)                 +8.9 and +29.4        +33.8 and +51.7
spine less generator, SS, clock stage (ps)  -43.8                 +19.5
spine less generator, FF, final (ps)        -10.3                 +14.8
under 5 ps on global routes, FF alone       0                     199 (worst -32.6)
same, both corners as the flow loads them   0                     182 (worst -20.0)
==========================================  ====================  ====================

The branches part at about the same height in both runs, eight or nine
cells below the root. What changed is the balance below that point. The
launch side is the candidate gate and its branch, which was among the latest
in run 34 and stayed where it was. The capture side is an ungated branch,
which the tree builder brought up to the new target.

Where the hold buffers went
---------------------------

``hold-buffers`` (``hold_buffers.rpt``) counts each hold buffer at the first
load past the chain that it sits in. Our own count does the same on the
databases after the clock stage and after the final stage, and differs from
the report by up to 18 in a group where a chain has several first loads.

==========================  ===========  ===========  ==============  ==============
first load                  report, 34   report, 40   own, 34         own, 40
==========================  ===========  ===========  ==============  ==============
D of ``u_spine_regs``       791          2,448        369, 422        732, 1,711
  ``spine_cand_data``       not split    not split    37, 103         575, 1,201
D of ``u_window_loader``    216          912          116, 100        216, 684
D of ``u_hyp_gen``          892          750          242, 633        154, 576
D of ``u_csr``              594          559          225, 369        148, 410
D of ``u_line_buffer``      37           492          0, 37           50, 442
D of ``u_field_io``         190          425          169, 14         192, 218
D of ``u_stream_in``        165          358          142, 17         178, 165
SRAM inputs                 211          50           75, 118         11, 37
output ports                162          61           0, 144          0, 37
total                       3,568        6,535        1,423, 2,145    1,880, 4,655
==========================  ===========  ===========  ==============  ==============

Our own counts are given as the clock stage's and the routing stages' share.
Run 40's count after the clock stage includes four buffers from placement.
By the stage logs, the hold repair on global routes took 2,042 buffers for
54 endpoints in run 34 and 4,424 for 254 in run 40, where the worst miss
was ``spine_cand_data[318]`` at -20.3 ps. Of the other rises, the line
buffer's comes from the SRAMs' read data (skew +49.7 to +63.0 ps) and the
window loader's from its own registers (+9.0 to +15.4 ps).

Setup at SS
-----------

The table gives the worst setup slack of each start and end group on the
flow's extraction, with the delay of the hold cells on that path.

=====================================  ====================  ====================
start to end                           run 34 (hold cells)   run 40 (hold cells)
=====================================  ====================  ====================
tiles to spine, tile side              +83.6 (0)             +19.0 (86.5 ps)
``u_ref_patch`` to itself              +58.3 (0)             +19.4 (0)
``u_hyp_gen`` to itself                +25.1 (57.6 ps)       +39.2 (0)
``u_window_loader`` to itself          +46.0 (0)             +25.1 (194.8 ps)
``u_min12`` to ``u_hyp_gen``           +68.0 (0)             +27.6 (109.5 ps)
=====================================  ====================  ====================

The worst endpoint of run 40, ``u_spine_regs.return_cost[82]``, had 179.3 ps
in run 34. Its launch clock (tile 10's pin) came 99.8 ps later and its
capture clock 58.9 ps later, and the data path grew by 128.3 ps, of which
86.5 ps are hold cells. Those cells went in at routing. On global routes
before that repair the endpoint's hold slack was +15.1 ps at FF, and at the
end its worst hold path has 100.0 ps with 63.2 ps of hold cells on it, so
they serve a need that the final extraction does not show. Tile 10 is one of
five tiles (0, 6, 7, 9 and 10) that sit nine cells deep in run 40. The tile
pins span 331 to 395 ps against 288 to 312 ps in run 34. The second path,
inside the reference patch logic, lost 26 ps to its clocks and 27 ps to its
data, with no hold cells.

==========================  ========  ========  ========
setup at SS, worst (ps)     run 34    run 39    run 40
==========================  ========  ========  ========
flow's final report         +25.1     +9.6      +19.0
sign-off, slack check       +33.5     +21.6     not run
==========================  ========  ========  ========

Candidate fixes
---------------

None of these was applied or tried. Expected effects are read from the
figures above.

.. list-table::
   :header-rows: 1

   * - fix
     - trace
     - figure
     - expected
   * - split wide gates by 120 um bins of x, not by equal counts, and leave
       gates of 20 registers or fewer whole
     - supports
     - widest copy 377 um, deepest branch 304 against 262 ps, tree target
       51 ps later with it
     - copies no wider than 120 um (24 copies on run 40's placement, 9 of
       them for small gates that would stay whole), deepest branch back to
       about 255 ps, the tree about 40 ps earlier, and most of the 1,650
       extra spine hold buffers gone
   * - guide the register port's tables (active configuration, mask and
       weight tables) into a region
     - supports
     - mask table from 16 to 365 um in x, the active configuration 377 um
       in one copy, a median move of 230 um between runs 39 and 40
     - copies near run 34's 9, and the same from one synthesis to the next
   * - keep the tile clock pins together, on one level or with pads as the
       port registers have
     - supports
     - tile pins at 331 to 395 ps against 288 to 312 ps, the worst path
       launched 41 ps later against its capture
     - tile return paths about 40 ps better at SS
   * - check hold cells on setup-critical paths after routing
     - supports
     - 86.5 ps of hold cells on the worst setup path, whose own hold path
       ends at +100 ps
     - worst setup back towards the generator's +39 ps
   * - generator and spine loop registers under one deeper branch
     - partly
     - they part 8 or 9 cells down already, with 121 and 155 ps below that
       at FF and 5% derate on each side
     - a few ps of derate per path, worth it only after the split
   * - placement of generator and spine registers guided by region
     - rejects
     - both are fenced, centre and spread unchanged
     - nothing
   * - cfg_clk registers kept together
     - rejects
     - 30 um in run 40, their tree 2.3 ps later, hold buffers on ``u_csr``
       fell
     - nothing on hold
   * - SRAM gates or port pads as the cause
     - rejects
     - both join after the tree, 0.2 ps on the flops' mean
     - nothing

The first two are ranked first because they act on the cause. Together they
should bring the tree's target and the generator to spine balance back to
run 34's. The tile pins and the check of hold cells act on the setup figure.

How the figures were read
-------------------------

The build folders of runs 34, 39 and 40 were read in place, as built. Clock
arrivals, tree paths, hold and setup paths and the first global route of the
routing stage were read with scratch timing scripts in the layout tool, not
kept. They load the views as the flow's setup does, one corner a session,
with the clock stage's placement estimate or the final SPEF, and walk each
clock pin's net back to the clock port. They reproduce the flow's own
figures (flops' mean 584.3 and 635.8 ps at the clock stage, worst setup
+25.1 and +19.0 ps, and hold at FF within 0.1 ps of +9.8 and +14.3 ps at
the end). The first
global route was done again in memory on each clock stage database and not
saved. Hold buffers were counted from the databases by instance name and
placements from the placed databases.

What was not read or checked
----------------------------

* No layout was rebuilt, so no fix above was measured. The claim that the
  deepest gated branch sets the tree's target rests on the figures fitting,
  not on a tree built without that copy.
* Why the routing stage's repair put hold cells on ``return_cost``, whose
  hold slack on global routes was above the margin, was not traced.
* With both corners loaded, as the flow's stages load them, the late clock
  arrival at the tile pins at FF came out with slow delays (380.8 against
  264.8 ps for tile 10 on run 34's global routes). The flow's routing stage
  saw 250 endpoints under the hold margin in run 40 where the fast corner
  alone sees 322. This was read, not fixed.
* The sign-off command was not run on any build. Run 40's sign-off setup
  figure is unknown.
* Run 39 was read at placement and for its logs only.
