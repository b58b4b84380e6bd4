Release 1.3 (run 56)
====================

Release 1.3 is release 1.2's design with spare cell groups in the top's
base layout (specification, section *Spare cells*; run record *Spare cells
at the top*). Run 56 is its release run, made first in a session of its
own on commit 8f7994c, whose runs/signoff.csv holds the records of run 55.

The release run
---------------

We cloned commit 8f7994c into an empty folder with the shared folder beside
it, pointed its ``build/`` at an empty cache folder, and ran

::

   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8

as one command on 2026-12-25, from 09:38 to 11:58 UTC. It exited 0 and every
level is ``SIGNOFF PASS``:

::

   SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check passed against run 55's records, and every
recorded figure of the top and the ECO top came out equal to it, not only
within 2%:

::

   pme_top-eco record power_mw pass 234.7, recorded as 234.7 (within 4.69)
   pme_top-eco record setup_slack_ns pass 0.0246, recorded as 0.0246 (within 0.0189)
   pme_top-eco record wire_length_um pass 1.921e+06, recorded as 1.921e+06 (within 3.84e+04)

The own checks passed and their bad cases failed as they must, among them
the spare check on the top and the ECO top and its bad case without the
unit groups. The scan shift simulation passed the 5 tile chains (603 and
604 flops) and the 16 top chains (3,358 or 3,359 flops on the core chains,
62 on chain 15) on the routed netlists, and the SRAM clock check passed the
synthesized and routed top in all nine bench runs.

==========================  ===========  =========
step                        wall time    end (UTC)
==========================  ===========  =========
build, ECO and hand-off     7 min        09:45
sign-off, pme_tile          8 min        09:53
sign-off, pme_top           54 min       10:47
sign-off, pme_tile-eco      7 min        10:54
sign-off, pme_top-eco       57 min       11:51
own checks and scan         7 min        11:58
whole command               2 h 20 min
==========================  ===========  =========

The largest single process held 21.3 GB (``/usr/bin/time``, maximum
resident set). A metal ECO stage and two ``--only slack`` runs of release
1.4's work ran beside it on 4 to 6 threads. The drc deck took most of each
top run (``drc`` passed at 3,412 s on the ECO top), on 341 of the top's
1,705 windows.

The layouts against run 55
--------------------------

The tile, ECO tile and top DEFs of the release build have the same SHA-256
as run 55's build, and the tile and ECO tile the same as release 1.2's.
Run 55's ECO top itself is not on this machine any more: the copy that
survived is its first ECO, made before the ``ports`` and ``sram`` reserves
were raised (run record *Spare cells at the top*, *Setup reserves*), and
it differs from the release build as it should. The release build's ECO
top is the one that main's flow makes, and every figure that run 55
recorded of the ECO top came out equal above, with 4,634 cells swapped to
RVT and 77.0% RVT as in run 55.

Figures
-------

From the four release reports and the own checks on the release build, in
ps unless given otherwise, beside release 1.2's (run 42). The tile and the
ECO tile are unchanged.

=============================  ================  ================  ================  ================
figure                         top, 1.2          top, 1.3          top ECO, 1.2      top ECO, 1.3
=============================  ================  ================  ================  ================
setup, func, SS                +24.4             +25.0             +24.4             +24.6
setup, func, FF                +278.3            +128.3            +271.6            +128.3
setup, shift, SS               +411.9            +389.5            +411.9            +389.7
hold, SS                       +26.9             +29.9             +29.1             +29.9
hold, FF                       +8.4              +7.6              +8.4              +7.6
power at TT, workload          235.77 mW         235.64 mW         235.08 mW         234.70 mW
SRAMs, Liberty power           13.15 mW          13.15 mW          13.15 mW          13.15 mW
leakage at TT                  3.99 mW           3.99 mW           3.98 mW           3.97 mW
IR drop, VDD / VSS             0.59 / 0.76%      0.59 / 0.76%      0.59 / 0.75%      0.59 / 0.75%
port skew, SS                  34.7              24.0              34.7              24.0
placed cells                   71,676            70,857            71,676            70,857
hold buffers                   6,546             4,313             6,546             4,313
RVT / LVT / SLVT, %            72.3 / 14.7 /     70.5 / 16.1 /     74.4 / 13.3 /     77.0 / 12.5 /
                               13.1              13.4              12.3              10.4
flat timing, setup SS / hold   +16.5 / +8.5      +16.7 / +8.5      +10.0 / +8.5      +10.0 / +8.5
FF
=============================  ================  ================  ================  ================

Every target of the release is met. Setup at SS is at least +20 ps on both
levels, hold is met at SS and FF, power and the SRAMs' Liberty power are
within 0.2% of release 1.2's, and the ECO leaves 77.0% RVT and 10.4% SLVT
(targets 74.4% and 28% at most). The spare check counts 62 groups and 1,116
cells (1.58% of the cells, 1.28% of the cell area), 96 spare flops within
30 um of the registers that ERROR_LINE touches and every spine site within
90.0 um of a spare flop (limit 95 um), on the top and the ECO top. The
hold buffer count is ``make -f flow/Makefile hold-buffers`` on the release
build after the run.

Setup at FF fell from +278 to +128 ps. The worst FF path of release 1.3 is
the read of reference line SRAM 13 into
``u_line_buffer.g_reference_data[5].held[26]``, a net of about 340 um with
no buffer, which has +121 ps at SS. We did not trace why it is longer than
in release 1.2.

What was not checked
--------------------

The drc sample covers 341 of the top's 1,705 windows, as in every release.
The own checks ran on the release build; the project's own top
equivalence run and the whole-top mutant proofs are still open
(signoff/pending, ``top_equiv`` and ``mutant_proofs``), as in release 1.2.
