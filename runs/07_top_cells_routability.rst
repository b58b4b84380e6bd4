The top's cells and its routability at the row stores
=====================================================

Run 11 placed 86,704 cells from 45,037 synthesized, and its global route
was over the tracks in a fifth of the die, worst at the row stores. This
record counts where the top's cells come from, removes the one piece of
dead logic that the count found, and rearranges the row stores so that the
placed top routes globally without overflow (run 12).

Where the cells are
-------------------

We counted with ``flow/pme_top/cell_units.py SYNTH.v PLACED.def``.
Registers and clock gates keep their unit in their names. A cell without a
unit prefix goes to the unit of the nearest register, clock gate, macro or
output port that it feeds (fewest cells on the way; at equal depth the unit
with more such endpoints). ``u_tile_N`` are cells whose nearest load is a
tile pin. Macros are not counted.

=================  ===================  ===================
unit               run 11 cells (flops)  run 12 cells (flops)
=================  ===================  ===================
u_window_loader    13,244 (2,801)       13,235 (2,801)
u_hyp_gen          12,734 (3,803)       12,724 (3,783)
u_ref_patch        5,357 (1,068)        5,345 (1,068)
u_spine_regs       3,918 (1,972)        3,921 (1,972)
u_field_io         2,576 (1,279)        2,556 (1,279)
u_csr              2,538 (1,146)        2,527 (1,146)
u_line_buffer      2,320 (1,690)        2,317 (1,690)
in front of tiles  877 (0)              877 (0)
u_stream_in        630 (233)            627 (233)
u_min12            414 (83)             396 (83)
output ports       187 (0)              187 (0)
u_row_store        192 (3)              172 (3)
reset synchronizers  8 (4)              8 (4)
total              44,995 (14,082)      44,892 (14,062)
=================  ===================  ===================

About 69% of the synthesized cells have no unit prefix (30,773 in run 11).
Placement then adds more than it starts with:

=====================================  ======  ======
placed cells by origin                 run 11  run 12
=====================================  ======  ======
synthesized, master unchanged          23,765  23,920
synthesized, resized                   20,723  20,387
rebuffer (timing-driven placement      24,128  20,164
and repair_timing)
scan-input ties (one per scan flop)    14,052  14,032
load_slew (repair_design)              2,310   1,838
max_length (repair_design)             762     759
remap (logic rebuilt by repair)        472     537
other ties                             172     333
input and output port buffers          309     312
hold buffers                           11      15
endcaps                                8,126   8,966
taps                                   2,254   2,204
=====================================  ======  ======

The names do not tell apart the buffers of the timing-driven global
placement from those of repair_timing. The global placement log of run 11
reports 1,910 um2 (+31%) of timing-driven area, so most of the rebuffer
cells come from placement, not from repair. The scan-input ties stand in
for the chains until they are stitched. Without taps and endcaps, run 11
has 86,704 cells and run 12 has 82,297.

Dead logic
----------

A liveness pass over the run 11 netlist (from top outputs, tile inputs,
and SRAM inputs whose read bit has a load) found 20 registers that reach no
output: ``u_hyp_gen.even_cost`` and ``even_index``. They, and the cost and
index of the odd pixel, were written into the row store, whose reads use
only the two 96-bit hypotheses of a word. Commit 35c5973 removes the two
registers and writes the unused 32 bits of each 128-bit slot as zero, which
ties 64 write data pins of each store. Synthesis gives 44,934 cells and
14,062 registers (45,037 and 14,082 before). The specification's section
Memories still says that cost and flags are kept, and needs the same change.

The same pass lists registers that share their D net with another. Most
are deliberate copies for distance (``u_ref_patch.frame_width`` and
``u_window_loader.width_copy``, ``u_hyp_gen.last_column`` and
``u_ref_patch.last_column``), and 15 load a constant (``u_csr.width[2:0]``,
six bits of ``u_min12.group_index``). These were left in.

Cause of the overflow
---------------------

Each row store has 524 pins on one 84 um edge, on M4 at a 0.144 um pitch,
with the read data in the lowest 37 um. In run 11 the four stood in a row
with every pin edge west, so the read data of stores 2 to 4 (768 nets)
crossed store 1 on M6, which has 577 tracks in those 37 um, and all of it
came down at store 1's edge. That was one part. The larger part showed
once the stores were rearranged: the loop's region held only registers, and
about 8,000 cells of the generator's logic were placed east of it over the
stores' bands, so that about 7,000 nets crossed the region's east edge
and overflowed M2, M4 and M6 along it.

The fix
-------

The floorplan script derives the channels. The stores now stand as
``S0 > | loop | < S1 S2 > | 17 um channel | < S3``, with S0 and S2 turned by
180 degrees so that the read buses lie at different heights, and each pin
edge faces open spine. The loop's region now also holds the logic that
feeds only its generator, minimum and spine registers. Logic shared with
registers outside (for example the winner select that also feeds the field
output FIFO) stays free. Runs A to F were placed from the working tree on
the way to commit 4209ab0. Each was judged with ``top-route-check``.

===  ======================================================  ========  ======================
run  change                                                  WNS (ps)  overflow (tracks, gcells)
===  ======================================================  ========  ======================
11   one row, pin edges west                                 -16.2     130,554 in 63,236
A    S0 west of the loop, S1 and S2 back to back, S3 east    -171.3    58,619 in 31,146
B    A with S0 and S2 turned by 180 degrees                  0 (+18.8) 51,487 in 28,600
C    B with soft blockages over the stores' bands            -61.9     475,651 in 144,016
D    B with 10 um store channels, loop 48 um wide            0 (+24.6) 19,119 in 12,336
E    D with the loop region taking all fan-in logic          -646.9    0 in 0
F    B with the fan-in logic of the loop's core units        -439.0    0 in 0
12   F with only logic that feeds nothing outside            0 (+11.0) 0 in 0
===  ======================================================  ========  ======================

C was dropped (a hard blockage first stopped at the taps under it). In E
and F the winner select was pulled into the loop, and the path into the
field output FIFO at the west end failed after legalization.

Run 12 report lines (``3_place_route.rpt``)::

   M2: usage 6090378 of 7581080 tracks (80.3%), overflow 0 tracks in 0 gcells
   M4: usage 4887150 of 6094896 tracks (80.2%), overflow 0 tracks in 0 gcells
   M6: usage 1142513 of 4569680 tracks (25.0%), overflow 0 tracks in 0 gcells
   PASS: overflow 0 tracks in 0 gcells over M2 to M7, squeeze 0.00

The fullest gcells of every layer are at 100%, at the pins on the die's
west edge. Run 11 on the same check::

   M2: usage 6224771 of 7581080 tracks (82.1%), overflow 39793 tracks in 17374 gcells
       307%  43 of  14 at (384.8, 94.6) to (385.3, 95.2) um
   M4: usage 4997350 of 6095814 tracks (82.0%), overflow 39231 tracks in 17567 gcells
       245%  27 of  11 at (392.2, 112.3) to (392.7, 112.9) um
   FAIL: overflow 130554 tracks in 63236 gcells over M2 to M7, squeeze 0.00

``make -f flow/Makefile top-route-check-bad`` takes 40% of every layer's
tracks away and must fail. On run 12 it did, with
``FAIL: overflow 62164 tracks in 45136 gcells over M2 to M7, squeeze 0.40``.

Run 12 at placement: WNS 0 (worst slack +11.0 ps), TNS 0, hold +19.3 ps at
SS and -7.5 ps at FF, SLVT 8.6%, 82,297 cells, 124,625 um2 (75%). At the
spine cut 2,132 nets cross with no overflow (M2 865 of 1,300 tracks, M4 927
of 1,046, M6 1,193 of 2,097). The loop's centre moved about 37 um east, so
u_tile_0's far pin is about 390 um from it.

What was not done
-----------------

* The router's in-flow global route, which allows closer tracks on an
  overfull die, still warns that 10% of the die asks for more than detailed
  routing can fill, up to 130% at S1's pin edge (run 11: 20%, up to 476%).
  Detailed routing has not been tried.
* The congestion pictures were not made. ``make -f flow/Makefile
  doc-congestion`` runs, but openroad refuses ``gui::set_display_controls``
  outside the GUI, so the image shows the placement without the heat map.
  It was not committed.
* The top testbench passed on the RTL of commit 35c5973 (``signoff run
  signoff/pme_top.toml --only lock,design,bench -j 4 --out
  build/signoff/h5_top``: design and bench pass, FIGURE cycles_per_pixel
  5.000). Top equivalence of that netlist did not prove: ``make -f
  flow/Makefile top-equiv THREADS=4`` ended INCONCLUSIVE (exit 2) when its
  search budget ran out at 1,250 s, with no relation found between the
  registers, on a machine loaded by other runs. That counts as a failure
  until it proves. Run 11's netlist has no record of its own time.
* The runs above were each placed once, at four threads. Timing moved by up
  to 170 ps between runs with small changes, mostly through legalization,
  so WNS figures are single draws.
