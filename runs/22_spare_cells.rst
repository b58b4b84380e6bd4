Spare cells at the top (release 1.3, runs 52 to 55)
===================================================

Release 1.3 puts spare cell groups into the top's base layout, so that
release 1.4 can add the ERROR_LINE register in the metal layers alone. The
groups, their places, the tie-off and the scan are set out in the
specification, section *Spare cells*. The tile and the RTL do not change:
the tile and ECO tile DEFs of run 55 are byte for byte release 1.2's. This
record covers the layout runs, the trial mapping of the change onto the
spares, and the record runs of the sign-off command. The release run of
release 1.3 is run 56 (run record *Release 1.3*).

The other item of the release, each corner timed with its own views, is in
*Both corners in one timing session* (run 51). The flow needed no change there: the
380.8 ps that the gating trace read at tile 10's clock pin at FF was the
slow corner's arrival, read through a property that takes the latest
arrival over all corners.

Layout runs
-----------

The groups go in after global placement (``flow/pme_top/spares.tcl``) and
the scan stitch deals the spare flops out over the 15 core chains. Four runs
led to the one we recorded. All four start from release 1.2's synthesized
top, with release 1.2's flow otherwise. The flow's figures are its own
final report at SS and FF; sign-off's are from ``--only slack`` or the
record.

===  ===========================================  ======  ========  =======  ============  ==============
run  spare plan                                   groups  hold      cells    setup SS,     setup SS,
                                                          buffers            flow (ps)     sign-off (ps)
===  ===========================================  ======  ========  =======  ============  ==============
42   none (release 1.2)                           0       6,546     71,676   +16.5         +24.4
52   36 unit groups by clustering, pitch groups   52      4,862     72,717   +10.9         not run
53   no group within 20 um of the west edge       50      4,716     71,113   +35.4         not run
54   groups in a fence join the fence's group     50      6,367     72,844   +9.1          +19.6
55   48 unit groups                               62      4,313     70,857   +18.7         +25.0
===  ===========================================  ======  ========  =======  ============  ==============

In run 52 the unit groups that the clustering put among the read data
registers at the west edge sat among the stream and field port logic, and
the port input paths there lost about 25 ps (``m_axis_field_tready`` to
``u_field_io.res_free[3]`` at +10.9 ps, against more than +39 ps in run
42). Run 53 keeps the first 20 um from the west edge free of groups. Its
figures were the best, but the legalizer had moved groups by up to 29 um:
it keeps cells that are not members out of a fence region, so groups whose
point lay in the west region went to its edges, some to within 1 um of the
die's edge. In run 54 a group inside a fence joins the fence's group, and
no spare moved more than 3.2 um. Its worst paths, in the loop, are not near
any spare, and its +19.6 ps at sign-off missed the +20 ps target. Run 55
has 48 unit groups, sized from the trial mapping below, and is the layout
we recorded.

The runs differ more than the spares do, because each placement starts the
tree and the hold repair afresh. The worst path of run 54 carries five
delay cells, 155 ps of hold repair on a path with 9 ps of setup slack, which
is the pattern that the pending row ``top_hold_buffers`` describes.

The spares in run 55
--------------------

``make -f flow/Makefile spares`` on the routed top and ECO top:

::

   pme_top in build/pme_top/6_final.def: 62 spare groups, 1116 spare cells
   type        flop  nand2   nor2    inv   ao22  oai21   xor2    buf  delay    tie
   all          124    248    124    124    124    124     62     62     62     62
   u_stream      68    136     68     68     68     68     34     34     34     34
   u_csr         96    192     96     96     96     96     48     48     48     48
   either        96    192     96     96     96     96     48     48     48     48
   mapping       37     35     13     46      5     32      0     12      0      0
   share: 1116 of 70857 standard cells (1.58%), 135.6 of 10569.3 um2 of cell area (1.28%)
   reach: every spine site within 90.0 um of a spare flop, worst at 151.0 87.6 um
   PASS spares: groups as specified, 96 flops within 30 um of the touched registers, twice the trial mapping, spine within 95 um

The rows ``u_stream`` and ``u_csr`` count the spares within 30 um of each
unit's touched registers, and ``either`` those within 30 um of either. The
worst spine site lies in the 8 um channel in front of the south tiles'
pins, which takes no groups, 57 um across the line SRAMs from the strip.
The ECO top gives the same table, and its spares are still LVT. The bad
case, the routed top without its unit groups, fails with 0 spare flops near
the touched registers.

The 124 spare flops go 8 or 9 to a chain (8, 8, 8, 9, 8, 8, 8, 9, 8, 8, 8,
9, 8, 8, 9 west to east), and the chains are 3,358 or 3,359 flops long. The
scan shift simulation on the routed netlists passes all 16 chains of the
top and the 5 of the tile, and its bad case fails.

Trial mapping
-------------

The metal ECO stage of release 1.4 (``make -f flow/Makefile top-meco``,
``eco/README.rst``) maps the change onto the spares of a leakage ECO top.
It ran three times.

=============================  ==========================  ======  ================================================
base                           change                      cells   result at SS
=============================  ==========================  ======  ================================================
run 52's ECO top               one row, selected by the    167     touched paths +53.4 to -96.2 ps: the select of
                               erring stream                       the row came from the late error terms
run 52's ECO top               both rows kept, selected    180     touched +46.0 to +25.7 ps, read data +136.8 to
                               a cycle later                       +110.4 ps, hold met at SS and FF
run 55's ECO top (first ECO)   both rows kept              174     counts fit; the stage's own timing reads
                                                                   -10.6 ps, see below
=============================  ==========================  ======  ================================================

The first mapping took 26 flops, 35 NAND2, 36 NOR2, 43 inverters, 24 AO22
and 3 OAI21, and missed setup by 96 ps on the eleven row flops, whose select
came from ``error[0]`` after the frozen ``line_error`` path had used all
but about 50 ps. The patch now registers both streams' rows every cycle and
``error_line`` picks one by the registered stream bits (37 flops in all).
The second mapping closed, and its counts sized the unit groups: 46
inverters at two a group need 46 groups within reach, so the base has 48.
It also sized the ECO's reserves: the read data paths lost up to 83 ps
through the join after the read mux, and the register port's write strobe,
whose clear decode the change taps, lost 34 ps.

On run 55's ECO top the mapping took 37 flops, 34 NAND2, 11 NOR2, 48
inverters, 4 AO22, 34 OAI21 and 6 buffers, which the groups hold twice over
within 30 um (the inverters exactly). The stage times base and change from
their DEF, and there it reads the base itself at -50.5 ps on an SRAM read
path and the core reset to the mask registers at +14.2 ps, where the flow's
timing of the same database reads more than 1.6 ns on the core reset paths
and sign-off finds neither. After the change the core reset paths read
-10.6 ps, since the change adds 37 reset terms to that net. Whether the
change closes on this base is therefore not settled: the stage's timing is
listed open for release 1.4, whose own sign-off decides.

Setup reserves
--------------

The leakage ECO keeps path classes with their own reserves at SS
(``flow/eco/setup.tcl``). Three were added for this release, and two
raised after the record of the first ECO:

=========================================  =======  ================================================
class                                      reserve  why
=========================================  =======  ================================================
``error_read``: into ``u_csr.read_data``   90 ps    up to 83 ps through the join
``error_line``: row counters, line error   60 ps    34 ps on the write strobe, and 20 ps for
flag, write strobe and holding registers            sign-off's reading
``ports``: every port but the clocks       40 ps    sign-off read ``scan_in[9]`` to its head stage
                                                    14.5 ps worse than the flow, +11.4 ps after the
                                                    first ECO
``sram``                                   30 ps    was 20; sign-off read the reference line SRAMs'
                                                    write data 4.7 ps worse, +17.0 ps after the
                                                    second ECO
=========================================  =======  ================================================

With the flow's timing, the touched paths keep these at SS in the ECO top
(class worst: ``error_read`` +105.3 ps, ``error_line`` +69.6 ps), and the
frozen top has +150.1 and +94.8 ps there.

Record runs
-----------

Run 55 was built in the integration worktree with ``make -f flow/Makefile
all eco handoff eco-handoff THREADS=8``, from an empty build folder. Its
top and ECO top DEFs have the same bytes as those of the first build of the
same flow files. The tile and ECO tile were signed off whole on that build
(``SIGNOFF PASS`` with 28 and 29 checks), and the tops with ``--record`` and
every check but ``drc``:

::

   SIGNOFF PARTIAL pme_top (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc
   SIGNOFF PARTIAL pme_top-eco (not signed off): 29 passed; not applicable: antenna, rebuilt, faults, record; not run: drc

The top took 28.5 min and 17.4 GB at six jobs. The first record of the top
found no tile report in that folder and failed power, IR drop and levels,
and the records of the first two ECO tops are replaced by the one below.

The ECO top took 27.9 min and 21.0 GB at eight jobs. Figures, with release
1.2 (run 42) beside them:

==================================================  ==================  ==================  ==================  ==================
figure                                              1.2 top             1.3 top             1.2 ECO top         1.3 ECO top
==================================================  ==================  ==================  ==================  ==================
setup, func, SS (ps)                                +24.4               +25.0               +24.4               +24.6
setup, func, FF (ps)                                +278.3              +128.3              +271.6              +128.3
setup, shift, SS (ps)                               +411.9              +389.5              +411.9              +389.7
hold, SS / FF (ps)                                  +26.9 / +8.4        +29.9 / +7.6        +29.1 / +8.4        +29.9 / +7.6
power at TT, workload (mW)                          235.77              235.64              235.08              234.70
SRAMs, Liberty power (mW, ``sram-power``)           13.15               13.15               13.15               13.15
leakage at TT (mW)                                  3.99                3.99                3.98                3.97
IR drop, VDD / VSS (%)                              0.59 / 0.76         0.59 / 0.76         0.59 / 0.75         0.59 / 0.75
port skew, core_clk, SS (ps)                        34.7                24.0                34.7                24.0
insertion of the port registers, SS (ps)            550                 517                 550                 517
cells, routed (hold buffers)                        71,676 (6,546)      70,857 (4,313)      71,676              70,857
RVT / LVT / SLVT (%, ``vt-mix``)                    72.3 / 14.7 / 13.1  70.5 / 16.1 / 13.4  74.4 / 13.3 / 12.3  77.0 / 12.5 / 10.4
flat timing, setup SS / hold FF (ps)                +16.5 / +8.5        +16.7 / +8.5        +10.0 / +8.5        +10.0 / +8.5
==================================================  ==================  ==================  ==================  ==================

All targets of the release are met on these records: setup at SS is above
+20 ps on both tops, power is within 0.2% of release 1.2's (the spares'
clock pins and leakage are within that), the SRAMs' power is unchanged,
and the ECO's RVT share, 77.0%, is above release 1.2's 74.4%. The ECO
swapped 4,634 cells. The spares cost 124 clock pins; the tree that drives
them is part of the 6.41 mW of clock power, which sign-off does not split
by sink. Port skew fell by 10.7 ps, which we read as a different tree
rather than an effect of the spares, none of which stands within 20 um of
the port edge. The FF setup figure, 128 ps, is a short path into the
tiles' inputs, well met.

Not checked, and weaknesses
---------------------------

* No release run. Release 1.3's release run starts first in a session of
  its own, on a fresh clone of the commit that holds these records.
* ``drc`` was left out of the record runs, as before.
* The four-state reset run is a run of the RTL, which has no spares. That a
  spare flop holds 0 after its first clock edge rests on its D being tied
  low.
* The trial mapping on run 55's ECO top is timed only by the metal ECO
  stage's own reading, which disagrees with the flow and sign-off on the
  base (above).
* The inverters near the touched registers are exactly twice what the last
  mapping took.
* Runs 52 to 55 differ by up to 26 ps of setup and 2,000 hold buffers
  between placements that differ only in the spares. The recorded layout is
  one draw of that spread.
* The leakage ECO's reserves for the ports and the SRAMs were raised after
  sign-off read two paths below the target, so they answer those readings
  and not a rule.
