scan_en timed in shift (runs 60 and 61)
=======================================

Up to release 1.4 both levels' constraints held ``scan_en`` at 1 by case
analysis in shift, as they held it at 0 in func. A port under case analysis
starts no path, so the 4.0 ns budget that the integration notes gave
``scan_en`` in shift bound nothing, and no mode timed its buffer tree to the
scan flops' enables, the scan muxes, the clock gates' test enables and the
tiles' ``scan_en`` pins. We now leave ``scan_en`` free in shift at both
levels and keep only ``test_mode`` under case analysis there.

The constraints
---------------

The tile needed nothing more than the case analysis taken off in shift. Its
one clock times ``scan_en`` against the tile's 5.0 ns shift budget, and its
worst shift path at SS became a clock gate's test enable (+4,584.7 ps,
against +4,748.5 ps before).

At the top the first try timed ``scan_en`` against ``core_clk`` alone. The
router's timing of the routed ECO top then failed in shift:

::

   FAIL frozen shift SS: setup -4654.7 ps (tns -277797.1), hold 29.4 ps, slew 0, capacitance 0

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_csr.hold_wdata[15]$_DFFE_PP_
   Path Group: path delay
   ...
   1800.00 1800.00   max_delay

``scan_en`` also reaches the 62 ``cfg_clk`` flops of chain 15, and a path
from a ``core_clk`` budget into them is a crossing, which took the register
port's 1800 ps bound on top of the 4.0 ns input delay. So ``scan_en`` now
has its shift budget against both clocks (``set_input_delay -add_delay``),
and each of its loads is timed against its own clock. The paths from one
clock's budget into the other clock's flops remain crossings. Two ways of
removing them failed:

- A false path through the ``scan_en`` net crashed OpenROAD's timer in
  every shift session of the sign-off command (signal 11 in
  ``ExceptionThru::matches``).
- A false path through the port ran, but the sign-off command found that it
  matched no path in any mode, and its crossing check then saw 30 paths
  from ``core_clk`` into ``cfg_clk`` and 14,329 the other way without a
  bound.

What passed is the register port's own rule, taken at the mode's period:
every path between the clocks gets two ``core_clk`` periods less 86 ps, so
1800 ps in func as before and 19,914 ps in shift. The crossing paths of
``scan_en`` then hold a bound that they meet, while the same pins are
timed against their own clock with setup and hold. Func is unchanged, and
func still holds the register port's real crossings to 1800 ps. A partial
run of the sign-off command on the top (``--only timing``, on the same
layout) passed all eight timing checks with this form while run 60 built
its levels and signed off the tile.

Runs 60 and 61
--------------

The constraints rebuild every level from synthesis, and every DEF came out
with the SHA-256 of release 1.4's (run record *Release 1.4*), so no layout
changed and no ECO was needed. The flow's hold step in shift at routing,
which now sees the ``scan_en`` paths too, added no cell.

Run 60 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8``
on a clean clone of commit d6258a8, with the shared folder beside it and a
copy of this session's build, from 01:46 UTC. ``pme_tile`` passed, but the
crossing check of ``pme_top`` failed in shift:

::

   FAIL  crossings    8 of 9 items passed, 187 s
           fail unlisted/shift: 1919 crossings with no [[crossing]] entry: u_csr.done (core_clk) to u_csr.u_done_sync.stage1 (cfg_clk), u_csr.hold_addr[7] (cfg_clk) to u_csr.width_reg[9] (core_clk), ...

The crossing check takes ``scan_en`` as 0, and with the case analysis gone
from shift it searched the register port's capture paths in shift too.
They are the same handshake as in func, whose [[crossing]] entries named
func alone. We stopped run 60 at 02:35 and listed the synchronizer and the
two qualified crossings in both modes (commit d9cc745). The reset
crossings stay in func, since ``test_mode`` holds both reset synchronizers
released in shift. ``--only crossings`` then passed on the top.

Run 61 is the sign-off of commit d9cc745 in the same clone and build.
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_LEVELS="pme_top pme_top_eco
pme_top_meco" THREADS=8 SIGNOFF_JOBS=8`` started at 02:37 UTC and rebuilt
no layout, with ``signoff run --record -j 4`` of ``pme_tile`` and then
``pme_tile-eco`` beside it (02:37 to 03:03), which ended before the top
levels' runs read their reports. ``pme_top`` passed at 03:49. To fit the
session we then stopped make's loop, so that the run of ``pme_top-eco``
went on alone, and ran ``pme_top-meco`` beside it with ``-j 6`` and a
raised OOM score. The first such run, from 03:58, met the ECO top's run in
its LVS and simulation steps with 48 GB in use, and the kernel ended the
metal ECO top's run at 04:07. The second started at 04:24, once the ECO
top's run had reached its timing checks, and ended at 05:50 UTC. The own
checks of ``make signoff`` ran by the same make targets beside it, from
05:10 to 05:20 UTC, and the stage's timing comparison, which reads the
metal ECO top's reports, after it. The largest process held 18,130,036 kB (17.3 GiB)
while make's loop ran, and 21,710,788 kB (20.7 GiB) in the metal ECO top's second run. With
``--record`` a run writes its level's figures into runs/signoff.csv and
does not run the ``record`` check, so each level passed one check fewer
than in a release run:

::

   SIGNOFF PASS pme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_tile-eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pme_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pme_top-meco: 30 passed; not applicable: antenna, rebuilt, faults, record

Against run 59's records only the timing constraints' figures moved:

::

   pme_tile, pme_tile-eco   timed_endpoints     12206 -> 15268
   pme_top, pme_top-eco     timed_endpoints     71175 -> 85528
                            exceptions              9 -> 10
                            excepted_endpoints   2614 -> 31396
                            max_delays_ns       6.743 -> 26.657
   pme_top-meco             timed_endpoints     71249 -> 85602
                            exceptions              9 -> 10
                            excepted_endpoints   2666 -> 31448
                            max_delays_ns       6.743 -> 26.657

The endpoints that shift now times are ``scan_en``'s loads and the capture
paths that its case analysis used to switch off. The excepted endpoints are
those that the crossing bound covers through ``scan_en`` in shift, and the
figure of the longest bounds adds the 19.914 ns of the crossing bound in
shift. Every other recorded figure, slacks, power, wire length and cell
area among them, is as in run 59. Port skew in func at SS is 24.0 ps at the
top and the ECO top and 22.7 ps at the metal ECO top, as before. In shift
``scan_en`` makes 14,134 flops port registers, whose skew at SS is 41.9 ps
against the shift limit of 500 ps, so the sign-off command's port skew
figure, the larger of the two modes, reads 41.9 ps.

Shift timing at SS before and after, from the sign-off command's reports
(run 59 for before):

==============  ============  ============  ==================================================
level           run 59        run 61        worst shift path at SS in run 61
==============  ============  ============  ==================================================
pme_tile        +4,748.5      +4,584.7      ``scan_en`` into a lane's read clock gate
pme_tile-eco    +4,748.5      +4,584.7      the same
pme_top         +389.5        +910.6        ``core_rst_n`` against its 943 ps bound
pme_top-eco     +389.7        +910.6        the same
pme_top-meco    +249.0        +910.6        the same
==============  ============  ============  ==================================================

At the top the read data registers set the shift figure before, against the
1800 ps crossing bound. With the bound at the shift period, the worst path
is now ``core_rst_n``'s 943 ps bound.

The flat timing of each top with its twelve tiles prints the settling of
``scan_en`` in shift (``flat-timing``, ``flat-timing-eco`` and
``flat-timing-meco``):

::

   pme_top       scan_en shift SS: 51123 endpoints, longest delay from the port 3427.7 ps (u_line_buffer.g_reference_data[8].held[24]$_DFF_P_/SE), worst setup slack 2359.4 ps
   pme_top       scan_en shift FF: 51123 endpoints, shortest delay from the port 374.6 ps (spare_6_flop_0/SE), worst hold slack 357.6 ps
   pme_top-eco   scan_en shift SS: 51123 endpoints, longest delay from the port 3427.7 ps (u_line_buffer.g_reference_data[8].held[24]$_DFF_P_/SE), worst setup slack 2359.4 ps
   pme_top-eco   scan_en shift FF: 51123 endpoints, shortest delay from the port 374.6 ps (spare_6_flop_0/SE), worst hold slack 357.6 ps
   pme_top-meco  scan_en shift SS: 51123 endpoints, longest delay from the port 3306.3 ps (u_line_buffer.g_reference_data[8].held[24]$_DFF_P_/SE), worst setup slack 2484.3 ps
   pme_top-meco  scan_en shift FF: 51123 endpoints, shortest delay from the port 363.8 ps (spare_6_flop_0/SE), worst hold slack 342.3 ps

The metal ECO top reads a little faster than the ECO top because its SPEF
comes from OpenROAD's extraction, as sign-off's does, and the ECO top's from
the router's. With the tiles flat, setup at SS and hold at FF are +16.7 and
+8.5 ps on the top, +10.0 and +8.5 ps on the ECO top and +10.0 and +7.6 ps
on the metal ECO top, in func, as in run 59. In shift they are +910.3 ps
or more at SS and +7.6 ps or more at FF.

Own checks and bad cases
------------------------

The own checks and bad cases of ``make signoff`` passed and failed as
they must, with make's status 0 and the figures of run 59: the scan shift
of the 5 tile chains and the 16 top chains (3,358 or 3,359 flops on the
core chains, 62 on chain 15, and the 37 taken spare flops on the metal ECO
top), the four-state reset runs, the SRAM clock and access checks, the
outline, the threshold-voltage mixes, the spares and the SRAM power. Their
bad cases failed as in run 59. The stage's timing of the metal ECO top, without the clock
gates held open, agrees with the sign-off command's slack check at every
endpoint, on the base and after the change (99,887 endpoints in shift after
the change, against 73,263 in func, 0.0 ps apart), and its bad case, the
router's own reading of the base, failed at 64.0 ps.

The flat timing's new line was seen to fail once on a bad input: the same
session on the metal ECO top, with the constraints of commit 9482803 that
held ``scan_en`` constant in shift, printed
``FAIL scan_en shift SS: no timed path from scan_en`` and failed.

The metal ECO stage's own timing (``top-meco-timing``) no longer takes the
clock gates' SE as 0 in shift. That served only while SE was held at 1, and
with ``scan_en`` free it would have hidden the gates' test enable checks
that sign-off times, so the stage's endpoints would no longer have matched
sign-off's (``top-meco-compare``).

What was not checked
--------------------

No release run was made, so the ``record`` check was not run on the new
figures. The flat timing of the placed levels (``flat-timing-place``) was
not run again.
