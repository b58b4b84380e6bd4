Release 1.1 (run 35)
====================

Release 1.1 is the recovered top of run 34 (runs/15_top_recovery.rst)
signed off in one release run. The layout flow is unchanged since run 34,
and the rebuilt layouts equal run 34's byte for byte (the DEFs of the tile,
the top and the ECO top have the same SHA-256 as run 34's build, and the
tile's as release 1.0's).

The first start failed
----------------------

We cloned commit 126c51f into an empty folder, pointed its ``build/`` at an
empty cache folder, and ran

::

   make signoff "SIGNOFF_FLAGS=--release --record" THREADS=8 SIGNOFF_JOBS=8

The layout build, the ECO and the hand-off views took 9 min 28 s. Then the
sign-off command refused all four runs at once:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its main figures with ``runs/signoff.csv`` (within
2%, or 2% of the period for a slack) and cannot write the file itself. The
file still held release 1.0's top, whose cell area (11,978.6 um2 against
10,192.7 um2 now) lies 15% away, so a release run without ``--record``
would have failed its ``record`` check too. The project's own checks that
followed all passed, and each bad case failed as it must.

The fix was to record first. On the build of that clone we ran the sign-off
command with ``--record`` on each level: whole runs on the tile and the ECO
tile, and on the top and the ECO top every check but ``drc`` (the DRC deck
takes most of an hour on a top, and it records no figure). The two tiles ran side
by side at ``-j 4``. The first try
ran the two tops side by side at ``-j 5``; the machine's used memory reached
41 of 47 GB, and the ECO top was stopped and run again alone at ``-j 8``.

====================  =========================================  ========  ==========
level                 verdict                                    time      peak RSS
====================  =========================================  ========  ==========
pme_tile              SIGNOFF PASS, 27 passed                    14 min    not taken
pme_tile-eco          SIGNOFF PASS, 28 passed                    14 min    not taken
pme_top               SIGNOFF PARTIAL, 28 passed, drc not run    40 min    16.8 GB
pme_top-eco           SIGNOFF PARTIAL, 29 passed, drc not run    36 min    20.7 GB
====================  =========================================  ========  ==========

Commit b88943e holds the recorded file. Against release 1.0 the top's row
moved in cell area (11,978.6 to 10,192.7 um2), wire length (1.829 to
1.771 m), power (312.78 to 310.47 mW), setup slack (+42.0 to +33.5 ps) and
hold slack (+5.7 to +9.0 ps). The ECO tile's power and setup slack moved by
0.001 mW and 0.1 ps from the values recorded before release 1.0.

The release run
---------------

We cloned commit b88943e, which holds the recorded figures, into an empty
folder, pointed its ``build/`` at an empty cache folder, and ran

::

   make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=8

as one command on 2026-12-24, from 18:17 to 20:28 UTC. It exited 0 and
every level is ``SIGNOFF PASS``:

::

   SIGNOFF PASS pme_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pme_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check passed against commit b88943e's file (16 of 16
items on each top). The own checks passed and their bad cases failed as
they must, with the same lines as in release 1.0 (runs/14_release.rst). The
scan shift simulation passed all 5 tile chains and all 16 top chains on the
routed netlists.

==========================  ===========  =========
step                        wall time    end (UTC)
==========================  ===========  =========
build, ECO and hand-off     7 min        18:24
sign-off, pme_tile          6 min        18:30
sign-off, pme_top           54 min       19:24
sign-off, pme_tile-eco      7 min        19:31
sign-off, pme_top-eco       54 min       20:26
own checks and scan         2 min        20:28
whole command               2 h 11 min
==========================  ===========  =========

The largest single process held 21.0 GB (``/usr/bin/time``, maximum
resident set). The machine's used memory, sampled every minute, peaked at
36.8 GB; that includes a layout run and sign-off runs of other work beside
it. The build folder took 19 GB. In each top run the DRC deck took most of
the time (``drc`` passed at 3,228 s on the top and 3,261 s on the ECO top).
The DRC deck checked 341 of the top's 1,705 windows, as in release 1.0; the
layout of run 34 had not been through DRC before this run.

Figures
-------

From the four release reports, in ps unless given otherwise, beside
release 1.0's. The tile and the ECO tile are unchanged.

=============================  ==============  ==============  ==============  ==============
figure                         top, 1.0        top, 1.1        top ECO, 1.0    top ECO, 1.1
=============================  ==============  ==============  ==============  ==============
setup, func, SS                +42.0           +33.5           +22.1           +28.8
setup, shift, SS               +376.0          +439.0          +137.7          +311.0
hold, FF                       +5.7            +9.0            +5.7            +9.0
hold, SS                       +24.1           +26.6           +24.1           +26.6
power at TT, workload          312.78 mW       310.47 mW       311.28 mW       309.45 mW
the same less 93.0 mW          219.78 mW       217.47 mW       218.28 mW       216.45 mW
leakage at TT                  4.06 mW         3.97 mW         3.93 mW         3.95 mW
IR drop, VDD / VSS             0.59 / 0.76%    0.49 / 0.76%    0.59 / 0.75%    0.49 / 0.75%
port skew, SS                  25.2            34.7            25.2            34.7
placed cells                   77,455          66,635          77,455          66,635
cell area                      11,978.6 um2    10,192.7 um2    11,978.6 um2    10,192.7 um2
wire length                    1.829 m         1.771 m         1.829 m         1.771 m
=============================  ==============  ==============  ==============  ==============

The ``93.0 mW`` row takes off the stated SRAM power that the sign-off
command adds to each SRAM beside its Liberty power (runs/15_top_recovery.rst).
On the release build, ``make -f flow/Makefile buffer-counts power-groups``
counted 3,568 hold buffers and 15,844 timing and slew buffers, and put the
top's own standard cells at 30.51 mW (clock network 6.28, registers 10.92,
logic 13.32) and the SRAMs' Liberty power at 89.62 mW, the same as run 34.

What was not done
-----------------

The DRC deck's windows that neither this run nor an earlier draw covered
were not checked, and no second draw (``--seed``) was made on release
1.1's layouts. The top's mutant survivors and the project's own top
equivalence run are as in release 1.0 (signoff/pending).
