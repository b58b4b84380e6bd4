Atria-PME design review
=======================

The plan was reviewed before design work by reading the requirements and the
plan alone and working concrete cases through it. Each finding below has a
case that fails without its fix. The first table holds the findings of the
first round (R1 to R14), the second those of a second reading of the plan
(S1 to S4), the third those found while the specification was made exact
(D1), and the fourth those of the same review of the SRAM clock gates of
release 1.2, on the requirements and the plan's section on them (R15 to
R17). The fifth holds the findings on the spare cells of release 1.3 and on
the ERROR_LINE register that release 1.4 builds from them in metal alone
(R18 to R24). Every serious finding has a test or run. Where that test or
run does not exist yet, the table says planned. Where a run is named, it is a
run of the top-level testbench (see the testbench notes) unless said
otherwise. The cases flow, edges, slanted, frames, refchange and limits run
inside the testbench runs ``cases`` and ``stress``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A flow anchor with v0 = +4.0 (or -4.0) needs row y+9 (or y-8), which
       the 16 target lines never hold while row y runs, so the generator
       waits forever.
     - serious
     - The window's row offset is clamped to -3..+2, and samples that reach
       no held pixel cost the threshold.
     - case ``flow`` (run ``stress``): pixels with v0 = +8 and -8 complete and match the model
   * - R2
     - The platform's SRAM models OR a write into the old word, so the row
       store's third row, the 11th reference line and the 17th target line
       read the OR of two lines.
     - serious
     - Every SRAM wrapper simulates with the project's own model, in which a
       write replaces the word.
     - runs ``workload`` and ``wide`` (more than 17 rows in total), checked
       pixel by pixel
   * - R3
     - The reference patch and weights are single-buffered. One more lane
       stage pairs pixel n's target with pixel n+1's reference, with no
       error flagged.
     - serious
     - The specification gives the port cycle of each reference beat and the
       lane cycle that reads it (section *Inside the tile*).
     - case ``refchange`` (run ``stress``: a reference that changes at every
       pixel), and the tile testbench, which changes the reference every pixel
   * - R4
     - A winner from x-5 on a plane with t1 = 0.25 is tested 1.25 pixels off
       and loses. An AND-masked LFSR only raises a term, and 0x7FF0 + 0x0020
       wraps.
     - serious
     - Neighbours are moved to this pixel. Perturbations are masked LFSR
       fields, sign-extended from the mask's top bit, and every sum
       saturates.
     - cases ``slanted`` (run ``cases``) and ``limits`` (run ``stress``); model unit tests of a move and a
       perturbation
   * - R5
     - A stereo anchor with t0 = 20.5 and t1 = 0.5 has 10 of its 25 samples
       outside a 10 x 12 window, and half of every stereo beat is unused.
     - serious
     - One beat per sample row, following the anchor: stereo one row of 24
       pixels, flow two rows of 12.
     - case ``slanted`` (run ``cases``); model check that the anchor's samples are held for
       slopes up to 1.5
   * - R6
     - cfg_rst_n low and csr_req raised: the core still performs the write. A
       cfg reset during a request changes address and data while the core
       samples them.
     - serious
     - A request flop cleared by the cfg reset captures we, address and data
       into holding flops without reset, and only these cross.
     - runs ``cfg_reset`` and ``reset_sweep``: access during the reset, and
       the reset in each cycle of the handshake
   * - R7
     - Core reset just after the acknowledge reached the first cfg_clk
       synchronizer flop: csr_ack pulses during the core reset with read data
       already cleared.
     - serious
     - Core reset clears the acknowledge path through a cfg_clk synchronizer
       (see S3), and the read data is held in cfg_clk flops.
     - runs ``core_reset`` and ``reset_sweep``: core reset in each cycle of a
       read; csr_ack rises only for an access finished before the reset, with
       the read data from before it
   * - R8
     - No height is known, so rows 1075 to 1079 wait for lines that never
       come, and a frame that waits for this one's output hangs.
     - serious
     - Width and height registers latched at frame start. Rows at or beyond
       the height count as present and read the last row.
     - every run ends with a frame that has none after it; ``workload``
       checks the last row
   * - R9
     - 12 tiles of 4 chains give 48 tile chains, but 15 top chains of three
       take 45, so about 2,700 flops have no scan port.
     - serious
     - Five chains per tile; each of the 15 core chains takes four tile chains
       and a top segment.
     - scan shift simulation through all 16 chains, and the chain count of
       the floorplan and scan check
   * - R10
     - West of the spine centre, 1,970 horizontal wires need almost all of
       M6, the only horizontal layer over the SRAMs.
     - serious
     - Candidates in two 48-bit beats, one broadcast trunk branched at each
       tile pair, the row store beside the generator: about 1,200 wires
       against about 2,800 tracks.
     - global-route overflow at that cut, from the first top placement
   * - R11
     - The top holds 4,600 to 5,800 candidate flops and 1,400 spine flops
       that no unit counted, so it comes to 19,000 to 22,000 cells.
     - serious
     - The generator keeps per pixel only what forms a candidate again, and
       the spine registers are a unit.
     - cell count by unit at the first synthesis, with LANES set from it
   * - R12
     - SRAM inputs need 50 ps of hold (55 ps with derate), and tile inputs are
       late by the tile's insertion delay, so every such pin misses hold at
       FF without a plan.
     - minor
     - The top's tree clocks SRAMs early where reads allow, and hold buffers
       are counted.
     - hold at FF after the top's clock tree, and flat hold across the levels
   * - R13
     - The farthest tile pin is about 340 um from the spine centre, not 270.
     - minor
     - 340 um is used for the broadcast budget.
     - placed timing of the broadcast into the corner tiles
   * - R14
     - An odd width leaves the last row store word unwritten, and a width
       under 16 lets the row store be written before its old row is read.
     - minor
     - Width is a multiple of 8 from 16 to 1,920, and the register value is
       clamped to that range.
     - case ``edges`` at width 16 (run ``cases``)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Flow with zero slopes, own v = 0.9, true v = 1.1. A candidate at 1.1
       needs rows y+dy+1 and y+dy+2, which no single beat holds, so all its
       samples cost the threshold and it never wins. In stereo a strict
       reading rejects every sample, because row y+dy+1 has zero weight but
       is never loaded.
     - serious
     - A sample combines the beats of its own row and the rows next to it, a
       pixel with zero weight is not needed, and one missing row takes the
       nearest held row (section *Which pixels a sample may use*).
     - model unit test of the example; tile testbench cases of partner
       substitution; case ``flow`` (run ``stress``)
   * - S2
     - A core reset alone at row 1075 of frame N, after the pixel streams have
       already sent the start of frame N+1, leaves the field one frame behind
       the images, or takes row 1075 as row 0. Nothing holds the streams
       while software configures the engine again.
     - serious
     - CTRL.ENABLE, which core reset clears, holds every input ``tready`` low.
       Software configures the engine and restarts the three streams at the
       same frame before setting it, and each stream drops beats until its
       first ``tuser``.
     - run ``core_reset``: reset in mid-frame, then a full case that matches
       the model
   * - S3
     - A completed access holds csr_ack high. Core reset asserts alone just
       before a cfg_clk edge and clears the acknowledge synchronizer
       asynchronously, so csr_ack falls inside the master's setup window.
     - serious
     - Only cfg_rst_n clears the cfg_clk flops asynchronously. Core reset
       reaches them through a cfg_clk synchronizer as a synchronous clear,
       and the read data is held in cfg_clk flops.
     - run ``core_reset`` (csr_ack changes only just after cfg_clk edges,
       checked by an assertion); crossing check of the sign-off command
   * - S4
     - Frame N stereo with 1,080 rows, frame N+1 flow with 540. The target
       stream can send frame N+1's first beat while the generator is at row
       1072, and mode, threshold, masks and weights were not latched at all,
       so a mode write switches the rest of frame N to flow.
     - serious
     - Every configuration register is copied into the active set at frame
       start, and a frame starts only after the previous frame has left the
       pipeline. The next frame's streams are not taken before that.
     - case ``frames`` (run ``cases``): three frames with different configuration, the next
       frame's configuration written during the current one

Found while making the plan exact
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan's flow beat starts at row y + dy + floor(t3 + t5 dy). With
       t3 = 0.05 and t5 = -0.1 the beats for dy = 0 and dy = 2 both need row
       y+1, and with dv/dy near -1 all five beats need the same two rows.
       One single-ported line then needs six to fifteen reads in a five-cycle
       slot, so the plan's three reads on each of ten lines do not hold.
     - serious
     - All five flow beats share the row offset clamp(floor(t3), -3, 2), so
       they hold ten consecutive rows, each line is read three times a slot,
       and the lanes combine beats (S1).
     - case ``flow`` (run ``stress``); the line read schedule in the window
       loader
   * - D2
     - Rows that clamp at the top or bottom image edge put several stereo
       beats on one line: pixel (100, 0) with t2 = 0x7FFF needs row 0 at
       columns 81, 85 and 89 for beats 0, 1 and 2, twelve reads of one line
       in a slot under a per-beat read scheme. The loader stalled, and the
       64 x 24 workload ran at 5.87 cycles per pixel.
     - minor
     - Each line is read once per slot over the union of its beats' words
       (at most five), and every beat takes its pixels from that read.
     - run ``workload``: FIGURE cycles_per_pixel 5.000

SRAM clock gating (release 1.2)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - A gate enable stuck at 1 (a wrong enable term, a mutant, or the test
       enable high in func) still gives correct data, because ``ce_in``
       keeps its own connection. No functional check sees it, and the SRAM
       draws its ungated clock power again.
     - serious
     - Every own bench run checks at each SRAM that its clock pin pulses in
       exactly the cycles in which ``ce_in`` is high, and a power count
       fails when the SRAMs draw more than 25 mW on the workload.
     - the bench check bound at each SRAM, in every own bench run on RTL
       (``make sram-clocks``) and on netlists (``sram-clocks-netlist``),
       with the bad case ``sram-clocks-bad`` (one enable held high); the
       SRAM power count (``sram-power``, bad case ``sram-power-bad``), part
       of ``make signoff``; for an enable that rises with its gate, the
       unused-read check of ``make sram-access`` against the
       specification's table (*SRAM clock gating*, *Unused reads*), with
       the bad case ``sram-access-enable-bad`` (the row store's
       ``read_hit`` stuck at 1), also part of ``make signoff``
   * - R16
     - The power estimate counted the row store as one read and half a
       write per slot, where the plan's memory table gives one read and one
       write per two pixels. Recounted with that table, stereo needs about
       4.4 SRAMs' worth of clock edges in an average cycle.
     - minor
     - Text corrected (specification, *SRAM clock gating*). This design reads
       the row store once a pixel (specification, *Memories*), which gives
       about 4.5 SRAMs' worth, about 13 mW. The estimate of 12 to 15 mW,
       the 25 mW target and the 55 mW saving stand.
     - the measured access shares of each SRAM on the workload
       (``make sram-access``)
   * - R17
     - An enable register without a reset, or with one that acts late,
       leaves a gate's latch unknown in reset, so its SRAM sees unknown
       clock edges while the four-state run, which checks only the control
       outputs, still passes. The generator cleared the registers behind the
       row store enables on its registered copy of the core reset, so the
       row store's gated clocks were still unknown at the second edge of
       reset.
     - minor
     - Every register that decides a gate enable has a reset, and the
       generator's ``win_valid``, ``above_valid``, ``read_wait`` and
       ``read_column`` clear on the core reset as well (specification,
       *SRAM clock gating*).
     - the four-state reset run (``make reset-x``), which checks each SRAM's
       gated clock and ``ce_in`` for unknowns from the end of the first
       reset cycle, with the bad case ``reset-x-enable-bad``, which takes
       the reset off one enable register

Spare cells and the ERROR_LINE ECO (releases 1.3 and 1.4)
---------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - The ERROR_LINE change needs 26 flops. Two-flop groups on a 30 um grid
       over ``u_csr`` and ``u_stream_in`` and a 60 um grid around them give
       about 9 groups there (18 flops and 18 AO22) against about 37
       two-input selects, so release 1.4 would need new base layers.
     - serious
     - The spares around those units are sized from the change: at least 64
       flops within 30 um, and twice each cell type that a trial mapping of
       the change takes. The trial mapping runs on a trial build of release
       1.3 before that base is released.
     - ``make -f flow/Makefile spares`` counts the spares by type within
       30 um of each unit's touched registers on the routed top and ECO top
       against twice the trial mapping (run 55: 96 flops, 96 inverters
       against 48 taken), and the trial mappings are in the run record
       *Spare cells at the top*. Its bad case drops the unit groups.
   * - R19
     - A metal-only join puts one more gate and a detour on the register
       port's read data paths. These have been setup-critical (about +24 ps
       by the review's reading, which names no run; on the ECO top of layout
       run 48 the worst setup path is one of them, at +19.5 ps), after the leakage ECO
       swapped cells there to RVT, which metal cannot undo. RVT spares would
       be slower still.
     - serious
     - Spares are LVT. From release 1.3 on, the paths that the change
       touches keep a setup reserve at SS in the base layout and in the
       leakage ECO, sized from the trial mapping.
     - the reserves' figures are in the run record *Spare cells at the
       top*. Run 58's record run of ``pme_top-meco`` passes setup at SS
       and FF; the read data registers keep +135.7 ps at SS and the worst
       touched path +33.2 ps (run record *The metal ECO top*, with each
       class against sign-off's slack check in run 57)
   * - R20
     - A line error arrives in the cycle of the write that clears
       LINE_ERROR. The set wins and LINE_ERROR stays 1, but a capture gated
       by the present flag misses the error and the write clears
       ERROR_LINE. LINE_ERROR then reads 1 with ERROR_LINE 0, and every
       later error is refused.
     - serious
     - ERROR_LINE follows LINE_ERROR's next state, not its present one.
     - ``make meco-bench``: the ``error_line`` run puts the error edge from
       two cycles before to two after the clearing write, requires -1, 0
       and +1 to be seen, and checks at every read pair that LINE_ERROR is
       set exactly when REF or TGT is. ``make meco-bench-bad`` kills the
       mutant ``capture_flag_only``, which is this fault
   * - R21
     - Mapping the whole fan-in cone of each changed read data bit takes in
       the resynthesized read multiplexer, several hundred cells of types
       that no spare provides.
     - serious
     - The ECO keeps the frozen logic and maps only the new logic, with the
       spare masters as its library. The patched RTL is synthesized for the
       equivalence check alone.
     - runs 58 and 59: the sign-off command's equivalence of ``pme_top-meco``
       against the netlist of the patched RTL (``make meco-synth``) and its
       check that the base layers, pins, pin order and outline are release
       1.3's ECO top's, both in the whole record run and again in the
       release run
   * - R22
     - The gate count took the resets as asynchronous at the flops, which a
       spare flop without a reset pin could not follow. The design's flops
       reset synchronously, so this does not arise, but the count left out
       the reset term.
     - minor
     - ERROR_LINE resets synchronously, and the reset term is counted among
       the change's gates.
     - ``make meco-bench``: core reset alone and with ``cfg_rst_n`` while
       ERROR_LINE holds an error, and the mutant ``no_core_clear``.
       ``make -f flow/Makefile reset-x-meco`` on the ECO netlist of runs 58
       and 59:
       ERROR_LINE reads 0 after both resets, and its bad case, the core
       reset cut from the spares, leaves ERROR_LINE's 13 bits unknown. The
       22 row copies stay unknown until the first frame
       (``reset-x-meco-all`` fails, a listed miss)
   * - R23
     - A frame of 2,160 rows would wrap the 11-bit ROW field.
     - minor
     - None needed, because the height is clamped at 2,047 (interface,
       *Registers*).
     - ``make meco-bench``: the ``error_line_tall`` run has a 2,047-row
       frame with errors at rows 0, 0x2AA, 0x555 and 0x7FE, and kills the
       mutant ``row_bit10_low``
   * - R24
     - Spare flops drive the next scan input, so release 1.3 changes the
       chain lengths, and dense groups at the west end would land on the
       few chains there.
     - minor
     - Spare flops are spread evenly over the 15 core chains, and the chain
       lengths that the checks expect are updated.
     - on release 1.3 (run 55): the scan shift simulation through all 16
       chains of the routed top, whose stitch deals 8 or 9 spare flops to
       each core chain, and the floorplan and scan check of the placed top
       (chains of 942 to 944 top flops besides their tile chains). On
       release 1.4's ECO netlist (runs 58 and 59), ``make -f flow/Makefile
       scan-sim-meco`` shifts all 16 chains at those lengths, with the 37
       spare flops that the change takes each on one chain; its bad case
       ties one taken flop's scan enable low
