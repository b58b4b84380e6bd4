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
