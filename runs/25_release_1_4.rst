Release 1.4 (run 59)
====================

Release 1.4 is release 1.3's leakage ECO top with the ERROR_LINE register
added in the metal layers alone, on the spare cells of its base layout
(level ``pme_top-meco``; run record *The metal ECO top*). Run 59 is its
release run, made first in a session of its own on commit f6392e2, whose
runs/signoff.csv holds the records of run 55 for the four levels of release
1.3 and of run 58 for ``pme_top-meco``.

The release run
---------------

We cloned commit f6392e2 into an empty folder with the shared folder beside
it, pointed its ``build/`` at an empty cache folder, and ran

::

   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8

as one command on 2026-12-25, from 13:54 to 18:04 UTC. It exited 0 and
every level is ``SIGNOFF PASS``:

::

   SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS pme_top-meco: 31 passed; not applicable: antenna, rebuilt, faults

Each level's ``record`` check passed, the four levels of release 1.3
against run 55's records and ``pme_top-meco`` against run 58's (16 of 16
items). Every figure that the sign-off command prints for the five levels
is the same as in runs 56 and 58, to the digits it prints:

::

   figures: bench_cycles_per_pixel=5 synth_cells=44859 die_area_um2=1.6546e+05 core_area_um2=1.6455e+05 cell_area_um2=10569 wire_length_um=1.9225e+06 power_mw=234.71 period_ns=0.943 setup_slack_ns=0.0246 hold_slack_ns=0.007647 timed_endpoints=71249 exceptions=9 excepted_endpoints=2666 max_delays_ns=6.743
   SIGNOFF PASS pme_top-meco: 31 passed; not applicable: antenna, rebuilt, faults

Some lines of the metal ECO top's run:

::

   PASS  frozen       4 of 4 items passed, 576 s
   PASS  gatesim      22 of 22 items passed, 1247 s
   PASS  slack        42 of 42 items passed, 1257 s
   PASS  mutants      2 of 2 items passed, 3209 s
   PASS  drc          3 of 3 items passed, 4044 s
   PASS  record       16 of 16 items passed, 0 s

The frozen check found the base layers, pins, pin order and outline of the
ECO top of the same build unchanged, with no cell added, removed, moved or
resized and 265 nets rerouted. The mutant check passed at 29 of 30 and 18
of 20; the survivors are the three of release 1.3 (signoff/pending,
``mutant_proofs``). Gate-level simulation ran the level's bench, with its
two ERROR_LINE runs, on the routed netlist (22 of 22 items, against 18 on
the ECO top without them).

==========================  ===========  =========
step                        wall time    end (UTC)
==========================  ===========  =========
build, ECOs, metal ECO      26 min       14:20
stage and hand-off
sign-off, pme_tile          8 min        14:28
sign-off, pme_top           62 min       15:30
sign-off, pme_tile-eco      10 min       15:40
sign-off, pme_top-eco       68 min       16:48
sign-off, pme_top-meco      67 min       17:56
own checks, scan and the    9 min        18:04
stage's comparison
whole command               4 h 10 min
==========================  ===========  =========

The largest single process held 22,171,708 kB (21.1 GiB; ``/usr/bin/time``,
maximum resident set). A run of the CI command on another clean clone of
the same commit ran beside the build for its first 17 minutes, at a lower
priority; nothing else ran. The drc deck took most of each top run
(3,704 s on the top, 4,104 s on the ECO top, 4,044 s on the metal ECO top),
on 341 of the top's 1,705 windows.

Own checks and bad cases
------------------------

The own checks of the four levels of release 1.3 passed and their bad cases
failed as they must, as in run 56: the scan shift of the 5 tile chains and
the 16 top chains (3,358 or 3,359 flops on the core chains, 62 on chain
15), the four-state reset runs, the SRAM clock and access checks, the
outline, the spares of the top and the ECO top (62 groups, 1,116 cells, 96
spare flops within 30 um of the touched registers, every spine site within
90.0 um of a spare flop) and the SRAM power (13.15 mW on each top). The
metal ECO top's checks gave:

==========================  ==============================================================  =======
check                       figure                                                          verdict
==========================  ==============================================================  =======
scan shift                  16 chains, 15 of 3,358 or 3,359 flops and one of 62; 37 of 37    PASS
                            taken spare flops shift on a chain
four-state reset            ERROR_LINE reads 0 after both resets; 15 of 37 ERROR_LINE       PASS
                            flops known, the 22 row copies unknown until the first frame
every ERROR_LINE flop       ``reset-x-meco-all``: the 22 row copies unknown                 FAIL
known after reset           (44 faults), a listed miss
flat timing with the ECO    setup +10.0 ps at SS, hold +7.6 ps at FF; shift +248.4 /         PASS
tiles                       +7.6 ps
threshold-voltage mix       RVT 77.0%, LVT 12.5%, SLVT 10.4% of 70,857 cells                PASS
spares used                 174 of 1,116, by type as in the stage's report                  PASS
stage against sign-off      every endpoint within 0.0 ps, base and change, func and shift   PASS
                            at SS and FF (73,263 endpoints in func after the change)
SRAM power                  13.15 mW (sign-off's power table of the level)                  PASS
==========================  ==============================================================  =======

Each bad case of the level failed as it must: the scan run with one taken
spare flop's scan enable tied low (chain 10 and five spare flops fail), the
reset run with the core reset cut from five spare pins (ERROR_LINE reads
unknown bits), the spare check with ``spare_15_inv_1`` cut from its nets,
the comparison against the flow's own reading of the base (64.0 ps apart),
and the ERROR_LINE runs of the level's bench on each of the 12 mutants of
the patched RTL.
``reset-x-meco-all`` is not part of ``make signoff``; we ran it on the
release build after the run, and it fails as recorded.

The touched paths
-----------------

From the stage's timing of the release build, which agrees with the
sign-off command's slack check at every endpoint: the paths through the
touched nets have +33.2 ps of setup at SS and +36.8 ps of hold (+13.6 ps at
FF), and the joins of ERROR_LINE's bits into the read data registers
+157.4 ps at SS in func and +249.0 ps in shift. These equal run 58's
figures, against the reserves that release 1.3's leakage ECO kept (90 ps
into the read data registers, 60 ps on the row counters, line error, write
strobe and holding registers; run record *The metal ECO top*, *The
ERROR_LINE paths against release 1.3's reserves*).

Figures
-------

From the release reports and the own checks of run 59, in ps unless given
otherwise. The two columns of release 1.3 are the same as in run 56.

=============================  ================  ================  ================
figure                         top, 1.3          top ECO, 1.3      top metal ECO,
                                                                   1.4
=============================  ================  ================  ================
setup, func, SS                +25.0             +24.6             +24.6
setup, func, FF                +128.3            +128.3            +128.3
setup, shift, SS               +389.5            +389.7            +249.0
hold, SS                       +29.9             +29.9             +30.5
hold, FF                       +7.6              +7.6              +7.6
power at TT, workload          235.64 mW         234.70 mW         234.71 mW
SRAMs, Liberty power           13.15 mW          13.15 mW          13.15 mW
leakage at TT                  3.99 mW           3.97 mW           3.97 mW
IR drop, VDD / VSS             0.59 / 0.76%      0.59 / 0.75%      0.59 / 0.75%
port skew, SS                  24.0              24.0              22.7
placed cells                   70,857            70,857            70,857
synthesized cells              44,741            44,741            44,859
RVT / LVT / SLVT, %            70.5 / 16.1 /     77.0 / 12.5 /     77.0 / 12.5 /
                               13.4              10.4              10.4
flat timing, setup SS / hold   +16.7 / +8.5      +10.0 / +8.5      +10.0 / +7.6
FF
=============================  ================  ================  ================

Every target of the release is met: ``SIGNOFF PASS`` on all five levels in
one release run, with every own check and bad case passing; setup and hold
met at SS and FF in func and shift with no cell added, removed, moved or
resized; the stage's timing equal to sign-off's on the base and after the
change; RVT 77.0% (at least 32%) and SLVT 10.4% (at most 28%); and the 174
spares used by type with their distances (run record *The metal ECO top*,
*The change mapped again*), which the spare check of this build repeats:
the farthest used spare lies 42.1 um from the mean of its pins and 65.0 um
from its farthest pin.

The layouts
-----------

The builds of runs 56 and 58 are not on this machine any more, so the
DEFs were compared where an earlier figure of them is committed. The tile's
DEF has the SHA-256 that every run since release 1.1 kept
(``90f2a51e...``, run record *Hold buffers after the SRAM clock gates*). For the other
levels the records stand in: every recorded figure of each level, wire
length and cell area among them, came out equal. The SHA-256 of this
build's DEFs, for the next comparison:

==================  ================================================================
level               SHA-256 of 6_final.def
==================  ================================================================
pme_tile            90f2a51e762b9a7793d1180260b267ef4c4a924e07c82f384a084c2a67783cf5
pme_tile-eco        239d00b37f9be15b2df8d1bb8df2b57a43e9d739821d5899e29391fd35854693
pme_top             91824610078a50fffed44621190b35fcd2bdb1ecc4deb457c1f37915ddd61360
pme_top-eco         781af26df0e56cc819907ad901b2d954713b8d768c8fed91dbd709a57cd873f8
pme_top-meco        aa81c294f2d459d2d55df9341dd1aab52eae1535b85b4606b96f0939cb35ffd6
==================  ================================================================

The pictures of the metal ECO top (doc/images, ``pme_top_meco_route.png``
and ``pme_top_meco_west.png``), drawn again from this build with ``make -f
flow/Makefile doc-meco-picture``, have the same pixels as the committed
ones from run 58's build.

What was not checked
--------------------

- The drc sample covers 341 of the top's 1,705 windows, as in every
  release.
- The 22 row copies of ERROR_LINE stay unknown after reset until the first
  frame (``reset-x-meco-all``), and no run covers a line error before the
  first frame start, which would capture an unknown row.
- The project's own top equivalence run and the whole-top mutant proofs are
  still open (signoff/pending, ``top_equiv`` and ``mutant_proofs``).
