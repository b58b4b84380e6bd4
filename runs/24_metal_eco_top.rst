The metal ECO top (release 1.4, runs 57 and 58)
===============================================

Release 1.4 adds the ERROR_LINE register (interface, *ERROR_LINE*) to the
top as a metal-only change of release 1.3's leakage ECO top. The change is
synthesized on the spare masters, mapped onto the spare cells that release
1.3 placed, and only the touched nets are routed again (``make -f
flow/Makefile top-meco``, level ``pme_top-meco``). This record covers why the
stage's own timing disagreed with the flow and with sign-off, how it was
fixed, the change mapped again on release 1.3's ECO top, and the record run
of the level. Its release run has not been made.

Three readings of one base
--------------------------

On run 55's ECO top (its first ECO, the copy that survived on this machine)
the stage read an SRAM read path at -50.5 ps and the core reset to the mask
registers at +12.9 ps, where the flow's timing of the same database read
+121.5 ps and +36.0 ps, and sign-off found no miss. We took the worst paths
apart in both sessions.

=====================================================  =========  =========  ======================================
path at SS, func                                       stage      flow       what differed
=====================================================  =========  =========  ======================================
SRAM 13's ``rd_out[26]`` into ``held[26]`` (340 um)    -50.5      +121.5     the net's wire: 716 ps against 544 ps
core reset to ``g_mask[5]``'s clock gate enable        +12.9      +36.0      every wire a little slower
core reset into the ``cfg_clk`` reset synchronizer     +1,628.1   +1,628.7   none (a ``set_max_delay`` of 1,800 ps)
=====================================================  =========  =========  ======================================

The ">1.6 ns on the core reset paths" that we had noted for the flow was the
third row, the first path group that a report from the synchronized core
reset prints. It is not the path to the mask registers.

The SRAM net had the same capacitance in both parasitics (85.2 fF) but
13.6 kOhm of resistance in the stage's against 10.5 kOhm in the flow's. The
stage built its database from the DEF, and the technology LEF gives the cut
layers no resistance, so the extraction took its own default for every via.
The routed databases of the flow carry the platform's cut resistances
(17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8),
which sign-off's extraction also sets. With them, the stage's extraction of
the DEF equals the flow's SPEF and its timing equals the flow's.

That left the flow itself against sign-off, 6 ps apart on the worst path
(+18.7 against +24.6 ps). Sign-off extracts and times in OpenROAD. The
router's extraction of the same DEF, with the same rules and cut
resistances, gave 375.4 pF of net capacitance against OpenROAD's 353.1 pF,
and moved the change's worst paths by up to 5 ps. The router's timer read
some complex cells slower than OpenROAD's (an OA332x1 arc 106.6 against 94.7
ps at the same slew and load), so on some paths of the ECO top the flow
read up to 12 ps less setup and 39 ps less hold than sign-off. Last, in
shift OpenROAD's timer passes no clock edge through an ICG whose SE is held
at 1, which left the 24,159 registers behind the clock gates untimed;
sign-off times them.

The fix
-------

- ``flow/meco/extract.tcl`` extracts the final DEF in OpenROAD with the
  platform's cut resistances. Its SPEF equals sign-off's but for the date.
- ``flow/meco/timing.tcl`` times the ECO top and its base in OpenROAD from
  their DEFs. In shift it takes SE as 0 on the clock gates alone and reads
  the constraints again, so that the port budgets count from every
  register's clock arrival.
- Both ECO stages time through ``flow/common/level_timing.tcl``, and the
  metal ECO writes its views with the leakage ECO's ``flow/eco/views.tcl``.
  The base's own database is still timed in the router, as the leakage ECO
  does, for comparison.
- Each timing session writes every endpoint's worst slack, and ``make -f
  flow/Makefile top-meco-compare`` sets it beside sign-off's slack check
  for the base (``pme_top-eco``) and the change (``pme_top-meco``). It
  fails where they differ by more than 3 ps at an endpoint. Its bad case is
  the flow's own reading of the base, which fails at 64.0 ps. Sign-off's
  output rows count the port budgets on sign-off's own terms (52 ps apart
  from the timer's slack at every output), so the output ports are left
  out of the comparison.

Side by side (run 57)
---------------------

Run 57 is the stage on the release build's ECO top (release 1.3, run 56),
beside ``signoff run --only slack`` on ``pme_top-eco`` and on
``pme_top-meco``, each in its own ``--out``. At every endpoint of every mode
and corner, 34,911 to 35,475 of them, the stage and sign-off agree to
0.0 ps, on the base and after the change. The worst endpoint of each path
class at SS in func, in ps:

=====================  =====================================================  =======  =======  ========  =======
class                  endpoint (sign-off's worst in the class)               base,    base,    change,   change,
                                                                              stage    sign-off stage     sign-off
=====================  =====================================================  =======  =======  ========  =======
tile                   ``u_tile_6/ref_data[29]``                              +37.8    +37.8    +37.8     +37.8
sram                   line SRAM 25 ``addr_in[4]``                            +44.9    +44.9    +44.4     +44.4
ports                  ``u_stream_in.tgt_write_data[43]``                     +61.9    +61.9    +64.1     +64.1
error_read             ``u_csr.read_data[23]`` (SI)                           +134.1   +134.1   +135.7    +135.7
error_line             base ``u_stream_in.line_error``; change                +84.0    +84.0    +55.2     +55.2
                       ``g_mask[2]``'s gate enable from the request
                       synchronizer
loop                   ``u_hyp_gen.cand_data[343]``                           +24.6    +24.6    +24.6     +24.6
other                  ``u_window_loader.plan[27]``                           +25.1    +25.0    +25.1     +25.1
core reset to the      ``u_csr.g_mask[1].value[13]``                          +57.2    +57.2    +33.2     +33.2
mask registers
SRAM read              ``held[26]`` from SRAM 13                              +120.8   +120.8   +120.8    +120.8
=====================  =====================================================  =======  =======  ========  =======

The flow's own reading of the base, beside these, was +41.7, +43.5, +62.8,
+105.3, +69.5, +20.3, +19.2, +28.1 and +121.5 ps. All 1,142 endpoints of
paths through the 265 touched nets agree to 0.0 ps after the change (1,105
on the base), the worst of them the core reset into the mask registers
above. At FF in func the worst hold is +7.6 ps on both, on a loop path
(``u_hyp_gen.cand_data[415]`` into the spine registers), and the worst
touched hold is +9.7 ps after the change (``csr_we`` into the holding
register) and +9.6 ps on the base.

The change mapped again
-----------------------

The change mapped on release 1.3's ECO top takes 174 spares, as in the trial
mapping (``eco/trial_mapping.txt``). ``make -f flow/Makefile spares-meco``
finds them in the final DEF by their connections, with each one's distance
from the cells on its nets:

=========  ====  ====================  =====================
type       used  to the mean of its    to its farthest pin,
                 pins, mean / most     mean / most (um)
                 (um)
=========  ====  ====================  =====================
flop       37    4.3 / 16.4            10.2 / 54.1
NAND2      34    4.3 / 42.1            15.0 / 65.0
NOR2       11    3.6 / 14.4            20.0 / 46.6
inverter   48    4.8 / 19.1            9.1 / 35.0
AO22       4     1.5 / 2.0             8.4 / 11.4
OAI21      34    5.9 / 31.6            23.5 / 49.4
buffer     6     18.5 / 37.7           47.9 / 61.8
all        174   5.1 / 42.1            15.3 / 65.0
=========  ====  ====================  =====================

The six buffers drive long touched nets from spares more than 40 um from
the driver. The specification gives no limit on these distances, so they
are reported only. The routed picture below marks the spares taken (red)
and the spare groups (green rings), at the west end where they lie.

.. image:: ../doc/images/pme_top_meco_west.png
   :width: 480

The core reset net
------------------

The change takes the synchronized core reset from the frozen net
``_019258_`` (an OR2x2 after the reset synchronizer) and spreads it to its
37 reset terms through its own gates, so the frozen net gains 5 spare
inputs and its wire to them. Its loads go from 2 to 7, and its worst slew
at SS from 15.6 to 51.7 ps. The worst path through it is the core reset
into the mask registers (``g_mask[1].value[13]``), +57.2 ps before and
+33.2 ps after at sign-off, and the net's shortest hold path is +101.7 ps.
Both close with the spares that are there.

The ERROR_LINE paths against release 1.3's reserves
---------------------------------------------------

Release 1.3's leakage ECO kept 90 ps at SS on the paths into the read data
registers (``error_read``) and 60 ps on the row counters, line error, write
strobe and holding registers (``error_line``). At sign-off after the change
the read data registers have +135.7 ps (+157.4 ps through the joins of
ERROR_LINE's bits). The worst ``error_line`` path is the register port's
write strobe from the request synchronizer into ``g_mask[2]``'s clock gate,
whose decode the change taps, at +55.2 ps, 4.8 ps under the reserve's 60.
The worst path into that gate enable was +85.3 ps on the base (from the
core reset). The reserve kept the touched paths positive with room, as it
was meant to.

The record run (run 58)
-----------------------

Run 58 is the sign-off command whole on ``pme_top-meco`` with ``--record``,
on the same build, after the tile ECO's release report had been copied in
beside its GDS. It took 69 min with 6 jobs beside other work; its memory
was not measured. The drc deck took 4,262 s of it, on 341 of the top's
1,705 windows.

::

   PASS  frozen       4 of 4 items passed, 524 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  drc          3 of 3 items passed, 4262 s
   figures: bench_cycles_per_pixel=5 synth_cells=44859 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10569 wire_length_um=1.9225e+06 power_mw=234.71 period_ns=0.943 setup_slack_ns=0.0246 hold_slack_ns=0.007647 timed_endpoints=71249 exceptions=9 excepted_endpoints=2666 max_delays_ns=6.743
   SIGNOFF PASS pme_top-meco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found no change in the base layers, pins, pin order and
outline of release 1.3's ECO top, and the equivalence check proved all
14,188 registers and 167 outputs equal to the synthesized patched top.

=============================  ================  ================
figure                         top ECO, 1.3      top metal ECO,
                               (run 56)          1.4 (run 58)
=============================  ================  ================
setup, func, SS                +24.6             +24.6
setup, func, FF                +128.3            +128.3
setup, shift, SS               +389.7            +249.0
hold, SS                       +29.9             +30.5
hold, FF                       +7.6              +7.6
power at TT, workload          234.70 mW         234.71 mW
leakage at TT                  3.97 mW           3.97 mW
IR drop, VDD / VSS             0.59 / 0.75%      0.59 / 0.75%
port skew, SS                  24.0              22.7
placed cells                   70,857            70,857
synthesized cells              44,741            44,859
wire length                    1.9210 m          1.9225 m
RVT / LVT / SLVT, %            77.0 / 12.5 /     77.0 / 12.5 /
                               10.4              10.4
=============================  ================  ================

Setup in shift at SS fell to +249.0 ps on the read data registers, whose
joins now carry ERROR_LINE's bits (the touched paths above). The RVT share
is unchanged because the spares are LVT and were counted in release 1.3.

The mutant draw of this run had the testbench without its ERROR_LINE runs.
Two of its mutants in the new logic survived, because no run read
ERROR_LINE:

::

   note: survivor 16 (all): .../rtl/top/line_error_row.sv:20: u_stream_in.u_line_error_row.error_ref stuck at 0
   note: survivor 18 (all): .../rtl/top/error_line.sv:25: the value after 'if (!rst_n) begin' stuck at 0, in the logic of u_csr.u_error_line.ref_error

The level's bench is now the testbench with its ERROR_LINE patch and its
two ERROR_LINE runs (``designs/pme_top_meco.json``). The sign-off command
with ``--only bench,coverage,mutants`` on it passed all 11 runs (69 s of
simulation) and killed both: the mutant check now passes at 29 of 30 and
18 of 20, and its survivors are the three of release 1.3 (``mutant_proofs``
in signoff/pending). Lines and branches stay at 99.7% and 99.6%. Gate-level
simulation was not run again with the new bench; the release run will.

Own checks of the level
-----------------------

On the ECO top of run 58, ``make -f flow/Makefile own-checks-meco`` passes
and ``own-checks-meco-bad`` fails each bad case as it must:

==========================  ==============================================================  =======
check                       figure                                                          verdict
==========================  ==============================================================  =======
scan shift                  16 chains, 15 of 3,358 or 3,359 flops and one of 62, as the      PASS
                            placed top's chain report says; 37 of 37 taken spare flops
                            shift on a chain
four-state reset            ERROR_LINE reads 0 after both resets; 15 of 37 ERROR_LINE       PASS
                            flops known, the 22 row copies unknown until the first frame
every ERROR_LINE flop       ``reset-x-meco-all``: the 22 row copies unknown                 FAIL
known after reset
flat timing with the ECO    setup +10.0 ps at SS, hold +7.6 ps at FF; shift +248.4 /         PASS
tiles                       +7.6 ps
threshold-voltage mix       RVT 77.0%, LVT 12.5%, SLVT 10.4% of 70,857 cells                PASS
spares used                 174, by type as in the stage's report and the trial mapping     PASS
stage against sign-off      every endpoint within 0.0 ps, base and change                   PASS
==========================  ==============================================================  =======

The 22 row copies of ``line_error_row`` take the frozen row counters of
``stream_in`` in every cycle. Those counters have no reset and load at the
frame start, and the copies reach ERROR_LINE only while LINE_ERROR is set,
which core reset clears. The specification's reset rules leave such index
registers without a reset, so ``reset-x-meco`` judges the read and the
other flops, and the every-flop run stays in as ``reset-x-meco-all``, a
listed miss.

What was not checked
--------------------

- A line error before the first frame start would capture an unknown row.
  No run covers that case.
- The mapping's own figures of distance in ``spares.rpt`` measure to the
  point that the stage aimed for, not to the pins; ``spares-meco`` measures
  to the cells' centres. They agree within 0.7 um on the farthest pin.
- The record run's memory was not measured, and its gate-level simulation
  ran with the bench before its ERROR_LINE runs.
- Flat timing and the threshold-voltage mix of the ECO top have no bad case
  of their own. Their scripts and bars are those of the leakage ECO top,
  whose bad cases fail.
