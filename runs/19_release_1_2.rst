Release 1.2 (runs 41 and 42)
============================

Release 1.2 is the top with a clock gate in every SRAM wrapper
(runs/17_sram_clock_gates.rst) signed off in one release run. The tile and
the ECO tile are release 1.1's, byte for byte.

The first record failed the port skew
-------------------------------------

A release compares its main figures with ``runs/signoff.csv`` within 2%, and
the file still held release 1.1's top, so we recorded first. We cloned
commit a80427e into an empty folder with ``build/`` on an empty cache folder
and built every level with ``make -f flow/Makefile all handoff eco
eco-handoff THREADS=8`` (8 min). This is run 41. Its top DEF has the same
SHA-256 as run 40's, and its tile the same as release 1.1's.

The sign-off command with ``--record`` on the top, every check but ``drc``,
ended after 36 min:

::

   fail port_skew/func/SS/core_clk: 0.050475 ns (at most 0.04715), u_stream_in.write[0]$_DFF_P_/CLK at 0.6065, mean 0.556; 7 of 462 port registers over
   SIGNOFF FAIL pme_top (not signed off): 24 passed; failed: power, ir, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

Power, IR drop and levels could not run, because they read the tile's own
report, and the tiles had not been run in that clone. They are run first
from here on. The port skew was a real miss, which runs 39 and 40 did not
show (run 39 passed at 32.7 ps, and run 40 had no sign-off run).

We read the arrival at every port register's clock pin with the flow's
extraction at SS. Ten leaves of the tree, each with 2 to 13 registers of
the stream input or the field output head, hung under the deepest branches
(``clkbuf_14_*``) and arrived 32 to 45 ps after the port registers' mean.
The flow's port clock step (``flow/common/port_clocks.tcl``) only pads
leaves that come early, and a pad can only make a leaf later. The
generator's enable reset (commit 1ec2625) changed the netlist, placement and
tree enough for the late side to appear.

The fix
-------

A leaf whose port registers arrive more than the port margin (24 ps) after
their mean now takes its clock from the net above its parent buffer, once a
pass, below the same clock gate. The step also counts the registers at the
scan inputs and outputs, because sign-off counts them. Three tries led
there, all on the same placement:

==========================================  ============================================  ==========
try                                         result                                        taken
==========================================  ============================================  ==========
late leaf beside the nearest on-time leaf   port skew passed in sign-off, but one leaf    no
behind the same gate                        went 81 um to a buffer with 17 loads, and
                                            ``scan_in[7]`` to ``scan_head[7]`` missed
                                            hold by 1.2 ps at FF (2.1 ps at TT)
late leaf one level higher, scan ports      29 leaves moved; ``scan_head[6]``, not in     no
left out as before                          the step's set, was 55.6 ps after the mean
                                            in sign-off
late leaf one level higher, scan ports      30 leaves moved and 3 pads; spread -25.6 to   run 42
counted                                     +38.7 ps of the mean in the flow
==========================================  ============================================  ==========

The second try ran the sign-off command with ``--record`` until its clocks
check failed. Its sink arrivals lay 30.7 ps earlier than the flow's on
average, within 2.5 ps for every leaf, so the flow's spread carries over to
sign-off's.

A fourth idea, a delay cell at routing on every scan input whose hold at FF
was under 25 ps, was tried with the first layout and found no such path: the
flow's global-route estimate read ``scan_in[7]`` far above sign-off's
figure. It was not kept.

Run 42 is commit 135072a's flow on the same netlist and placement. Its
layout went through the sign-off command with ``--record`` on the top and
on the ECO top, every check but ``drc``, after whole runs of the tile and
the ECO tile (``SIGNOFF PASS``, their record checks passing against
release 1.1's rows). The ECO top started while the top's routing check was
the only one left, at ``-j 6``.

====================  =========================================  ========  ==========
level                 verdict                                    time      peak RSS
====================  =========================================  ========  ==========
pme_tile              SIGNOFF PASS, 28 passed                    14 min    not taken
pme_tile-eco          SIGNOFF PASS, 29 passed                    14 min    not taken
pme_top               SIGNOFF PARTIAL, 28 passed, drc not run    38 min    17.5 GB
pme_top-eco           SIGNOFF PARTIAL, 29 passed, drc not run    36 min    21.2 GB
====================  =========================================  ========  ==========

Commit d6ee50d holds the recorded file. Against release 1.1 the top's row
moved in cell area (10,192.7 to 10,553.3 um2), wire length (1.771 to
1.916 m), power (310.47 to 235.77 mW), setup slack (+33.5 to +24.4 ps) and
hold slack (+9.0 to +8.4 ps).

The release run
---------------

We cloned commit d6ee50d into an empty folder, pointed its ``build/`` at an
empty cache folder, and ran

::

   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8

as one command on 2026-12-25, from 01:31 to 03:46 UTC. It exited 0 and every level is ``SIGNOFF PASS``:

::

   SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check passed against commit d6ee50d's file. The own
checks passed and their bad cases failed as they must. The scan shift
simulation passed all 5 tile chains and all 16 top chains on the routed
netlists, and the SRAM clock check passed the synthesized and routed top in
all nine bench runs. The DEFs of the top and the ECO top have the same
SHA-256 as run 42's build, and those of the tile and the ECO tile the same
as release 1.1's.

==========================  ===========  =========
step                        wall time    end (UTC)
==========================  ===========  =========
build, ECO and hand-off     9 min        01:40
sign-off, pme_tile          7 min        01:47
sign-off, pme_top           55 min       02:42
sign-off, pme_tile-eco      7 min        02:49
sign-off, pme_top-eco       53 min       03:42
own checks and scan         4 min        03:46
whole command               2 h 15 min
==========================  ===========  =========

The largest single process held 21.8 GB (``/usr/bin/time``, maximum
resident set). The machine's used memory, sampled every minute, peaked at
28.1 GB, with a layout run and a CI run of other work beside it. The build
folder took 20 GB. In each top run the DRC deck took most of the time
(``drc`` passed at 3,315 s on the top and 3,166 s on the ECO top), on 341
of the top's 1,705 windows.

Figures
-------

From the four release reports, in ps unless given otherwise, beside
release 1.1's. The tile and the ECO tile are unchanged.

=============================  ================  ================  ================  ================
figure                         top, 1.1          top, 1.2          top ECO, 1.1      top ECO, 1.2
=============================  ================  ================  ================  ================
setup, func, SS                +33.5             +24.4             +28.8             +24.4
setup, shift, SS               +439.0            +411.9            +311.0            +411.9
hold, FF                       +9.0              +8.4              +9.0              +8.4
hold, SS                       +26.6             +26.9             +26.6             +29.1
power at TT, workload          310.47 mW         235.77 mW         309.45 mW         235.08 mW
the same less 93.0 mW          217.47 mW         142.77 mW         216.45 mW         142.08 mW
SRAMs, Liberty power           89.62 mW          13.15 mW          89.62 mW          13.15 mW
leakage at TT                  3.97 mW           3.99 mW           3.95 mW           3.98 mW
IR drop, VDD / VSS             0.49 / 0.76%      0.59 / 0.76%      0.49 / 0.75%      0.59 / 0.75%
port skew, SS                  34.7              34.7              34.7              34.7
placed cells                   66,635            71,676            66,635            71,676
hold buffers                   3,568             6,546             3,568             6,546
cell area                      10,192.7 um2      10,553.3 um2      10,192.7 um2      10,553.3 um2
wire length                    1.771 m           1.916 m           1.771 m           1.916 m
=============================  ================  ================  ================  ================

On the release build, ``flow/checks/hold_buffers.py`` counted 6,546 hold
buffers on the top and on the ECO top (release 1.1: 3,568), and
``flow/checks/sram_power.py`` put the SRAMs' Liberty power at 13.15 mW in
the top's and the ECO top's power tables. The leakage ECO swapped 1,518
cells to RVT (release 1.1: 4,607), from 72.3% to 74.4% RVT, because the
top keeps less setup slack beyond each path class's reserve. Flat timing of
the top with its twelve tiles gave setup +16.5 ps at SS and hold +8.5 ps at
FF (ECO +10.0 and +8.5 ps). The picture doc/images/pme_top_route_1_2.png
was drawn from this build by ``make -f flow/Makefile doc-route-picture``
after the run had ended.

What was not done
-----------------

The DRC deck's windows that this run did not draw were not checked, and no
second draw (``--seed``) was made on release 1.2's layouts. The top's
mutant survivors and the project's own top equivalence run are as in
release 1.0 (signoff/pending). The hold buffers and setup margin that the
gates cost are the subject of runs/18_gating_hold_trace.rst and
runs/20_top_hold_recovery.rst.

The SRAM checks leave two gaps. A mutant that raises an SRAM's ``ce_in`` in
cycles where nothing is read or written opens the gate with it, so the
clock check passes it, and four row stores enabled in every cycle would
still stay under the power count's 25 mW. The sign-off command's mutant
draw set one such mutant aside by rule (the row store's ``read_hit`` stuck
at 1). ``make sram-access`` fails it, because every unused read must fall in
a cycle that the specification's table allows, as often as the table says.
That check runs on the RTL in ``make signoff`` only, not in the mutant draw,
and its counts hold for the stereo workload and the flow case alone. It also
takes a line SRAM read as used once the line's data register loads, so a
fault upstream of that register in the window loader or the reference patch
(``read_enable`` held high in a step, say) raises the read and the load
together and passes. Row store reads are followed into the generator and
have no such gap.
