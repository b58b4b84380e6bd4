SRAM clock gates at the top (runs 36 to 40)
===========================================

Release 1.2 clocks each of the top's 30 SRAMs through a clock gate of its
own (commit 7176e2e), enabled by the SRAM's ``ce_in``. The routed top of
release 1.1 (run 34) spent 89.6 mW of its 310.5 mW workload power on the
SRAMs' Liberty power, all of it clock pin energy that the macro model
charges on every edge. The gates are an RTL change after the freeze,
made for that figure. No port of the top changed and no testbench file was
edited, since the SRAM checks came as new files. We changed the flow so
that the SRAMs are still clocked early through their gates, rebuilt the
top from synthesis on the tile of release 1.1, and ran the sign-off
command's ``slack``, ``clocks`` and ``power`` checks on the routed top and
on its leakage ECO.

The tile was not rebuilt. Its build folder was copied from release 1.1's,
and its files have the same SHA-256 after every run. The top's stages now
take the routed tile's views and GDS as built, because the clock stage's
scripts are shared and the tile's stamps would otherwise have routed it
again.

What the flow does with the gates
---------------------------------

Each gate is found from its SRAM's clock pin and must drive that pin alone,
or the stage stops. After global placement the gate is moved beside the
SRAM's clock pin, and its test enable joins the nearest net that carries
``scan_en``. Before the tree is built the gate's clock input leaves the
clock net, and afterwards it joins a tree net chosen as before, for the
flops' mean less 60 ps less the delay from that net to the SRAM pin. The
delay is measured, not set: every gate is first joined for the bare target,
then measured, and joined again while its SRAM misses the 30 ps window.

The ICGx1 on the 25 fF pin gave about 290 ps of slew at SS in the clock
stage's estimate, far over the 60 ps that sign-off allows at a clock pin, so
every gate drives its SRAM through a BUFx12f (27 ps of slew). The delay from
the tree net through gate and buffer is 75 to 118 ps at SS.

::

   early macros: u_line_buffer.g_macro\[0\].g_reference.u_sram.u_ram/clk at 292.1 ps of slew from u_line_buffer.g_macro\[0\].g_reference.u_sram.u_gate.u_icg, over 60 ps, gets BUFx12f_ASAP7_75t_L
   early macros: 30 macros at 537.0 to 570.7 ps, 28 inside the window 543.1 to 573.1 ps, 30 buffers, 18 pads

Three more changes came out of the runs:

* Run 36 left 11 of 30 SRAMs outside the window, some 100 ps early, because
  no tree net within 80 um arrived in it. Their read data then reached the
  line buffer's holding registers too soon, which took 1,098 hold buffers.
  A gate with no net in its window now gets a BUFx2 in front, one a pass
  (run 37).
* Run 36 failed the port skew in sign-off by 0.6 ps: eight registers of the
  field output head, on one leaf, came 48 ps before the port mean. A clock
  buffer or gate whose port registers come more than 24 ps early now gets a
  BUFx2 in front after the tree is built (run 38).
* Run 38 failed hold in shift at FF by 0.19 ps, from ``scan_in[15]`` to the
  first flop of its chain, which the flow's repair in func never sees. Each
  shift endpoint under the hold margin at FF now gets one delay cell at
  routing (run 39). A hold repair in shift mode fixed it too, but with 635
  buffers.

Enable timing
-------------

The gate's clock comes the whole delay of gate and buffer earlier than the
SRAM pin, so its enable has that much less time than ``ce_in``. No enable
missed, so no enable has to be computed a cycle earlier. Worst setup slack
of the 30 enables at SS, by the flow's reports (``STAGE_gates.rpt``):

==========================  ==========  ===============================================
stage                       slack (ps)  worst gate and its startpoint
==========================  ==========  ===============================================
placement (ideal clocks)    +202.5      ``g_macro[13]``, ``u_ref_patch.read_line[0][1]``
clock tree (run 38, 39)     +63.1       ``g_macro[0]``, ``u_ref_patch.read_line[3][0]``
routed, extracted (run 39)  +102.5      ``g_macro[14]``, ``u_ref_patch.read_line[3][0]``
==========================  ==========  ===============================================

On the routed top of run 39 the SRAM pins arrive 62 to 107 ps before the
flops' mean at SS (run 34: 42 to 165 ps).

Runs
----

Runs 36 to 39 are commits 51ac123, 0a856d3, 6a671d3 and ff5d08a built by
make from synthesis. The flow is deterministic: each trial, built in a
copy of the work tree, gave the same DEF as the build that followed it.
The four runs share their placement and the tree builder's tree, and
differ from the early macros on. Run 37 was not signed off. Sign-off
figures are from ``--only slack,clocks,power``.

===  ==========================  ======  =====  ========  =========  =========  ==========
run  change                      cells   hold   setup SS  hold       port skew  taken
===  ==========================  ======  =====  ========  =========  =========  ==========
34   release 1.1, ungated        66,635  3,568  +33.5     +9.0       34.7       (before)
36   gates, early through them   71,687  7,590  +24.7     +0.8       47.8 fail  superseded
37   36 with pads to the window  70,297  6,093  -1.9 *    +5.1 *     not run    superseded
38   37 with port clocks         70,260  5,827  +28.8     -0.2 fail  33.5       superseded
39   38 with shift hold cells    70,803  6,369  +21.6     +5.9       32.7       built
===  ==========================  ======  =====  ========  =========  =========  ==========

Figures marked * are the flow's own final report. Hold is the sign-off's
worst over func and shift at every corner, and port skew is at SS in ps
against 47.2.

Before and after
----------------

========================================  ======  ======  ==========  ==========
figure                                    run 34  run 39  run 34 ECO  run 39 ECO
========================================  ======  ======  ==========  ==========
cells, routed                             66,635  70,803  66,635      70,803
hold buffers                              3,568   6,369   3,568       6,369
setup, func, SS (ps)                      +33.5   +21.6   +28.8       +21.6
hold, FF (ps)                             +9.0    +5.9    +9.0        +5.9
clock insertion, port registers, SS (ps)  502     557     502         557
port skew, SS (ps), at most 47.2          34.7    32.7    34.7        32.7
power at TT, workload (mW)                310.47  235.22  309.45      234.45
  without the stated SRAM power (mW)      217.47  142.22  216.45      141.45
  SRAMs, Liberty (mW)                     89.62   13.12   89.62       13.12
  clock network (mW)                      6.28    6.54    6.28        6.54
RVT share                                 75.7%   73.9%   82.7%       77.6%
========================================  ======  ======  ==========  ==========

Workload power at TT falls by 75.25 mW on the top and 75.00 mW on the ECO
top, and the SRAMs' Liberty power from 89.62 to 13.12 mW, of which 3.87 mW
is their leakage. Three of the four row stores, which no read or write of
the workload reaches, draw their leakage alone.

The stated SRAM power of the limits (26 x 2.5 + 4 x 7 = 93 mW) is added by
the sign-off command to each SRAM beside its Liberty power, so its total
counts the SRAMs twice. The power table itself holds the Liberty power
alone, and ``make -f flow/Makefile sram-power`` adds up that part.

Where the cells went
--------------------

Of the 4,168 more cells, 83 are the 30 gates, their 30 buffers, 22 pads and
the delay cell for shift hold. The rest are mostly hold buffers (2,801 more)
and timing and slew buffers (1,161 more). The top's tree came out about
60 ps deeper than run 34's at the clock stage (flops' mean 639 against 584 ps), on a placement that
spread the registers wider: 19 gate copies against 9, and the ``cfg_clk``
registers over 85 um in y against 14. Most of the extra hold buffers are on
the spine's candidate registers (2,769 on D of ``u_spine_regs`` against
791). In run 36 their launching registers in the generator arrived with
them at SS, where in run 34 they came 37 ps after them. Which placement step moved the registers was
not traced.

Other checks on run 39
----------------------

The scan shift simulation passed every chain of the routed top's netlist
(``SCAN PASS``), flat timing of the routed top with its twelve tiles passed
in func and shift at SS and FF (setup +10.0 ps and hold +5.7 ps at worst),
the ECO's own timing sessions passed (setup +9.6 ps at SS, hold +5.7 ps at
FF, frozen and ECO alike), and the placed top passed the floorplan check,
the flow's check of the placed stage, the threshold-voltage mix and the
outline check.

What was not run
----------------

On runs 36 to 39 the sign-off command's electrical, DRC, LVS, IR drop,
grid, routing, placement, equivalence, bench, coverage, mutants,
gate-level simulation and the other checks were not run, and no whole or
release run was made. Flat timing of the ECO top, the GDS merge and the
hand-off views were not run on the new layouts. The bench's check that each
SRAM is clocked only while its ``ce_in`` is high belongs to the testbench,
which this work did not change.

Run 40
------

Run 40 is the same flow with the generator's enable registers reset on the
top's own reset (commit 1ec2625), built from an empty folder after the tile.
Only the flow's own reports were read: 72,017 cells, 6,535 hold buffers
(``hold-buffers``), setup +19.0 ps at SS and hold +14.3 ps at FF, and 78.9%
RVT after the leakage ECO. No sign-off run was made on it.
