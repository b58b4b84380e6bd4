Release 1.0 (run 26)
====================

Release 1.0 is commit 028c6e3. We cloned it into an empty folder, pointed
its ``build/`` at an empty cache folder, and ran

::

   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8

as one command on 2026-12-24. It built both levels from RTL to GDS, the
leakage ECO of each and the hand-off folders, ran the sign-off command in
release mode on the tile, the top, the ECO tile and the ECO top in that
order, then the project's own checks with their bad cases and the scan
shift simulation. It exited 0. Every level is ``SIGNOFF PASS``:

::

   SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

The layouts are the same as those of run 24 and its ECO, cell for cell:
the same 24,821 tile cells and 77,455 top cells, the same 10,447 swaps at
the top, and the same slacks to the tenth of a picosecond. The flow runs
with pinned thread counts, so it repeats exactly.

Duration and memory
-------------------

==========================  ===========  =========
step                        wall time    end (UTC)
==========================  ===========  =========
build, ECO and hand-off     17 min       03:26
sign-off, pme_tile          7 min        03:33
sign-off, pme_top           56 min       04:30
sign-off, pme_tile-eco      7 min        04:37
sign-off, pme_top-eco       57 min       05:34
own checks and scan         2 min        05:36
whole command               2 h 25 min
==========================  ===========  =========

The largest single process held 21.7 GB (``/usr/bin/time``, maximum
resident set). The machine's used memory, sampled every minute, peaked at
26.1 GB during the top's run, which includes two module-scope proofs that
ran beside it. The build folder took 20 GB of disk. In each top run the DRC
deck took most of the time (``drc`` passed at 3,383 s of the top's 3,384).

What failed on the way
----------------------

The first start of the command printed ``make: 'signoff' is up to date``
and ran nothing, because ``signoff`` was not a phony target and the folder
``signoff/`` of the same name satisfied it. Commit 028c6e3 lists it under
``.PHONY``, and the release was started again from a fresh clone of that
commit. Nothing else failed. The lines that read ``FAIL`` in the command's
output all come from the own checks' bad cases, each of which must fail and
did:

::

   FAIL slvt: 35.7% of cells, limit 28%
   FAIL rvt: 18.6% of cells, floor 32%
   FAIL utilization: 58.2% ... FAIL channels: ... 12.054 um between u_tile_2 and u_tile_3
   RESET_X FAIL: 265 unknown samples over 1 outputs (top), 8 (tile)
   FAIL clocks: 3019 of 50350 registers without a clock (u_tile_3 clock pin open)
   FAIL setup func SS: worst slack -370.0 ps (ECO top with every tile cell RVT)
   chain 2 length 604 measured 603 inverted 0: FAIL (broken tile), SCAN FAIL

Figures
-------

From the four release reports, in ps unless given otherwise. Shares of
threshold voltage are from the own check ``vt-mix`` on the routed DEF.

=======================  =============  =============  ==============  ============
figure                   tile           tile, ECO      top             top, ECO
=======================  =============  =============  ==============  ============
setup, func, SS          +23.0          +15.8          +42.0           +22.1
hold, func, FF           +8.1           +8.1           +5.7            +5.7
setup, shift, SS         +4,748.5       +4,748.5       +376.0          +137.7
RVT / LVT / SLVT (%)     59.6/31.8/8.6  74.6/19.0/6.4  78.0/11.5/10.5  91.5/4.9/3.6
leakage at TT (uW)       28.5           23.3           4,055           3,928
IR drop VDD / VSS (%)    0.18 / 0.18    0.18 / 0.18    0.59 / 0.76     0.59 / 0.75
port skew, core_clk, SS  7.3            7.3            25.2            25.2
=======================  =============  =============  ==============  ============

Flat timing of the top with its twelve routed tiles (own check): frozen
setup +14.6 ps at SS and hold +6.4 ps at FF, ECO setup +8.7 ps and hold
+6.4 ps, all eight sessions pass. Scan shift passes on all 5 tile chains
and all 16 top chains. The picture ``doc/images/pme_top_route.png`` is the
routed top of this build.

The DRC deck checks a sample of windows: 341 of the top's 1,705 and 36 of
the tile's 81 in each run. After the release we ran a second draw on the
release layouts, ``signoff run ... --only drc --seed 2`` on the ECO top and
the ECO tile. Both passed:

::

   PASS  drc          3 of 3 items passed, 2503 s   (pme_top-eco, seed 2)
   PASS  drc          3 of 3 items passed, 372 s    (pme_tile-eco, seed 2)

How far the two draws overlap was not measured.

Not run here: the project's own equivalence run of the synthesized top
(``top-equiv``, inconclusive at 1,800 s, a pending row of its own) and the
module-scope mutant proofs, which are not part of ``make signoff``.
