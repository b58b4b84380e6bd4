Atria-PME specification
=======================

Atria-PME refines a field of per-pixel hypotheses by PatchMatch, for stereo
depth and for optical flow. For every pixel it forms twelve candidate
hypotheses, scores each on its own tile against the target image, and keeps
the cheapest. A pixel starts every five ``core_clk`` cycles, so at 1.06 GHz
the engine does 212 Mpixel-passes/s. Three passes of 1920 x 1080 at 30
frames/s need 186.6 M, which leaves 13% for line and frame blanking.

The design has two levels. The tile (``pme_tile``) is hardened once and
placed twelve times as ``u_tile_0`` to ``u_tile_11``. The top (``pme_top``)
holds the twelve tiles, all 30 SRAMs and the shared logic along a horizontal
spine. Ports and registers are listed in the interface document
(*Atria-PME interface*). This document gives the arithmetic, the schedule and
the physical plan, exactly enough to write the reference model and the RTL
from it.

Hypotheses
----------

A hypothesis is six 16-bit two's complement terms, 96 bits in all.

====  ========  ===============================  ========  ======
term  bits      stereo                           flow      format
====  ========  ===============================  ========  ======
t0    [15:0]    horizontal offset at the pixel   u0        Q9.6
t1    [31:16]   du/dx                            du/dx     Q1.14
t2    [47:32]   du/dy                            du/dy     Q1.14
t3    [63:48]   0                                v0        Q9.6
t4    [79:64]   0                                dv/dx     Q1.14
t5    [95:80]   0                                dv/dy     Q1.14
====  ========  ===============================  ========  ======

In stereo mode the generator forces t3 to t5 of every candidate to zero,
the own hypothesis included, so a stereo sample never moves vertically.

In this document ``>>>`` is an arithmetic shift right (a floor division by a
power of two), ``sat16(a)`` clamps ``a`` to -32768..32767, and
``clamp(a, lo, hi)`` limits ``a`` to the closed range.

The cost of one hypothesis
--------------------------

The 9x9 patch is sampled at stride 2, so a pixel has 25 samples at dx and dy
in {-4, -2, 0, 2, 4}. Sample k has row index ``b = k div 5`` and column index
``k mod 5``, with ``dy = 2b - 4`` and ``dx = 2 (k mod 5) - 4``.

Position
   For pixel (x, y) and hypothesis t, sample (dx, dy) lies at

   ::

      U  = (t0 << 8) + t1 * dx + t2 * dy          (units of 2^-14 pixel)
      V  = (t3 << 8) + t4 * dx + t5 * dy
      pu = (dx << 6) + (U >>> 8)                  (units of 1/64 pixel, from x)
      pv = (dy << 6) + (V >>> 8)                  (from y)
      ix = pu >>> 6,  fx = pu & 63
      iy = pv >>> 6,  fy = pv & 63

   The sums are exact (U and V need 25 bits), and the shift by 8 truncates
   the position toward minus infinity at 1/64 pixel.

Interpolation
   The 2 x 2 neighbourhood is P00 at (x+ix, y+iy), P01 at (x+ix+1, y+iy),
   P10 at (x+ix, y+iy+1) and P11 at (x+ix+1, y+iy+1), with weights

   ::

      W00 = (64 - fx) (64 - fy)    W01 = fx (64 - fy)
      W10 = (64 - fx) fy           W11 = fx fy
      I   = (W00 P00 + W01 P01 + W10 P10 + W11 P11 + 128) >> 8

   I is the target value in 8.4 format (0 to 4080). A pixel whose weight is
   zero is not needed, so P01 is needed only when fx is not zero, P10 only
   when fy is not zero and P11 only when both are not zero.

Difference, threshold and weight
   ::

      R    = ref(x + dx, y + dy) << 4
      D    = |I - R|
      Dt   = min(D, THR)              (THR when the sample is invalid)
      term = (Dt * w) >> 6
      cost = min(term_0 + ... + term_24, 65535)

   THR is the 12-bit threshold register in 8.4 format and w is the sample's
   6-bit support weight. The sum needs 17 bits and saturates once, at the
   end. The cost is an unsigned 16-bit number.

Image edges
   Every image read, target or reference, clamps its column to 0..W-1 and its
   row to 0..H-1, so pixels outside the image read as the nearest edge pixel.

Support weights
   The weight of sample (dx, dy) is ``WEIGHT[|ref(x+dx, y+dy) - ref(x, y)| >> 2]``
   from the 64-entry table. The centre sample always takes ``WEIGHT[0]``.

The target window
-----------------

A tile does not see the target image, only a window of it that follows the
anchor, which is candidate 0, the pixel's own hypothesis (after stereo
zeroing). The window is five beats, one per sample row b, each with an
origin (column offset C_b and row offset R_b relative to the pixel).

Stereo beat
   One row of 24 pixels: relative row ``R_b = 2b - 4``, columns C_b to
   C_b + 23, with ``C_b = ((t0 << 8) + t2 (2b - 4)) >>> 14) - 11`` of the
   anchor.

Flow beat
   Two rows of 12 pixels: relative rows R_b and R_b + 1, columns C_b to
   C_b + 11, with

   ::

      r   = clamp(t3 >>> 6, -3, 2)                      (of the anchor)
      R_b = 2b - 4 + r
      C_b = (((t0 << 8) + t2 (2b - 4)) >>> 14) - 5

   All five flow beats share the row offset r, so together they hold the ten
   consecutive rows y - 4 + r to y + 5 + r, all within the fifteen readable
   target lines y - 7 to y + 7. The columns follow the anchor's du/dy.

A window pixel holds the target value at its position, with edge clamping.

Which pixels a sample may use
   Sample k of row b may read beats max(0, b-1) to min(4, b+1). A pixel at
   relative position (c, rr) is *held* when one of those beats contains it
   (rr is one of the beat's rows and C_b <= c < C_b + width). Every needed
   pixel of the neighbourhood gets a value as follows:

   1. If it is held, it reads its own value.
   2. Otherwise, if its vertical partner (P00 with P10, P01 with P11) is held,
      it reads the partner's value. This is the nearest held row, and serves
      a sample that reaches one row past the window.
   3. Otherwise the sample is invalid and its difference is taken as THR.

   Because every beat holds the same image, the value does not depend on
   which beat holds the pixel. The window loader and the lanes only decide
   whether the pixel is there.

   The rule does not depend on the number of lanes: any lane in any step can
   read beats b-1 to b+1 of its own pixel under the schedule below.

Example (flow): anchor v0 = 0.9 (t3 = 58), zero slopes, so r = 0 and the
window holds rows y-4 to y+5. A candidate with v0 = 1.1 samples row
dy + 1.1, so for dy = 4 it needs rows y+5 and y+6. Row y+5 is held in beat 4
and row y+6 in none, so P10 and P11 take the values of P00 and P01, and the
sample stays valid. For dy = 0 it needs rows y+1 and y+2, which beats 2 and
3 hold between them.

Candidates
----------

The twelve candidates of pixel (x, y) are, in tile order:

=====  ===============================================  ===============
index  candidate                                        move (dxn, dyn)
=====  ===============================================  ===============
0      own hypothesis from the field input              none
1      winner at (x-1, y-1)                             (1, 1)
2      winner at (x, y-1)                               (0, 1)
3      winner at (x+1, y-1)                             (-1, 1)
4      winner at (x-5, y)                               (5, 0)
5-11   own hypothesis plus perturbation c = index - 5   none
=====  ===============================================  ===============

A winner is the 96-bit hypothesis that this pass chose for that pixel in the
same frame. A neighbour outside the image (x-1 < 0, x+1 >= W, y-1 < 0 or
x-5 < 0) is replaced by the own hypothesis, unmoved.

Move
   A neighbour's plane is moved to this pixel, so that a slanted plane keeps
   its place:

   ::

      t0' = sat16(t0 + ((t1 dxn + t2 dyn) >>> 8))
      t3' = sat16(t3 + ((t4 dxn + t5 dyn) >>> 8))

   Slopes are unchanged.

Perturbation
   Seven 16-bit Galois LFSRs L_0 to L_6 serve the perturbation candidates.
   One step is ``s = (s >> 1) ^ (s[0] ? 16'hB400 : 0)`` (the polynomial
   x^16 + x^14 + x^13 + x^11 + 1). Core reset loads the seeds below, and the
   LFSRs advance five steps after each issued pixel, never on a bubble, so
   pixel n of the run since reset sees the seeds advanced 5n steps.

   ========  ======  ========  ======
   LFSR      seed    LFSR      seed
   ========  ======  ========  ======
   L_0       ACE1    L_4       7B89
   L_1       1D2B    L_5       9DAB
   L_2       3C4F    L_6       BEEF
   L_3       5A67
   ========  ======  ========  ======

   Term i of candidate 5 + c gains

   ::

      f   = rotl16(L_c, (5 i) mod 16) & MASK_i
      m   = index of the highest set bit of MASK_i
      p   = f[m] ? f - 2^(m+1) : f            (0 when MASK_i is 0)
      t_i' = sat16(t_i + p)

   so a mask of 0x003F moves a term by -32 to +31 units. In stereo the
   perturbed t3 to t5 are zeroed like every other candidate's.

Winner
   The tile with the lowest cost wins, and a tie goes to the lower index, so
   the own hypothesis wins a tie. The winner's hypothesis, its cost and its
   index leave on the field output.

Pixel order
   Pixels are processed in raster order, row by row, x from 0 to W-1. The
   result is the same as evaluating the pixels one at a time in that order.

Pixel slot and schedule
-----------------------

A slot is five cycles. The generator issues at most one pixel per slot, and
a slot in which no pixel can issue is a bubble, which the tiles ignore. A
pixel issues when all of these hold:

* its field beat has arrived;
* the target rows up to min(y+7, H-1) and the reference rows up to
  min(y+4, H-1) of the frame are written (rows beyond the image read the last
  row and need nothing more);
* the output FIFO has room for this pixel and every pixel in flight, by a
  count of free entries a cycle old, less a result written in the last
  cycle;
* the previous issue was at least five cycles earlier.

The cycles below count from the cycle in which the generator's issue
register holds the pixel's candidate beat 0 (cycle 0). The window and
reference buses come from the window loader and patch logic in the spine
and pass two spine registers, as the candidates do, one beside the
generator and one on the way to the tiles.

=====  ==========================================================
cycle  event
=====  ==========================================================
-2     perturbation offsets of the next pixel registered
-1     issue decision (the ``issue`` strobe), candidates formed
0      issue register: candidate beat 0 (t0 to t2); window beat 0 leaves the loader
1      first spine register, beside the generator
2      second spine register; tile port cycle 0: candidate beat 0, window beat 0
3      tile port cycle 1: candidate beat 1 (t3 to t5), window beat 1
4-6    tile port cycles 2 to 4: window beats 2 to 4
5-9    tile port cycles 3 to 7: reference beats 0 to 4 (samples and weights)
15     tile port cycle 13: cost and cost valid
16     spine cost register beside the tiles, keeping the cheaper tile of each pair
17     spine cost register beside the minimum
18     12-way minimum, first stage (from the six pair winners); the generator
       takes the winner's sources (own hypothesis, row-above winner, perturbation)
19     12-way minimum, second stage; both remaining candidates formed and moved
20     winner register (select of the two); result to the FIFO and row store
21     moved winner register (x-5 move, saturated)
=====  ==========================================================

The moved winner holds from cycle 21 and is used by the issue decision of
the pixel five places on, which is at cycle 24 at the earliest (cycle -1 of
that pixel, 25 cycles later). The loop therefore takes 22 cycles against
the 24 allowed. The generator keeps the last five moved winners, because
with bubbles the winners of x-4 to x-1 can all arrive before pixel x issues.
A tie between the two tiles of a pair goes to the even one, so the 12-way
minimum still gives every tie to the lower index.

Inside the tile
   Every tile input goes into a register at the port, and the cost leaves
   from a register. The tile's own schedule for step s (s = 0 to 4), in tile
   cycles, is:

   =====  ==============================================================
   cycle  stage
   =====  ==============================================================
   s+3    sample positions of step s from the candidate register
   s+4    window read: the 2 x 2 neighbourhoods and whether they are held
   s+5    interpolation along x: the top and bottom rows of the neighbourhood
   s+6    interpolation along y, with rounding
   s+7    difference, threshold and weight, with reference beats
   s+8    accumulate
   13     cost register at the port (after step 4's accumulate)
   =====  ==============================================================

   Window beat b sits in the port register in cycle b+1 and in window slot b
   from cycle b+2 until the next pixel's beat b replaces it, at cycle b+7 at
   the earliest. The window read of step s in cycle s+4 can therefore use
   beats s-2 to s+2 of its own pixel, while the next pixel's beats replace
   the oldest ones, so the lanes' read muxes span the whole 960-bit window.
   Reference beat b sits in reference slot b from cycle b+5 until cycle b+9,
   and the difference stage of step s reads it in cycle s+7. These slots are
   single-buffered: one more lane stage without a matching delay of the
   reference beats would pair this pixel's target with the next pixel's
   reference.

   Both interpolation stages form a blend ``a (64 - f) + b f`` with a 6-bit
   fraction f as ``a`` plus the rows ``(f[i] ? b : a) << i`` for i = 0 to 5,
   which is exact because ``64 - f = ~f + 1``. A stage is therefore one tree
   of seven multiplexed rows, with no subtraction ahead of it. The window
   read decodes the neighbourhood in every view of the step and only then
   picks the beats of the sample, which leaves no 192-bit view multiplexer
   ahead of the lane's byte multiplexers.

   Sample k goes to lane ``k mod LANES`` in step ``k div LANES``. With five
   lanes, step s is sample row s. With six, step s holds rows s and s+1 and
   reads beats s-1 to s+2 and reference slots s and s+1, which the slot
   lifetimes above allow. The candidate register changes at cycle 7 for the
   next pixel, so the positions of the later steps come from a working copy.
   A pixel whose candidate beat 1 does not arrive in tile cycle 1 is scored
   with t3 to t5 at zero. The top always sends both beats, so this only
   fixes what the tile does with a malformed slot.

Frames
------

A frame runs when the ENABLE bit is set and the previous frame has left the
pipeline. At that point the engine copies every configuration register
(mode, width, height, threshold, masks and the weight table) into the active
set that the datapath uses, and the three input streams open. Software may
therefore write the next frame's configuration at any time during a frame,
and it takes effect at the next frame start. Width is taken as
clamp(WIDTH & ~7, 16, 1920) and height as clamp(HEIGHT, 16, 2047).

Each input stream takes exactly one frame and then closes (``tready`` low)
until the next frame starts: W/8 beats a line and H lines on each pixel
stream, and W x H beats on the field stream. Beats that arrive before a
stream's first beat with ``tuser`` set are taken and dropped, so every stream
starts its frame at a frame start. Within a frame, ``tuser`` and ``tlast``
are not used to count beats. On the reference and target streams, a
``tlast`` that is missing from the last beat of a line, or present on another
beat, sets STATUS.LINE_ERROR. The field stream's ``tlast`` is not checked,
and neither are the beats dropped before a stream's first ``tuser`` beat.

The frame ends when the last pixel's winner has entered the output FIFO. A
new frame then starts if ENABLE is still set. Because frames do not overlap,
the lines of a frame are never mixed with the next frame's, and the next
frame starts after its first eight target lines are loaded, about 2,000
cycles at full stream rate.

Memories
--------

========================  ================  =====  ==================================================  ========================================
role                      macro             count  contents                                            accesses per slot
========================  ================  =====  ==================================================  ========================================
reference lines           fakeram_256x64    10     row r in line r mod 10, 240 words of 8 pixels       one read per 8 pixels on 5 lines
target lines              fakeram_256x64    16     row r in line r mod 16                              stereo 4 reads on 5 lines, flow 3 on 10
row store                 fakeram7_256x256  4      previous row's hypotheses, two pixels a word        one read a pixel, one write per two pixels
========================  ================  =====  ==================================================  ========================================

Pixel i of a line word is bits [8i+7:8i] of word (column div 8). A stream
writes only a line that no pixel still needs. Target row q may be written
once the loader has finished row q - 9 (row q - 16 is then free), and
reference row q once the patch logic has finished row q - 6. The filling
line is never read.

Stereo beats lie on five distinct rows and flow beats on ten, but rows that
clamp at the top or bottom of the image put several beats on one line. For
example, pixel (100, 0) with t2 = 0x7FFF has beats 0, 1 and 2 on row 0 at
columns 81, 85 and 89. The loader therefore reads each line once per slot,
over the union of the words that the pixel's beats need from it, and every
beat takes its pixels from that shared read. The column origins of beats on
one line differ by at most 4 times the magnitude of t2, so the union is at most five words, one
read per cycle of the slot. Line read data is registered beside the SRAMs,
so a read has two cycles of latency. In flow, a jump of the row offset r
between neighbouring pixels still costs one or two idle cycles, because the
two pixels' reads of one line then overlap in time.

The row store keeps the hypotheses of the row above, 96 bits a pixel in a
128-bit half word whose upper 32 bits are written as zero, because the
generator reads back only the hypothesis. Word a of SRAM s holds columns 2 (256 s + a) and
2 (256 s + a) + 1. A word is written once both of its pixels have won, which
is after the last read of that word's previous row (the read for pixel
2 (256 s + a) + 2, which needs column 2 (256 s + a) + 1 as its upper left
neighbour). A width of at least 16 keeps that order.

The macros are single-ported and the row store has no write mask. The
platform's simulation models OR a write into the old word. Every wrapper
therefore simulates with the project's own model of the macro, in which a
write replaces the word and a read gives the word one cycle later.

Clocks, resets and test
-----------------------

``core_clk`` has a period of 943 ps at SS, 0.63 V, 100 C, with 5% OCV and
28 ps setup and 8 ps hold uncertainty. ``cfg_clk`` has a period of 4.0 ns
and is asynchronous to it. Both clocks run at 10 ns in shift mode.

Register port crossing
   The register port is a four-phase handshake on ``cfg_clk``. A request flop,
   cleared by the ``cfg_clk`` reset, sets on ``csr_req`` and captures
   ``csr_we``, ``csr_addr`` and ``csr_wdata`` into holding flops, which have no
   reset. The request flop enters ``core_clk`` through a two-flop synchronizer,
   and the core samples only the holding flops, which are stable for the two
   cycles that the synchronizer takes. The core performs the access, holds the
   read data, and raises a done flop, which returns through a two-flop
   ``cfg_clk`` synchronizer. The ``cfg_clk`` side then captures the read data
   into its own flops, raises ``csr_ack`` and clears the request flop. When
   the master drops ``csr_req``, ``csr_ack`` falls, the done flop clears, and
   the next request can start.

   Only ``cfg_rst_n`` clears the ``cfg_clk`` flops asynchronously. Core reset
   reaches them through a two-flop ``cfg_clk`` synchronizer and clears the
   request and acknowledge flops synchronously, while ``csr_rdata`` keeps its
   word. ``csr_ack`` therefore changes only after a ``cfg_clk`` edge unless
   ``cfg_rst_n`` is asserted. While the core is in reset (as that synchronizer
   sees it) the request flop does not set.

Resets
   Each reset asserts asynchronously at its domain's reset synchronizer, which
   releases it after two clock edges. The logic behind it clears on its next
   clock edge, so both clocks must run during a reset. The stream ``tready``
   outputs are gated by the synchronized core reset directly, so no stream
   accepts a transfer from the moment that core reset asserts. The tiles get a
   registered copy of the core reset, three cycles after the top's.

   ===================  ================================================  ================================================
   reset                clears                                            effect on the other side
   ===================  ================================================  ================================================
   ``core_rst_n``       configuration, frame state, FIFOs, pipeline,      ``csr_ack`` falls and the request flop clears
                        LFSRs, tiles; SRAM contents are kept but unused   within three ``cfg_clk`` cycles; a request still
                                                                          high after the reset is performed again
   ``cfg_rst_n``        request, acknowledge and read data flops          the core finishes an access that it had already
                                                                          seen, or never sees it; nothing else changes
   ===================  ================================================  ================================================

   A reset must be held low for at least 20 ns, five ``cfg_clk`` cycles and
   21 ``core_clk`` cycles, whichever is longest, with both clocks running.
   That covers the ``cfg_clk`` view of core reset (three cycles), the tiles'
   registered reset (four ``core_clk`` cycles) and the two-flop release of
   each reset synchronizer.

Modes and scan
   There are two modes: func (``scan_en`` and ``test_mode`` low) and shift
   (``test_mode`` high, both clocks at 10 ns). In shift ``scan_en`` is high
   while the chains shift, when every flop on a chain takes its scan input on
   each edge, and low for a capture edge. ``test_mode`` holds both reset
   synchronizers released, at their clear inputs and at their outputs, so no
   asynchronous clear acts in shift and the flops that have one shift like
   the others.

   The scan ports stand in the RTL, with ``scan_out`` tied low. At the top
   the RTL also carries each core chain's path through the tiles: from
   ``scan_in[k]`` through two head stages (``scan_head``, plain flops without
   a reset) to four tile chains in a row, each tile chain's ``scan_out``
   feeding the next one's ``scan_in``. So the netlist and the RTL agree on
   every tile input, and equivalence compares them as they are. The
   floorplan swaps every other plain flop for its SDFH scan twin, and the
   chains are stitched by location right after global placement, which
   links the top's own flops behind the last tile chain of each core chain
   and removes the scan-input ties. Chains stay in one clock domain.

   ===========  ========  =====================================================
   level        chains    contents
   ===========  ========  =====================================================
   pme_tile     0 to 4    the tile's flops, balanced to within one flop
   pme_top      0 to 14   two head stages and four tile chains each (RTL),
                          then a segment of the top's ``core_clk`` flops that
                          fills the chain to the mean
   pme_top      15        the ``cfg_clk`` flops
   ===========  ========  =====================================================

   The tile's flops are cut into five stripes of equal count from west to
   east. A stripe is taken north through its west half and back south through
   its east half, in bands about two flop pitches high, so that it starts and
   ends near the pins. At the top the 60 tile chains are taken in a loop round
   the spine: the north row west to east along its pin edge, then the south
   row east to west. Each run of four consecutive tile chains makes a core
   chain, so a hop between tiles is a few microns along one tile's edge or
   the 8 um channel to the next tile. The RTL fixes this order, and the
   stitch stops with an error if the placed tiles give another. The chain
   then continues through the top's flops of the stripe at its own place.
   The head stages and the last two flops, which the stitch picks beside
   ``scan_out[k]``, keep the long wire between the west edge and the tiles
   between flops, with the whole period, and not on a port path. Ended on a
   tile, a chain missed the func budget of ``scan_out`` by up to 87 ps,
   because the tile's ``scan_out`` leaves about 220 ps after its clock, and
   ended on its stripe by up to 11 ps.

   A hop of more than 8 um gets a buffer beside the flop that drives it, so
   that its wire stays off the flop's functional net. Unbuffered, a 38 um hop
   from a flop on the tile's worst path cost 35 ps of setup slack. The
   placed tile of run 24 has 32 such buffers and the top 181.

   The flow writes each chain's length, polarity and wire, the latter
   estimated between cell centres and at the top without the tiles' own, to
   ``3_place_scan.txt`` beside the placed database. In run 24 they are:

   ===========  ==========================================  ===============
   chain        flops                                       wire
   ===========  ==========================================  ===============
   tile 0 to 4  603, 604, 604, 604, 604                     789 to 984 um
   top 0 to 14  3,350 or 3,351 (934 to 936 of the top's,    2.2 to 3.6 mm
                two head stages among them)
   top 15       62                                          286 um
   ===========  ==========================================  ===============

   SDFH has only ``QN``, so every scan flop inverts what it passes on, and no
   inverter is added to a chain. The head stages pass their input on as it
   is. A chain of L flops therefore gives its scan input back L cycles
   later, inverted when the number of scan flops on it is odd, which the
   report gives for each chain. A tile chain of even length is
   non-inverting at the top.

   The library has no scan flop with an asynchronous clear. Each such flop
   that is on a chain gets a scan mux in front of D, inserted by the stitch:
   an AO22 cell that passes D while ``scan_en`` is low and the scan input
   while it is high, with one inverter for the inverse of ``scan_en``. Its
   clear is inactive in shift, because the register port's flops and its two
   ``cfg_clk`` synchronizers are cleared by the synchronized ``cfg_clk``
   reset, which ``test_mode`` holds released, and the reset synchronizers'
   own clears take ``test_mode``. The mux adds one AO22 delay to the data
   path of these 38 flops, which are synchronizer second stages or register
   port flops with the 4 ns ``cfg_clk`` period.

   Only the synchronizers' first stages stay off the chains. Each samples a
   signal of the other clock or a released reset, and must feed its second
   stage and nothing else, which a scan input behind it would break. The
   crossing check of sign-off fails a chain that ends on one.

   ==================================================  =========  =========================
   flop                                                clock      samples
   ==================================================  =========  =========================
   ``u_core_reset_sync.u_sync.stage1``                 core_clk   ``core_rst_n`` release
   ``u_cfg_reset_sync.u_sync.stage1``                  cfg_clk    ``cfg_rst_n`` release
   ``u_csr.u_request_sync.stage1``                     core_clk   the request flop
   ``u_csr.u_done_sync.stage1``                        cfg_clk    the done flop
   ``u_csr.u_core_reset_sync.stage1``                  cfg_clk    the core reset
   ==================================================  =========  =========================

   The request synchronizer has no clear, so its first stage is the one plain
   flop (DFFHQN) left in the design. The other four have a clear and no mux.

   No lockup latch is inserted. Every core chain, the tiles' part included,
   shifts on ``core_clk`` from one tree, and the top's tree is balanced to
   the tiles' clock pins, so a hop between tiles sees the skew between two
   tile insertions and not half a period. At 10 ns setup has nearly all the
   period. The hops' hold is timed in shift mode with the other shift paths,
   and a miss there is repaired with hold buffers like theirs. Lockup latches
   (DLLx1) are barred from the flow's repairs and would need a clock branch
   near each launching tile.

   In func the scan ports keep the budgets of the other ports of their clock,
   and in shift every port has its shift budget, so both modes time the
   chains. In shift ``scan_en`` is timed as a port too, against each clock,
   to every scan flop's enable, scan mux, clock gate test enable and tile
   ``scan_en`` pin. The floorplan check traces every chain from its ``scan_in`` to its
   own ``scan_out`` through buffers, scan muxes and tile chains, and the scan
   shift simulation flushes zeros, a 0011 walk and a random sequence through
   every chain of the stitched netlist at 100 MHz.

Clock gates
   Clock gates, each behind the project's wrapper, cover the tile's window,
   reference, candidate and lane registers, the generator's wide registers
   (own hypotheses, the row above and the moved winners), the field FIFO
   entries, the configuration registers and active set, the reference
   patch's word and sample registers, the window loader's pipeline, the
   line buffer's read data registers and every SRAM (section *SRAM clock
   gating*). Their test enable is ``scan_en``.

SRAM clock gating
-----------------

The macros draw their clock pin energy on every clock edge, whatever
``ce_in`` is. Every SRAM wrapper therefore clocks its macro through a clock
gate of its own, behind the project's clock gate wrapper. The gate's enable
is the wrapper's ``enable``, which is also the macro's ``ce_in``, and its test
enable is ``scan_en``. In func the macro's clock pin pulses in exactly the
cycles in which ``ce_in`` is high. ``ce_in`` keeps its own connection, so a
gate that opens too often costs power but never data.

Every enable is formed in the cycle of the access, from registers through a
few gates. The depth below counts two-input gates from the registers to
``ce_in`` in a generic mapping of the RTL, inverters left out. The library's
wider gates take fewer levels, and the wire from the unit to the SRAM comes
on top.

====================  =============  ===================================  ===============================  =====
SRAMs                 access         enable formed in                     from registers                   depth
====================  =============  ===================================  ===============================  =====
target lines (16)     read           the next step after a beat stage's   ``read_enable``, ``send_count``  5
                                     request is registered                and ``out_valid`` of
                                                                          window_loader
target lines          stream write   the cycle after the beat is taken    ``write[0]`` and                 4
                                                                          ``tgt_write_line`` of stream_in
reference lines (10)  read           the cycle after ``fetch_go``         ``read_valid`` and               7
                                                                          ``read_line`` of ref_patch
reference lines       stream write   the cycle after the beat is taken    ``write[1]`` and                 4
                                                                          ``ref_write_line`` of stream_in
row store (4)         write          cycle 20 of a pixel in an odd        ``win_valid`` and ``tail_x`` of  4
                                     column                               hyp_gen
row store             read           cycle 0 of every pixel, or cycle 1   ``above_valid``, ``read_wait``,  5
                                     when a write takes cycle 0           ``read_column``, ``win_valid``
                                                                          and ``tail_x[0]`` of hyp_gen
====================  =============  ===================================  ===============================  =====

The reference read enables are the deepest, and they travel farthest, from
the patch logic in the loop to the two reference lines at the west end of
each row. The target read enables pass through ``step``, which also enables
the window loader's pipeline gates and the line read registers, so it
carries a large load.

Timing and clock tree
   A gate's latch closes at the rising edge of its clock input, so the
   enable must be stable before that edge, which comes earlier than the
   SRAM pin by the gate's delay and its output net. The gate is placed
   beside its SRAM's clock pin. The top's tree balances the gate's clock
   input so that the SRAM pin is still clocked in its 30 ps window about
   60 ps before the flops' mean (section *Clock tree*), which keeps the SRAM
   read paths and the 50 ps hold at the SRAM inputs as they were. The enable
   paths lose the gate's delay against the check at the SRAM pin.

   An enable that misses timing at placement is computed a cycle earlier
   and registered beside its gate. None is formed that way at present, so
   the table holds for every SRAM.

Shift
   While ``scan_en`` is high it opens every gate, so the SRAMs are clocked
   on every shift edge with whatever ``ce_in``, ``we_in`` and address the
   chains happen to give. Their contents are undefined after shift, as they were
   without the gates.

Reset and power-up
   After power-up a gate's latch is unknown until the first low phase of
   ``core_clk``, and it then follows its enable. Every register that decides
   an enable has a reset, so all enables are known from the end of the
   first reset cycle (the first rising edge of ``core_clk`` with the
   synchronized core reset low). From then on no SRAM's ``ce_in`` or gated
   clock is unknown, and no SRAM sees an unknown edge.

   The generator takes its resets from a registered copy of the core reset,
   a cycle late. Its registers behind the row store enables therefore clear
   on the core reset as well, and still release with the copy. Registers
   that hold only a line or word index keep no reset or the late one,
   because each matters only while its valid is high, and it is known by
   then.

   ==============================================  =============  ===============================================
   register                                        unit           reset
   ==============================================  =============  ===============================================
   ``write[1:0]``                                  stream_in      core reset, to 0
   ``tgt_write_line``, ``ref_write_line``          stream_in      none, used only with ``write``
   ``read_enable``, ``send_count``, ``out_valid``  window_loader  core reset or frame start, to 0
   ``read_valid``                                  ref_patch      core reset or frame start, to 0
   ``read_line``                                   ref_patch      none, loaded with ``read_valid``
   ``win_valid``, ``above_valid``, ``read_wait``   hyp_gen        core reset and the generator's copy of it, to 0
   ``read_column``                                 hyp_gen        core reset and the generator's copy of it, to 1
   ``tail_x``                                      hyp_gen        the generator's copy of core reset, to 0, used
                                                                  only with ``win_valid``
   ==============================================  =============  ===============================================

Unused reads
   An enable is meant for a write or for a read whose word is used. Every
   line SRAM read is taken. A target line is read only in a step of the
   window loader, and its data register loads at the next step. A reference
   line's data register loads in the cycle after its read. The generator
   reads the row store whenever ``above_next`` is free (no valid word, no
   read waiting and no write in the cycle), and some of these reads have no
   use. The table gives the cycles in which an SRAM may be enabled for such
   a read, with their counts on the stereo workload (64 x 24) and the flow
   case (48 x 16). A count is summed over the group's SRAMs, from the first
   ``core_clk`` edge after the bench releases ``core_rst_n`` to the end of
   the run.

   =================  ============  ======  ====
   SRAMs              unused reads  stereo  flow
   =================  ============  ======  ====
   target lines (16)  none          0       0
   reference lines    none          0       0
   row store (4)      reset         3       3
   row store          first row     63      47
   row store          last pixel    1       1
   row store          frame end     2       2
   =================  ============  ======  ====

   In core reset the generator holds ``above_valid`` and ``read_wait``
   clear, so ``row_read`` is high and SRAM 0 reads column 1 in every cycle
   until the generator's own copy of the reset releases. ``above_next``
   never loads these words, because ``read_wait`` stays clear. After the
   bench's power-on reset that is three cycles, two while the synchronizer
   releases and one for the copy.

   The word that a pixel takes at its issue is column x + 1 of the row
   above. In a frame's first row there is no row above, so the words of
   all its pixels but the last are loaded and never used (W - 1 reads a
   frame). The row's last pixel takes column 0 of its own row, the up
   neighbour of the next row's first pixel. At the frame's last pixel that
   word has no use either (one read a frame).

   After the last pixel issues, the generator reads column 1 at once, and
   again when ``frame_done`` restarts ``read_column``. The second read
   drops the first word, and its own word goes to the next frame's first
   pixel (a first-row read) or stays in ``above_next`` to the end of the
   run. These are the frame end reads, one in every frame and one after the
   run's last frame.

   Both frames are narrower than 512 columns, so every row store read goes
   to SRAM 0. ``make sram-access`` reads this table and fails on an unused
   read in any other cycle and on a count that differs from it.

Power
   On the stereo workload at TT up to about 4.5 SRAMs' worth of clock
   edges remain in an average cycle: 4 target line reads (four a slot on
   each of the 5 lines in use), 0.125 reference line reads (one per 8 pixels
   on 5 lines), 0.05 stream writes (one per 8 pixels on two filling lines)
   and 0.3 row store accesses (one read a pixel and one write per two
   pixels, section *Memories*). Both macros have the same clock pin energy
   in Liberty, so one SRAM's worth is about 3.0 mW (89.6 mW over the 30
   ungated SRAMs of the routed top of run 34), and the gated SRAMs should
   draw about 13 mW. We estimate 12 to 15 mW.

   The SRAMs' power on the workload at TT must be at most 25 mW, and the
   total workload power at TT must be at least 55 mW below release 1.1's,
   for the frozen design and for its ECO. The stated SRAM power of 2.5 and
   7 mW stays the basis of the IR drop (section *Power grid*).

Top-level units
---------------

===============  ==================================================================
unit             function
===============  ==================================================================
csr              register port, its crossing, configuration, active set and weight table
stream_in        the two pixel streams into the line buffers, line and frame sequencing
line_buffer      the 26 line SRAM wrappers and their read and write ports
window_loader    five window beats a pixel, stereo or flow form, edge clamping
ref_patch        reference patch (5 rows of 9 pixels), 25 samples and weights a pixel
hyp_gen          candidates, moves, LFSRs, in-flight state, winner, row store control
spine_regs       candidate, window, reference, reset and cost registers in the spine
row_store        four SRAM wrappers for the row above
min12            12-way minimum
field_io         field input and output FIFOs
===============  ==================================================================

The front end (csr, stream_in, line_buffer, window_loader, ref_patch and the
field input FIFO) hands pixels to the generator on this interface:

=================  =====  ==========================================================
signal             dir    meaning
=================  =====  ==========================================================
px_valid           out    the next pixel in raster order can issue
px_hyp[95:0]       out    its own hypothesis, as received
px_x[10:0]         out    its column
px_y[10:0]         out    its row
px_last            out    it is the last pixel of the frame
issue              in     the generator takes the pixel (one cycle, with px_valid)
win_valid          out    window beat valid, cycles 0 to 4 after the issue strobe's next cycle
win_beat[2:0]      out    beat index b
win_data[191:0]    out    beat pixels, pixel i in [8i+7:8i]; flow second row from bit 96
win_col[10:0]      out    C_b, two's complement
win_row[3:0]       out    R_b, two's complement
ref_valid          out    reference beat valid, cycles 3 to 7 after the issue strobe's next cycle
ref_beat[2:0]      out    beat index b
ref_data[39:0]     out    ref(x + 2j - 4, y + 2b - 4) in [8j+7:8j]
ref_weight[29:0]   out    its weight in [6j+5:6j]
=================  =====  ==========================================================

With the issue strobe in cycle -1, window beat b leaves the front end in cycle
b and reference beat b in cycle b + 3, so after the two spine registers they
reach the tile ports in tile cycles b and b + 3. The generator writes each winner
to the field output FIFO with ``tuser`` on the frame's first pixel and
``tlast`` on each line's last, and raises ``frame_done`` with the frame's last
winner.

Tile ports
----------

===================  =====  ==================================================
port                 dir    meaning
===================  =====  ==================================================
core_clk             in     clock
rst_n                in     synchronous reset, registered at the top
cand_valid           in     candidate beat valid
cand_beat            in     0: t0 to t2, 1: t3 to t5
cand_data[47:0]      in     three terms, the lowest in [15:0]
win_valid            in     window beat valid
win_beat[2:0]        in     beat index
win_data[191:0]      in     beat pixels
win_col[10:0]        in     C_b
win_row[3:0]         in     R_b
ref_valid            in     reference beat valid
ref_beat[2:0]        in     beat index
ref_data[39:0]       in     five reference samples
ref_weight[29:0]     in     five weights
threshold[11:0]      in     THR of the active set
mode                 in     0 stereo, 1 flow
cost[15:0]           out    cost of the tile's candidate
cost_valid           out    one cycle, tile cycle 13
scan_en              in     scan shift enable
scan_in[4:0]         in     scan chain inputs
scan_out[4:0]        out    scan chain outputs
===================  =====  ==================================================

That is 378 pins. Every input goes straight into a register and every output
comes straight from one. The tile's first budgets leave half of the period
(472 ps) outside the tile for each input and output. They are revised from
the routed top.

Floorplan and clocking
----------------------

A tile holds about 3,500 scan flops (0.365 um2) and 26,500 other cells
(about 0.1 um2), about 3,930 um2 of cells, so at 54% utilization it is about
85 x 85 um. Its pins lie on the edge that faces the spine, on M3 and M5, with
the clock pin in the middle of that edge. It routes on M1 to M5 and its
supply pins are M5 straps.

The top has two rows of six tiles with 8 um channels, so it is about 560 x
311 um (1.8:1) and the spine is about 130 um high. The north row is u_tile_0
to u_tile_5 and the south row u_tile_6 to u_tile_11, west to east. The south
row is mirrored so that its pin edge also faces the spine. All top signal
pins, about 520, are on the west edge, on M4 and M6. The field FIFOs, stream
logic and register port sit at the west end of the spine, in its first 62
um. The 26 line SRAMs follow in two rows of 13, with their pin edges toward
a logic strip between the rows, where the window loader and the line read
registers sit. The four row store SRAMs stand upright, because their pins lie on M4 along
one 84 um edge and M4 runs horizontally, and every pin edge faces open
spine. The first stands against the line SRAMs with its pins east, the
second and third stand back to back with the second's pins west, and the
fourth stands at the east edge with its pins west, facing the third's
across a 17 um channel. The first and third are turned by 180 degrees, so
that the read buses lie at different heights. Between the first and the
second the spine is free over its whole height, about 68 x 118 um with the
two 6 um pin channels, and holds the loop: the generator, the minimum,
their spine registers and the reference patch logic, with the logic that
feeds only the loop's registers. Its centre is about 120 um east of the
die's centre, so the farthest tile pin, at the west end of u_tile_0, is
about 390 um west of it, two spine registers away. Signals that come to the
loop from the west end (the output FIFO's free count, the written row count)
are registered on arrival and used a cycle old, in the direction that never
claims room or rows too early.

Over the SRAMs only M6 runs along the spine, so the spine's horizontal
wiring is budgeted. West of the centre about 1,200 signals cross: six
candidate buses (288), six cost returns (102), the window and reference
broadcast (262, one trunk branched at each tile pair), the field data (256)
and control. That is well within M6 over the whole spine and M4 in the
strip (about 2,800 tracks). The top routes on M1 to M7, with its supply mesh
on M8 and M9, a macro grid onto the SRAMs' M4 pins and vias down to the
tiles' M5 pins.

Power is about 93 mW in SRAMs (26 x 2.5 and 4 x 7) and an estimated 100 to
150 mW of logic, so about 1.4 W/mm2. The 2% static drop is split as 0.5%
inside a tile and 1.5% at the top.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the middle of the west edge. The top's tree is built
by the tree builder over the top's flops, clock gates and the twelve tile
clock pins, and it is balanced to the tiles' own insertion of about 240 ps at
SS, so the tile pins are reached about 310 ps after the port and the top's
flops about 545 ps after it (routed top, run 18). The tree's skew limit is
80 ps because the builder holds back about 70 ps of it for legalizing and
routing. With a smaller limit that reserve takes the whole limit, and the
builder then spends up to 100 ps of skew on purpose between neighbouring
branches.

A clock gate gives its registers a subtree of their own. Where those
registers spread along the spine, as behind the window loader's step gate
(1,697 registers over 220 um) or the register port's active gate (515
registers over 376 um), that subtree runs beside the main one, and every path
between the two pays skew and derate on both. Before the tree is built,
every gate whose registers spread over more than 120 um is therefore copied
once for each 120 um, west to east, and each copy, with the same enable and
test inputs, takes the registers of its stretch.

Every SRAM input needs 50 ps of hold (55 ps with the derate), and every tile
input is late by the tile's own insertion delay. Each SRAM is clocked
through a clock gate of its own, which is placed beside the SRAM's clock
pin. The gate's clock input leaves the clock net while the tree is built.
Afterwards it joins an ungated tree net within 80 um whose driver arrives in
a 30 ps window, chosen so that the SRAM is clocked about 60 ps before the
flops' mean. The window allows for the delay from the tree net through the
gate and a buffer to the SRAM pin, which the flow measures (75 to 120 ps at
SS). The buffer is needed because the gate alone drives the 25 fF pin with
about 290 ps of slew at SS (about 240 ps at TT by Liberty), and sign-off
allows 60 ps at a clock pin at TT. A gate whose SRAM misses the window is
joined again, up to four times, and one that finds no net in its window
within 80 um gets a small buffer (about 28 ps at SS) in front of it each
time. The SRAMs' read paths allow the 60 ps, and their read data (at least
196 ps after the clock at FF) still reaches its registers after their hold
edge. The gate's enable must be set up before the gate's own clock, about
140 ps before the flops' mean. The
gate itself is described in section *SRAM clock gating*.

The stream and field registers at the west end are port registers, and their
clock must arrive within 5% of the period (47 ps) of their mean at every
corner. After the tree is built, a leaf or gate whose port registers arrive
more than 24 ps before that mean gets a small buffer in front of it. The
hold buffers that remain are counted in the top's cells.

Spare cells
-----------

The top carries groups of idle cells so that a later change to its logic
can be made in the metal layers alone. A group is a cluster of the cells
below, placed together, with one tie cell that holds every spare input of
the group low. The masters are LVT, the threshold voltage that synthesis
picks first, because a spare can never be swapped later without touching
the base layers, and the idle cells leak little. The delay cell is the only
hold fix that a metal-only change has.

=====  ====================  =====
type   master                count
=====  ====================  =====
flop   SDFHx1_ASAP7_75t_L    2
nand2  NAND2x1_ASAP7_75t_L   4
nor2   NOR2x1_ASAP7_75t_L    2
inv    INVx1_ASAP7_75t_L     2
ao22   AO22x1_ASAP7_75t_L    2
oai21  OAI21x1_ASAP7_75t_L   2
xor2   XOR2x1_ASAP7_75t_L    1
buf    BUFx2_ASAP7_75t_L     1
delay  HB1xp67_ASAP7_75t_L   1
tie    TIELOx1_ASAP7_75t_L   1
=====  ====================  =====

The groups are put in after global placement, before the scan chains are
stitched. Two kinds cover the spine's standard-cell area, and none goes into
the tile rows or within 6 um of a macro (its 2 um halo and 4 um more, so
that no group lands in a pin channel). Unit groups sit among the registers
that the ERROR_LINE change of release 1.4 reads or loads, since that change
is known and sizes them. Their places are the centres of a clustering of
those registers, so the groups follow where the registers are dense. Pitch
groups cover the rest of the spine, one in each bin of about 60 x 60 um,
at the free point nearest the bin's centre. A bin whose point lies within
30 um of a unit group gets none.

===========  ===================================
unit         touched registers
===========  ===================================
u_stream_in  row*, line_error*, write*
u_csr        read_data*, line_error_flag*, hold_*
===========  ===================================

The change takes up to 26 flops and about 60 gates. So the spares near its
registers are counted, on the routed top, against the limits below. A spare
is near a register when their centres lie within the unit reach of each
other (Manhattan distance). The trial mapping is the ERROR_LINE change
mapped onto the spares of a trial build of this base, and it gives the
cells that the change takes by type.

================  ======  ==============================================================
limit             value   meaning
================  ======  ==============================================================
unit reach        30 um   how near a spare must be to a touched register to count
unit flops        64      spare flops near the touched registers, at least
unit type factor  2       cells of each type near them, at least this times the trial mapping's
spine reach       95 um   largest distance from a standard-cell site of the spine to a spare flop
================  ======  ==============================================================

The spine reach follows from the pitch and the macros. Over the line SRAMs
the groups can only stand in the logic strip between the two SRAM rows,
since the 8 um channels along the tile rows lie in front of the tiles' pins
and within the clearance. A channel site there is up to 42 um of SRAM, 6 um
of clearance and 12 um of channel away from the strip across the spine, and
up to 30 um along it from its bin's group, about 90 um in all.

The trial mapping, on a trial build of this base with 36 unit groups, took
180 cells: 37 flops, 35 NAND2, 13 NOR2, 46 inverters, 5 AO22, 32 OAI21 and
12 buffers. Inverters are the scarcest type at two a group, and 92 of them
near the touched registers need 46 groups, so the base has 48. On the
released base the mapping took 174 cells, 48 of them inverters, exactly
half of those near the touched registers. A first
draft of the change, which registered only the erring stream's row (26
flops), missed setup at SS by 96 ps there, because its row select came from
the late error terms, so the change keeps both streams' rows and selects
one a cycle later. At SS the mapping took 20 ps from the paths through the
nets that it touches and 26 ps from the paths into the read data
registers. Those paths keep a setup reserve at SS in the base and in the
leakage ECO, where they are path classes of their own: 90 ps into the read
data registers, and 40 ps on the row counters and the line error flag.

Every spare input but the flops' clock and scan pins is tied to the group's
tie cell, and every output is left open. The combinational spares, the tie
cells and their nets are dont_touch, so that no repair takes them. The
spare flops stay free for the tree builder, which clocks them from an
ungated ``core_clk`` leaf near them, because a dont_touch flop stops it.
Their D is tied low and their scan enable is ``scan_en``. A spare flop
holds 0 from the first clock edge, so the four-state reset run sees no
unknown from it.

The spare flops are stitched into the 15 core chains, so that a flop which
a later change takes is already scanned and already flushed by the shift
simulation. They are dealt out evenly, the first chains west to east taking
one more where the count does not divide, and each chain's share is
ordered with the top's flops of its stripe. Left to the stripes, the dense
unit groups at the west end would all land on the few chains whose stripes
lie there. The chains stay balanced within one flop, and the shift
simulation takes their lengths from the stitch's report.

Apart from their scan connections, no spare drives a net, so equivalence
and the testbenches see no change. The leakage ECO leaves the spares at
their LVT masters. The tile gets no spares, because it is at 54% with
little room around the interpolators, and any tile change would be a new
base for all twelve copies.

Power grid
----------

The workload of run 16 draws 314.7 mW at TT, which is 450 mA on each rail at
0.7 V. Sign-off counts 8.11 mW for each tile, 5.5 mW for each line SRAM and
10 mW for each row store, and the rest is the top's own cells. It feeds each
rail at its M9 pins and takes 0.463 ohm a square for M5, 0.38 for M6 and
0.401 for M7 to M9. The top may drop 1.5% (10.5 mV) on each rail. The tile's
own drop, 0.18% against its 0.5%, comes on top of that.

=====  ====================================  ==========  =============
layer  shapes                                width (um)  pitch (um)
=====  ====================================  ==========  =============
M1 M2  rails on every row                    0.018       0.54
M5     straps over the logic                 0.12        5.4
M5     straps over each SRAM (macro grid)    0.12        2.7
M8     straps along x                        0.6         9.056
M9     straps along y, and the supply pins   1.6         8.0
=====  ====================================  ==========  =============

The pitch is that of one rail. VDD and VSS straps stand in pairs, 0.072 um
apart on M5 and 1.0 um apart on M8 and M9. Via stacks join every M5 strap,
the tiles' M5 pins included, to each M8 strap that crosses it, with a 78 nm
cut pitch on V5 to V7, and the M4 pins of the SRAMs reach the M5 straps over
them.

The tiles set where the M8 straps lie. Sign-off puts a tile's current, 11.6
mA a rail, at the middle of each of its 15 M5 straps a rail, 0.77 mA each,
so what counts is how far the nearest M8 crossing is from the tile's centre
line. A 0.12 um M5 strap has 3.9 ohm/um. With the earlier 16 um mesh the
nearest crossings in the south row were 6.7 um and 8.1 um away, 14 ohm in
parallel, and that gave the 12.2 mV (1.74%) of run 16 under u_tile_11. Now a
VSS strap runs just below the centre line of both tile rows and a VDD strap
just above it, 1.0 um apart. The rows are 217.35 um apart, and 24 steps give
the pitch of 9.056 um. Note that pdngen measures the offset to a strap's
centre, so the gap between the pair sits 0.3 um below the line. The nearest
VDD cut is therefore 0.2 um from it and the nearest VSS cut 0.8 um (0.9 and
3.2 ohm, or 0.7 and 2.5 mV). Half the strap width added to the offset would
centre the gap and bring both to about 1.6 mV.

The M8 width comes from the via stacks. The M6 pad of a stack is as tall as
the M8 strap it lands on, and M6 may be at most 640 nm tall and never an
even multiple of 64 nm. The 1.6 um straps broke that (M6.W.2), and their
stacks had 21 V7 cuts against 20 V6 cuts, so the end cuts stood outside the
M7 pad (V7.M7.EN.1). On a 0.6 um strap the pad is 600 nm tall, and V6 and V7
have 8 cuts each in the same rows, so every V7 cut has 11 nm of M7 above and
below it. Note that the step count matters here too. Near 9 um, other counts
leave some stacks part way on the end of a tile or SRAM strap, and those
again have V7 cuts outside the pad (90 stacks at 22 steps, 14 at 19).

A 0.6 um M8 strap has 0.67 ohm/um, so the M9 pitch is halved to 8 um and no
point of M8 is more than 4 um from M9. The M8 strap on a tile's centre line
takes most of that tile's current, 0.14 mA/um, and drops about 0.14 mA/um x
0.67 ohm/um x (8 um)^2 / 8 = 0.75 mV between two M9 straps (3 mV at 16 um).

A line SRAM draws 7.8 mA a rail through 56 M4 pins. At a 5.4 um pitch only
two or three M5 straps a rail cross it, about 3 mA each. At 2.7 um there are
six, and one of them drops about 1.3 mA / 42 um x 3.9 ohm/um x (9.056 um)^2
/ 8 = 1.2 mV between two M8 straps. The logic keeps its straps at 5.4 um.
Its worst places are the channel between the south tiles and the line
SRAMs and the logic above and below the first row store, whose short straps
meet only one or two M8 pairs.

We checked the grid before routing with OpenROAD's analyze_power_grid, on
run 16's placement and power with only the grid rebuilt. The table gives
the worst drop in each kind of load.

=========================  ========  ========
load                       VDD (mV)  VSS (mV)
=========================  ========  ========
tiles                      3.4       5.3
line SRAMs                 3.0       3.6
row stores                 2.4       2.4
logic                      5.7       5.6
whole rail                 0.81%     0.79%
=========================  ========  ========

On the routed top with this grid the sign-off command read 0.73% on VDD and
0.90% on VSS, both at clock buffers just beside the first row store.

The stacks cost routing on M6, because each M6 pad blocks the M6 tracks
under its M8 strap. That is 2 x 0.6 um of every 9.056 um, 13% of the M6
tracks, against 20% with the 1.6 um straps at 16 um. The SRAM straps take
about 13% of the M5 tracks over the SRAMs, twice as many as before.

Timing and threshold voltage
----------------------------

The known long paths are the window read and interpolation in the lanes,
the broadcast into twelve tiles, the cost return and 12-way minimum, the
x-5 move inside the loop, and SRAM read data (218 ps at typical, plus the
10% derate for a typical-only view). They are pipelined in the RTL until
placed timing at SS is within 5% of the period with scan, clock gates, OCV
and uncertainty in. Synthesis uses LVT first and RVT. SLVT is left to repair
and held to at most 28% of cells at each level at every stage.
