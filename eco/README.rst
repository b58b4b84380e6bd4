Metal ECO of the top
====================

This folder holds the RTL change of release 1.4, which is made as a metal
ECO of the top (level pme_top-meco) and so stays out of rtl/, and the
testbench change that checks it. The frozen RTL in rtl/ and the testbench in
tb/ are not changed by either.

=======================  ==================================================================
file                     contents
=======================  ==================================================================
``error_line.patch``     ERROR_LINE at address 0x07 (*Atria-PME interface*, Registers
                         and Where requests meet), a unified diff against rtl/ for
                         ``patch -p1``
``error_line_tb.patch``  the ERROR_LINE runs of the top testbench and their README
                         section, a unified diff against tb/
``mutants/``             mutants of the ERROR_LINE logic, each a unified diff against
                         the patched RTL, which the ERROR_LINE runs must fail on
=======================  ==================================================================

The patch leaves every register and net of the frozen RTL as it is and puts
the new logic in two modules of its own, so that the ECO can synthesize it
alone:

* ``line_error_row`` in ``stream_in`` registers both streams' rows and
  which stream erred beside ``line_error`` (``error_tgt_row``,
  ``error_ref_row``, ``error_ref``, ``error_tgt``). It takes the row counters
  and the two streams' error terms, loads in every cycle and has no reset,
  because its outputs are used only with ``line_error``. It keeps both rows
  rather than the erring one, because a select by the error terms sat on
  their late path: on a trial build the spares for that select missed setup
  at SS by 96 ps. ``error_line`` picks the row by the registered stream bits
  instead, which arrive a cycle early.
* ``error_line`` in ``csr`` holds ERROR_LINE with its synchronous core reset
  and its capture and clear terms from ``line_error``, ``line_error_flag``
  and ``clear_line_error``. It decodes ``hold_addr`` at 0x07 and gives the
  register as ``error_line_word``, zero at every other address.

``csr`` then loads ``read_data`` with ``register_value | error_line_word``.
The frozen read mux gives zero at 0x07, so this OR is exact, and it adds one
join in front of each read data bit that ERROR_LINE uses ([10:0], [12] and
[13]).

Make targets
------------

===================  ==============================================================
target               what it does
===================  ==============================================================
``meco-rtl``         copies rtl/ to build/meco/rtl and applies the patch there. It
                     fails if a hunk is rejected or needs an offset or fuzz, if the
                     patched top does not elaborate without a warning, and if its
                     lint differs from that of rtl/.
``meco-function``    runs the sign-off command's design, bench, coverage and mutant
                     checks on a copy of the project in build/meco with the patched
                     RTL and the locked testbench as it is, and then the nine top
                     bench runs in the simulator with the input checks bound, as
                     ``make conditions`` does.
``meco-synth``       synthesizes the patched top as the flow synthesizes the top,
                     into build/meco/synth, as the reference of the ECO's equivalence
                     check and not for layout. It also synthesizes the two new
                     modules alone and lists their cells in
                     build/meco/units/new_logic.txt. ``MECO_TILE_LIB`` names the
                     tile's Liberty if it is not in build/pme_tile.
``meco-bench``       copies tb/ to build/meco/bench and applies
                     ``error_line_tb.patch`` there, with the same checks as
                     ``meco-rtl``. The patched bench then runs ``error_line``,
                     ``error_line_tall`` and the nine bench runs on the patched RTL,
                     with the input checks bound.
``meco-bench-bad``   runs ``meco-bench``, then applies each mutant to its own copy
                     of the patched RTL in build/meco/mutants and runs the two
                     ERROR_LINE runs on it. It passes only if every mutant changes
                     exactly one file and makes a run fail with the message on the
                     second line of its patch.
===================  ==============================================================

The lock check is left to ``make function``, because it compares the
repository and not the copy. ``meco-function`` runs the locked testbench,
which has no ERROR_LINE run, so it shows that the patch leaves the existing
behaviour intact, and ``meco-bench`` checks ERROR_LINE itself.

Mutants
-------

Each mutant changes one thing that the interface rules out, and the run and
line that kill it are the first failure of ``make meco-bench-bad``. A mutant
that survives is answered with a better case, not a weaker mutant.

========================  ================================================  =======================================================
mutant                    change                                            first failure (``error_line`` unless named)
========================  ================================================  =======================================================
``capture_flag_only``     an error is taken only while LINE_ERROR is        target error at row 8, error edge 0 edges from the
                          clear, so one in the cycle of the clearing        clearing write: LINE_ERROR 1 with ERROR_LINE 00000000
                          write is lost
``later_errors_replace``  every error is taken                              a second and a third error while LINE_ERROR is set:
                                                                            ERROR_LINE reads 00001005, expected 00001002
``clear_keeps``           the clearing write leaves ERROR_LINE              clear after the reference error at row 0: LINE_ERROR 0
                                                                            with ERROR_LINE 00001000
``no_core_clear``         core reset leaves ERROR_LINE (the flops start     first read after core reset: ERROR_LINE reads
                          at zero)                                          0000200a, expected 00000000
``cfg_reset_clears``      ``cfg_rst_n`` clears ERROR_LINE                   first read after cfg_rst_n: ERROR_LINE reads
                                                                            00000000, expected 00001003
``decode_06``             decoded at 0x06                                   reference error at row 0: LINE_ERROR 1 with
                                                                            ERROR_LINE 00000000
``decode_08``             decoded at 0x08                                   the same
``reference_priority``    the reference row is kept when both streams err   both streams in one cycle, rows 9 and 12: ERROR_LINE
                                                                            reads 00003009, expected 0000300c
``one_stream_bit``        only TGT is set when both streams err             both streams in one cycle, rows 9 and 12: ERROR_LINE
                                                                            reads 0000200c, expected 0000300c
``row_bit0_high``         ROW bit 0 stuck at 1                              reference error at row 0: ERROR_LINE reads 00001001,
                                                                            expected 00001000
``row_bit10_low``         ROW bit 10 stuck at 0                             ``error_line_tall``, target error at row 1365:
                                                                            ERROR_LINE reads 00002155, expected 00002555
``row_late``              ROW taken a cycle after REF and TGT               reference error at row 3 meeting a read: ERROR_LINE
                                                                            reads 00001000, expected 00001003
========================  ================================================  =======================================================

``row_late`` shows why a read must meet a capture: it differs from the ECO
only in the cycle after a capture, and only the read whose access edge
falls there sees the torn word. ``row_bit10_low`` needs a row of 1,024 or
more, which only the tall frame has. With four threads for each simulation,
``make meco-bench`` took 67 s, 42 s of it in ``meco-rtl``, and ``make
meco-bench-bad``, which runs both first, took 64 s and 74 s in two runs.

Layout of the ECO
-----------------

The ECO is made on release 1.3's leakage ECO top (``build/pme_top_eco``),
and every step writes only into ``build/pme_top_meco``. No cell is added,
removed, moved or resized. The spare groups that release 1.3 placed
(``flow/pme_top/spares.tcl``) supply every gate and flop.

=====================  ==========================  ==========================================
step                   script                      result
=====================  ==========================  ==========================================
frozen nets            flow/meco/frozen_nets.tcl   ``frozen_nets.txt``, budgets as an SDC
logic on the spares    synthesis (see tools/)      ``error_line_logic.v``
spares taken           flow/meco/spares.tcl        ``6_1_spares.def``, ``spares.rpt``
held route             flow/meco/held_route.tcl    ``6_2_route.def``
splice                 flow/meco/splice.py         ``6_final.def``
database, extraction   flow/meco/final.tcl,        ``6_final.odb``, ``.v``, ``.spef``
                       extract.tcl (OpenROAD)
=====================  ==========================  ==========================================

The frozen nets are found by the pins of the registers around the change,
never by net name. The scan flops have only QN, so every register output
comes in inverted:

=========================  ==================================================
input of the new logic     frozen net
=========================  ==================================================
``tgt_row_n``,             QN of ``u_stream_in.row[0]`` and ``row[1]``
``ref_row_n``
``tgt_error_term``,        the nets of each AND term of the gate that loads
``ref_error_term``         ``u_stream_in.line_error``, told apart by the
                           stream ports in their fan-in
``line_error_n``           QN of ``u_stream_in.line_error``
``line_error_flag_n``      QN of ``u_csr.line_error_flag``
``request_seen_n``,        QN of ``u_csr.u_request_sync.stage2``,
``done_n``                 ``u_csr.done``
``hold_we_n``,             QN of the cfg_clk holding flops
``hold_addr_n``,
``hold_wdata_1_n``
``rst_n``                  the OR after the core reset synchronizer
``read_value_N``           D net of ``u_csr.read_data[N]``, N = 0 to 10, 12, 13
=========================  ==================================================

``flow/meco/error_line_logic.sv`` wraps the two new modules with these
ports and repeats the patch's lines in ``csr``. It is synthesized with the
spare masters as its only library, the plain flop standing for the spare
scan flop. Each cell then takes the nearest free spare of its master, in
four rounds. A cell with frozen pins is placed near their mean, the joins
first, because the frozen paths are the tight ones, and any other cell near
the mean of the cells it connects to. The D pin of each ``read_data``
register moves to the output of its join. A new flop drives its spare's
scan chain net, which keeps its chain load, and constant inputs stay on the
group's tie net. Synthesis sees no wire, so a touched net whose spares lie
more than 40 um from its driver gets a spare buffer before each cluster of
them.

The router moves untouched neighbours to make way when it routes a
change, even under dont_touch. On the trial build 344 nets moved, and one
frozen path lost 4.5 ps at SS. The held route therefore runs in a scratch
session from the DEF in which every other net is special, with its wires as
special wires. Where those held wires leave violations, the nets within
0.5 um of them are freed, and the route runs again, up to three passes.
``splice.py`` then puts the wiring of the touched and freed nets into the
spare step's DEF, whose other nets keep the base's wiring byte for byte.

Running the layout
------------------

From the repository root, with release 1.3's levels in ``build``::

   make -f flow/Makefile THREADS=4 top-meco top-meco-timing
   make -f flow/Makefile THREADS=4 top-meco-handoff
   make meco-project meco-synth
   signoff run signoff/pme_top_meco.toml -j 8 --out build/signoff/pme_top_meco
   make -f flow/Makefile THREADS=4 own-checks-meco own-checks-meco-bad top-meco-compare

``make signoff`` runs all of these as its fifth level. ``top-meco-timing``
times the ECO and the base from their DEFs with OpenROAD's extraction and
timer, which sign-off runs, and the base's own database as the leakage ECO
left it, in func and shift at SS and FF, and fails on any miss of the ECO.
``6_final_timing.rpt`` also gives the touched paths and each joined bit
through its frozen read mux. ``top-meco-compare`` sets every endpoint of
the stage beside sign-off's slack check of ``pme_top-eco`` and
``pme_top-meco`` (run record *The metal ECO top*). ``make meco-synth``
gives the reference of the equivalence check. The sign-off configuration
``signoff/pme_top_meco.toml`` names the patched RTL and testbench in
``build/meco`` through ``designs/pme_top_meco.json``, and the testbench
patch for ERROR_LINE goes onto that copy.

Results on the trial build
--------------------------

These are from release 1.3's trial build (``trial13a``), base and metal ECO
both timed from their DEF before the stage took the cut resistances and
OpenROAD's extraction and timer (run record *The metal ECO top*), so they
read some paths lower than sign-off does. The results on release 1.3
itself are in that run record.

==================================  ==================  ==================
figure                              base                metal ECO
==================================  ==================  ==================
spares taken                                            180: 37 flops,
                                                        12 buffers
cells added, removed or moved                           0
nets routed again                                       336: 264 touched,
                                                        72 freed
setup at SS, func                   +6.4 ps             +4.9 ps
setup at SS, touched paths          +46.0 ps            +25.7 ps
setup at SS, into read data         +136.8 ps           +110.4 ps
hold at FF, touched paths           +10.3 ps            +8.4 ps
setup and hold at FF, func          +251.5 / +8.0 ps    +250.5 / +7.9 ps
setup at SS and FF, shift           +339.7 / +926.3 ps  +235.6 / +926.2 ps
RVT and SLVT share                  77.1% and 12.7%     77.1% and 12.7%
==================================  ==================  ==================

A read path through its join lost 26 to 61 ps at SS, the most on bit 13.
The worst setup at SS now lies outside the change, on
``u_field_io.res_free[3]``, whose path lost 1.5 ps with no net of it
touched or moved. Coupling to new wires is the likely cause, which was not
checked. Sign-off's frozen check passed with the base layers, pins, pin
order and outline unchanged, and its equivalence check proved the ECO's DEF
equal to the patched top's synthesis.

The patch as first committed selected the erring stream's row in
``line_error_row``, by ``error[0]``. That select reaches the frozen
``line_error`` gate with 46 ps to spare, and the spares added a NAND, an
inverter driving all eleven selects, an AO22 and an inverter after it, so
the 11 ``error_row`` flops missed setup at SS by 87.8 ps. Synthesis, which
sees no wire, had put that path at +27 ps. The patch now keeps both rows
and lets ``error_line`` choose by the registered stream bits, for 11 more
flops.

The testbench and the whole sign-off run of the level on release 1.3 are in
the run record *The metal ECO top*.
