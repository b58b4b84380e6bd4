Both corners in one timing session (release 1.2's top)
======================================================

The flow's stages time the top with the slow (SS) and fast (FF) corners
defined in one session. The gating hold trace read tile 10's clock pin at FF
as 380.8 ps in such a session against 264.8 ps with the fast corner alone
(run 34, on global routes), and took it to mean that the hold repair and the
FF reports see the paths at the tiles with slow clock delays. We checked
this on release 1.2's top (run 42) with scratch timing sessions.

A session of both corners gives each corner's own figures. At the twelve
tile clock pins they equal those of a session of that corner alone to
0.01 ps, on the routed database's global routes and on the final SPEF, and
so do the arrivals at all 14,134 register and macro clock pins on the final
SPEF. The ends agree too, except for two small effects on port paths and
on a few XOR cells (below). The 380.8 ps was the slow corner's arrival,
read through a property that returns the latest arrival over all corners.
No flow file was changed. The unchanged flow, run again from the clock stage
with four threads (run 51), rebuilt run 42's top byte for byte.

Cause
-----

The trace's scratch session read the pin's ``arrival_max_rise`` property.
With several corners loaded, that property is the latest arrival over all
of them, so it gives the slow corner's. ``arrival_min_rise`` is likewise
the earliest, the fast corner's. The trace's own log shows both together
with both corners loaded ("early 222.575180 late 380.785828"). Each corner's
own arrival comes from ``report_arrival -scene`` or from the clock path of
``report_checks -corner``. On release 1.2's routed database, timed on its
global routes, tile 10's pin reads (ps):

============  ====================  ====================  ================  ================
session       ``arrival_max_rise``  ``arrival_min_rise``  SS, early / late  FF, early / late
============  ====================  ====================  ================  ================
SS and FF     499.70                289.69                441.86 / 499.70   289.69 / 326.89
FF alone      326.89                289.69                not loaded        289.69 / 326.89
============  ====================  ====================  ================  ================

The trace also counted 250 endpoints under the hold margin in the routing
stage against 322 with the fast corner alone. Those two counts come from
different routes. Global routing weighs each net by its slack
(``-critical_nets_percentage``, 10 by default), and the slack depends on
the corners that are loaded, so each scratch session routed the clock
stage's database its own way. We routed release 1.2's clock stage database
once in each kind of session, saved both routes and timed each route in
both kinds:

=========================  ====================  ====================
figure (FF)                route of SS and FF    route of FF alone
=========================  ====================  ====================
gcell edges over capacity  382                   330
tile 10, late arrival      309.87 ps             315.97 ps
worst hold                 -6.57 ps              -27.36 ps
ends under 5 ps            181                   380
=========================  ====================  ====================

Each route gives the same figures at FF whichever kind of session times it.
The route made with both corners is the flow's own, since run 42's routing
log reports the same 382 edges. On that route the hold repair found the same
181 endpoints with both corners and with FF alone. It inserted 4,553
buffers with both corners and 4,300 with FF alone. The first also keeps
the slow corner's checks, and we did not trace whether that is the whole
difference.

Each corner alone and both together
-----------------------------------

Clock arrival at the tile pins on release 1.2's final database with its
SPEF, as the final report reads it, and at FF on the routed database's
global routes (ps). Each figure is the same in a session of both corners
and in a session of its corner alone.

======  ===============  ===============  ===============  ========================
tile    SS, final        FF, final        FF, global       largest difference,
        early / late     early / late     early / late     both against alone
======  ===============  ===============  ===============  ========================
0       339.15 / 385.68  203.14 / 229.98  256.87 / 290.32  0.00
1       296.42 / 338.06  180.07 / 204.17  241.35 / 272.77  0.00
2       292.28 / 333.39  176.11 / 199.72  222.79 / 252.00  0.00
3       289.64 / 330.00  175.54 / 199.18  231.87 / 262.66  0.00
4       303.19 / 345.86  192.37 / 218.63  274.97 / 311.41  0.00
5       298.85 / 340.54  186.21 / 211.40  249.75 / 282.85  0.00
6       334.73 / 380.61  199.04 / 225.29  249.43 / 281.99  0.00
7       318.85 / 363.07  193.80 / 219.48  245.47 / 277.57  0.00
8       298.03 / 338.98  183.80 / 208.11  235.54 / 266.27  0.00
9       330.84 / 375.23  201.90 / 228.09  270.46 / 305.16  0.00
10      339.73 / 385.25  208.46 / 235.51  289.69 / 326.88  0.00
11      292.94 / 333.55  184.29 / 209.11  249.44 / 282.44  0.00
======  ===============  ===============  ===============  ========================

Worst end of each check (ps):

=====================  ========================================  =============  =============
check, database        end                                       SS and FF      corner alone
=====================  ========================================  =============  =============
setup SS, final        ``u_ref_patch.formed_index[4][3]``        +16.52         +16.52
hold SS, final         ``u_stream_in.ready[1]`` (input port)     +27.40         +28.99
setup FF, final        ``u_field_io.res_free[3]`` (input port)   +279.98        +279.76
hold FF, final         ``u_csr.hold_we``                         +8.67          +8.67
setup SS, global       ``u_ref_patch.window[0][3][5]``           -19.26         -19.26
hold SS, global        ``u_line_buffer.g_reference_data[1]``     +15.77         +15.77
setup FF, global       ``u_field_io.res_free[3]``                +233.04        +233.04
hold FF, global        ``u_spine_regs.spine_cand_data[306]``     +1.65          +1.65
=====================  ========================================  =============  =============

The final figures match the flow's own report of run 42::

   setup worst slack 16.5 ps at SS
   hold worst slack 27.4 ps at SS, 8.7 ps at FF

Every end was compared at both corners for setup and hold, 141,926 checks
on each database. All but 2,033 on the final SPEF and 946 on the global
routes agree to 0.01 ps, and each of those differs for one of the two
reasons below.

Candidates
----------

=============================================  ==========================================================
candidate                                      finding
=============================================  ==========================================================
Liberty of the same name at both corners       The SRAMs' one typical file is read for each corner, and
                                               the second read warns of a library of that name read
                                               before. Their checks and arcs agree between sessions.
SPEF read once for all corners                 One read and a read for each corner (``read_spef
                                               -corner``) gave the same 141,926 checks to the last
                                               digit printed.
``set_wire_rc`` and the platform's layer RC    The clock stage's placement estimate gives the same
                                               tile pins and worst ends in both kinds of session.
the tile's views                               Written one corner a session. The fast view's clock to
                                               ``scan_out[0]`` is 173 ps against 316 ps in the slow one.
generated clocks                               None. The top has ``core_clk`` and ``cfg_clk``, and the
                                               tile's views define no clock.
clock gates                                    The 14,134 clock pins, behind the tree's 198 gates or
                                               not, arrive alike in both kinds of session.
order of the reads                             The flow reads SS first. Read FF first, the slow corner
                                               times one XOR arc with fast tables (below).
the arrival properties                         The latest and earliest over all corners, the cause.
the global routes                              Made by slack, so they differ with the corners loaded.
=============================================  ==========================================================

Two effects remain:

* **Port budgets.** The constraints count the port delays from one
  register's clock arrival, which the sign-off's SDC helper picks near the
  registers' mean. With both corners loaded it picks one register for both,
  and alone the one nearest that corner's mean. Port paths moved by up to
  0.2 ps at FF and 6.1 ps at SS on the final SPEF (the register port's
  outputs on ``cfg_clk``), 1.4 ps on the routed database's global routes,
  and 12.1 ps at SS on the route made with FF alone. The tightest port
  path that moved has 18.2 ps of hold at FF and 24.1 ps of setup at SS.
* **RVT XOR2 and XNOR2 cells at FF.** The fast library has an unconditional
  arc from A to Y that the slow library lacks. With both corners loaded the
  fast corner times these cells with the conditional arcs alone. Hold at FF
  then reads up to 5.7 ps better than with FF alone, on 17 ends that keep
  51 ps or more (``u_ref_patch.formed_index[1][0]``, +60.92 against
  +55.17 ps on global routes), and setup at FF up to 10 ps better on ends
  with over 420 ps. Reading FF first would be worse, because the slow
  corner would then time that arc with the fast tables.

Neither bears on the tiles' clock pins, and neither was changed. Note also
that the clock and routing stages read the constraints before the wire
estimates, so the port reference is picked from arrivals without wires.

Fix and flow run
----------------

We made no change to the flow, because the stages already time each corner
with its own views. Run 42 was built with eight threads. To see that its
hold repair figures stand for the flow as it is, we ran the clock, routing
and final stages again (run 51) with ``make -f flow/Makefile top-cts
top-route top-final`` and four threads, from an export of commit c723c36,
whose flow files are those of this record's commit. The build was a copy of
release 1.2's, with the content stamps of those three stages removed so
that make ran them again. Every database, DEF, netlist, SPEF and report of
the three stages came out byte for byte as run 42's, in about four minutes.
The figures, as the flow logs and reports give them:

====================================  ==============================  ==============================
figure                                release 1.2 (run 42)            unchanged flow (run 51)
====================================  ==============================  ==============================
clock stage, hold ends under margin   1,057                           1,057
clock stage, hold buffers             1,826                           1,826
global routes, hold ends under        174                             174
margin (after setup repair)
global routes, hold buffers           4,531                           4,531
after detailed routing, hold buffers  186                             186
setup at SS, flow final report        +16.5 ps                        +16.5 ps
hold at FF, flow final report         +8.7 ps                         +8.7 ps
hold buffers (``hold-buffers``)       6,546                           6,546
cells, flow final report              71,676                          71,676
====================================  ==============================  ==============================

Run 51's final report reads, as run 42's::

   cells 71676, registers 14092, clock gates 198, ties 283, macros 42
   setup worst slack 16.5 ps at SS
   hold worst slack 27.4 ps at SS, 8.7 ps at FF
   all flops: 14092, late arrival at SS 76.3 to 650.7 ps (mean 584.0, skew 574.4), early at FF 35.8 to 339.0 ps (skew 303.2)

The clock report takes the late arrivals through the same property, which
gives the slow corner's as its label says, and the early ones as the fast
corner's.

The tools notes said that the tiles' clock pins at FF came out with slow
delays with both corners loaded. They now give the cause above.

How the figures were read
-------------------------

Release 1.2's build (run 42) was read in place. Scratch timing scripts in
the layout tool, not kept, load the views as the top's setup does, with the
corners of each session, then the database, the SPEF or the estimates, and
the constraints with the tree built. They print each clock pin's arrival by
corner and the worst path to every end. The fresh routes were made on
the clock stage's database as the routing stage makes its first one, and
saved. Run 51 was compared with run 42 file by file (SHA-256).

What was not checked
--------------------

* Run 34's database, on which the trace read 380.8 ps, was not opened
  again. The cause rests on the trace's scratch log and on the same reading
  on release 1.2.
* The tile's own stages, the leakage ECO and the hand-off views were not
  compared.
* Why the hold repair with both corners inserted 253 more buffers on the
  same route was not traced.
* Run 51 was not signed off, and the sign-off command was not run on any
  build. Its figures are those of run 42, whose release run passed.
* Run 51 covers the top from the clock stage on. The stages before it were
  taken from release 1.2's build as they stood.
