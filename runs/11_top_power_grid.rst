The top's power grid sized from the current
===========================================

Run 16 failed two sign-off checks on the top's power grid:

.. code-block:: text

   ir   drop/VSS           1.7414 % (at most 1.5), 12.2 mV at u_tile_11 (497.1, 43.74)
   ir   drop/VDD           1.476 % (at most 1.5), 10.3 mV at u_tile_8 (223.836, 43.74)
   drc  rule/M6.W.2        783 of 'Max. vertical width of M6 : 640nm' at (108.84, 148.54) ...
   drc  rule/V7.M7.EN.1    107 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Both came from the M8 and M9 mesh of ``flow/pme_top/pdn.tcl``, 1.6 um straps
at the stock 16 um pitch. This run rebuilds the grid from the floorplan on,
with run 16's synthesis, tile and floorplan, in ``build/pme_top`` of the
power_grid worktree (``/var/cache/atria-pme/power_grid/pme_top``). The grid
is that of commit 5aa7b1f. The commit after it changes a comment only.

Diagnosis
---------

Sign-off's voltage file shows where the drop sat. The north tiles read 2.3
mV on VSS and the south tiles 12.1 to 12.2 mV, with the same via stacks over
both rows. Its current file explains it. The analysis puts a tile's current
at the middle of each of the tile's 15 M5 straps a rail, 0.77 mA a strap.
Under u_tile_11 that point (y = 43.74 um) lay 6.7 um and 8.1 um from the
nearest M8 straps of the 16 um mesh, 14 ohm of 0.12 um M5 in parallel, which
is 11 mV before the rest of the path. In the north row an M8 strap happened
to cross the middle, 0.04 um away. The line SRAMs came next, at 5 to 10.8 mV.

The DRC markers are the stacks themselves. A stack from M5 up to a 1.6 um
M8 strap has an M6 pad 1,536 nm tall (rule M6.W.2 allows 640), and 21 V7
cuts over 20 V6 cuts, so the end V7 cuts have no M7 beyond them.

Fix
---

The derivation is in the specification, Power grid. In short:

=============================  ====================  =====================
item                           run 16                this run
=============================  ====================  =====================
M8 straps                      1.6 um, 16 um pitch   0.6 um, 9.056 um pitch
M8 position                    stock offset 4 um     a pair on each tile
                                                     row's centre line
M9 straps                      1.6 um, 16 um pitch   1.6 um, 8 um pitch
M5 over the SRAMs              5.4 um pitch          2.7 um pitch
M5 over the logic, rails       unchanged             unchanged
stack, M5 to M8                20 and 21 cuts,       8 cuts on V5, V6, V7,
                               M6 pad 1,536 nm       M6 pad 600 nm
=============================  ====================  =====================

The pitch is the distance between the tile rows' centre lines (217.35 um)
over 24 steps. pdngen measures the offset to a strap's centre, so the pair's
gap lies 0.3 um below each centre line, which costs the VSS side about 0.9
mV at the tiles. It was found after the run, and is left as it was run.

Before the flow ran, every candidate was judged on run 16's routed database
with the grid taken off and rebuilt by ``pdngen``, and then with
``analyze_power_grid`` fed with run 16's instance power and sign-off's sheet
resistances, over the M9 pins. That harness read run 16's own layout at 1.74%
on VSS, as sign-off did. A short script of our own, kept in the build folder
and not in the repository, measured every stack's M6 pad and whether each
V7 cut has 11 nm of M7 above and below it. On run 16 it failed 3,605 pads
and 3,515 stacks. The candidates:

===================================================  ========  ========  ===========
grid                                                 VDD       VSS       stack faults
===================================================  ========  ========  ===========
run 16 (sign-off's drop)                             1.48%     1.74%     3,605 / 3,515
0.6 um M8 on the centre lines, 22 steps (9.88 um)    1.03%     1.46%     0 / 90
the same, 24 steps (9.056 um)                        0.87%     1.37%     0 / 0
24 steps, M9 at 8 um                                 0.81%     1.07%     0 / 0
24 steps, SRAM M5 at 2.7 um                          0.87%     0.87%     0 / 0
24 steps, M9 at 8 um and SRAM M5 at 2.7 um (chosen)  0.81%     0.79%     0 / 0
the chosen, but 1.0 um M8 with 7-cut stacks          0.81%     0.87%     0 / 0
===================================================  ========  ========  ===========

At 19 steps the stack check found 14 faults. All of them are stacks that
land part way on the end of a tile or SRAM strap.

Results
-------

The flow ran from the floorplan to the GDS at four threads in 26 minutes.
``pdngen`` dropped 24 three-cut stacks on the top edge of a row store
(PDN-0195), as it did in the estimate. The routed database passed the stack
check with 7,567 stacks and no fault. The sign-off command then ran ``ir``
and ``drc`` alone, one after the other, into ``build/signoff/pg_ir`` and
``build/signoff/pg_drc``.

.. code-block:: text

   ir   drop/VDD   0.73214 % (at most 1.5), 5.12 mV at clkbuf_leaf_36_core_clk (328.158, 108.81)
   ir   drop/VSS   0.90057 % (at most 1.5), 6.3 mV at clkbuf_17_2__f_core_clk (327.402, 199.26)
   ir   pending/drop/VSS   nothing fails under the pending row pme_top:ir:drop/VSS: remove the row

The ``drc`` run had not finished when this record was written. At four
cores it takes about 90 minutes, against 47 in run 16. At 21:34 it had
written 217 of its 341 windows (``build/signoff/pg_drc/drc/window*.lyrdb``),
and these hold no marker of M6.W.2 or V7.M7.EN.1. Run 16's 341 windows held
1,103 and 287 raw markers of the two rules, which sign-off reported as 783
and 107. The finished windows also hold 5 markers of M3.W.1, a rule with no
marker in run 16, on 18 nm pieces of M3 in the spine logic (421.1 to 422.6,
127.2 um). Whether sign-off counts that rule among the stock ones is not
known until the run ends.

=====================================  ==================  ==================
figure                                 run 16              this run
=====================================  ==================  ==================
IR drop VDD (sign-off)                 1.476%, 10.3 mV     0.732%, 5.12 mV
IR drop VSS (sign-off)                 1.741%, 12.2 mV     0.901%, 6.30 mV
worst tile, VDD / VSS                  10.3 / 12.2 mV      3.4 / 5.3 mV
worst line SRAM, VDD / VSS             8.2 / 10.8 mV       3.0 / 3.6 mV
DRC M6.W.2                             783                 0 in 217 of 341
                                                           windows (unfinished)
DRC V7.M7.EN.1                         107                 0 in 217 of 341
                                                           windows (unfinished)
global route, first pass               365 tracks over     465 tracks over
                                       the adjusted        the adjusted
                                       capacity            capacity
router markers                         4                   4
wire length                            1,899,652 um        1,923,836 um
                                       (sign-off)          (router)
setup / hold at SS, FF                 +12.0 / +6.0 ps     +1.5 / +9.1 / +5.1
                                       (sign-off)          ps (flow report)
placed cells                           88,480              84,768
=====================================  ==================  ==================

The tile's own drop (0.18%, run 15) is unchanged, since the tile was not
touched.

The first global route overflows the adjusted capacity by 100 tracks more
than run 16 (418 against 320 gcell edges), all of them still with free
tracks, and the router closed to the same 4 markers as run 16, between the
obstructions of two abutting row stores on M1 to M4. By the router's
figures against run 16's sign-off ones, M6 carries 5% more wire and M7 18%
more, M5 10% less. The flow's final report reads setup +1.5
ps at SS and hold +9.1 ps at SS and +5.1 ps at FF. These are the flow's own
figures, and run 16's sign-off figures are not the same measure.

Not checked
-----------

The sign-off groups ``routing``, ``grid`` and ``slack`` were not run on this
layout, for lack of time behind ``drc``, so routing, ``check_power_grid``
and the signed-off slack are still open, and so is the verdict of ``drc``
itself. The drc check samples a fifth of
the die's windows, so a count of zero covers those windows only, and the
stack check of our own covers every stack. The pending rows of the two DRC
rules and of ``ir:drop/VSS`` are still in ``signoff/pending``, and sign-off
asks for the ``ir`` row to go.
