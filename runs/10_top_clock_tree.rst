The top's clock tree: skew limit, split clock gates and SRAM clock buffers
=========================================================================

Run 18 is the top of run 16 (the same synthesized netlist and placement)
with three changes to the clock stage. The tree's skew limit is 80 ps in
place of 30. Clock gates whose registers spread over more than 120 um are
copied by region before the tree is built (``flow/common/gate_split.tcl``).
Each SRAM gets a clock buffer of its own, fed from a tree net that arrives
in a 30 ps window (``flow/common/early_macros.tcl``). The tile is unchanged.
The run went from the clock tree through routing, fill and GDS, and the
sign-off command's clock checks were run on it alone
(``signoff run signoff/pme_top.toml --only clocks``).

Where the hold buffers were
---------------------------

Run 16 counted 20,863 hold buffers. We traced each one along its chain of
repair buffers to the registers, macros or ports that it feeds, and back
through up to six levels of logic to where the path starts. Three groups
came from the clock tree rather than from the paths themselves.

* The SRAMs were hung on tree nets after the tree was built, on the latest
  net in the smallest circle around the pin that held any net. That was
  often a trunk net, and at the clock stage the line SRAMs were clocked from
  391 to 684 ps at SS against a flop mean of 619 ps. SRAMs clocked 200 ps early gave
  their read data hold misses at the line buffer's registers (1,625
  buffers), and SRAMs clocked late gave their inputs hold misses (1,594).
  Note that an SRAM clock pin is 25 fF, so a leaf net that takes one comes
  40 to 230 ps later than it did.
* A few clock gates drive registers all along the spine. The window
  loader's step gate has 1,697 registers over 220 um and the register
  port's active gate has 515 over 376 um. Each gets a subtree of its own
  beside the main one. A hold path that we sampled between the two had
  76 ps of real skew at FF, on top of the derates. The register port's own paths took 2,457
  buffers, and the spine registers 3,290.
* The skew limit of 30 ps bound nothing. The tree builder holds back about
  70 ps of the limit for legalizing and routing, and when that reserve is
  larger than the limit it spends skew on purpose instead. Run 16's tree
  had 104 ps of skew at the clock stage. One leaf branch clocked 27 stream
  input registers 100 ps after the other port registers, which was the port
  skew that failed.

Clock reconvergence pessimism removal is on in both timers (OpenSTA's
default, which neither the flow nor the sign-off scripts change; the
sign-off's hold reports list it on every path). The shared part of the tree
is therefore not the cause.

The fix
-------

The skew limit of 80 ps binds, and the builder reported nothing to gain by
skew on purpose. Splitting gates at 120 um made 22 copies, and each copy
takes the registers of its stretch of the spine, so that they share the
tree with their neighbours. The SRAM buffer isolates the 25 fF pin, and its
window aims the SRAM at 60 ps before the flops' mean. The buffer with its
input wire adds about 50 ps, which is subtracted from the target. With only
ungated nets allowed, some SRAMs find no net in the window within 80 um.
They take the latest net there, so on the routed top one row store is clocked
at 378 ps at SS, 167 ps ahead of the flops' mean.

Results
-------

The sign-off lines of run 18 (clocks only):

.. code-block:: text

   pass port_skew/func/SS/core_clk | 0.040755 ns (at most 0.04715), u_stream_in.ref_write_data[58]$_DFF_P_/CLK at 0.5566, mean 0.5158; 0 of 441 port registers over
   pass port_skew/func/FF/core_clk | 0.022156 ns (at most 0.04715), u_field_io.in_data[3]$_DFF_P_/CLK at 0.2918, mean 0.314; 0 of 441 port registers over
   pass slew/func/TT | 38.67 ps (at most 60), u_hyp_gen.g_far[0].entry[61]$_DFF_P_/CLK; 0 of 14062 pins over
   fail pending/port_skew/* | nothing fails under the pending row pme_top:clocks:port_skew/*: remove the row

The pending row is removed in the same change. Run 16 had read 64.8 ps of
port skew, 137 ps of clock skew and 547 ps of mean port register latency.
Run 18 reads 40.8, 80.3 and 516 ps.

Clock arrival at SS by unit after the clock stage, with wires estimated
from placement, and at the port registers also on the routed top with the
flow's extraction (ps):

=============================  ==============  ==============
unit                           run 16          run 18
=============================  ==============  ==============
tile clock pins                368 to 441      341 to 391
line SRAMs                     391 to 684      509 to 559
row store SRAMs                496 to 572      483 to 552
top flops (core_clk)           574 to 761      558 to 647
port registers, routed         520 to 648      518 to 587
=============================  ==============  ==============

On the routed run 18 the top's flops are at 517 to 596 ps and the line
SRAMs at 458 to 520 ps.

Hold buffers by the place that they serve, on the final DEF (a buffer that
feeds several units counts under the first):

=================================  ========  ========
hold buffers                       run 16    run 18
=================================  ========  ========
scan inputs (SI), all units           7,974     7,469
D of u_spine_regs                     3,290     1,199
D of u_csr                            2,457       266
SRAM read data                        1,625         0
SRAM inputs                           1,594       256
D of u_hyp_gen                        1,438     1,783
input ports                             757       862
D of u_window_loader                    490       427
output ports                            361        67
D of u_ref_patch                        243       266
tile ports                              187         6
other                                   447       236
total                                20,863    12,827
=================================  ========  ========

Of the scan input buffers, u_hyp_gen's went from 1,980 to 2,517 and
u_window_loader's from 1,964 to 1,837, and every other unit's fell.

==============================================  ==========  ==========
figure                                          run 16      run 18
==============================================  ==========  ==========
hold buffers inserted at the clock stage        10,980      6,724
hold buffers inserted at global route           9,770       5,894
hold buffers after detailed routing             449         686
timing buffers (rebuffer)                       17,283      17,007
slew and wire-length buffers                    2,970       3,155
cells, the flow's count (taps, endcaps and fill aside)            88,480      80,622
setup / hold worst slack, flow, SS / FF (ps)    +5.9 / +5.5  +8.1 / +5.5
router markers after detailed routing           4           4
==============================================  ==========  ==========

Before repair at the clock stage, 3,410 endpoints missed hold at FF by
78 ns in all in run 16, and 2,393 by 35 ns in run 18.

What was not run or not changed
-------------------------------

The tile's tree was not changed. It is 240 ps at SS in seven levels, with
the clock gates (ICGx1, RVT) at the fourth, and the top's flops still wait
for it. A shorter tile tree would bring the top's whole tree earlier, but it
needs the tile's own sign-off and the top from its floorplan.

Only the clock checks of the sign-off command were run on run 18. Its
equivalence, RTL and structure checks were not, and they must see the 22
gate copies, which have the same inputs as the gates that they copy. Setup
and hold above are the flow's, not the sign-off's.

The port skew passes with 6.4 ps to spare at SS. The scan input hold
buffers (7,469) are now most of what is left. They sit on Q to SI hops,
whose order comes from the stitch, which was not changed here.
