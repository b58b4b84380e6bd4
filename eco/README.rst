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
