Metal ECO of the top
====================

This folder holds the RTL change of release 1.4, which is made as a metal
ECO of the top (level pme_top-meco) and so stays out of rtl/. The frozen RTL
in rtl/ and the testbench in tb/ are not changed by it.

=====================  ====================================================================
file                   contents
=====================  ====================================================================
``error_line.patch``   ERROR_LINE at address 0x07 (*Atria-PME interface*, Registers
                       and Where requests meet), a unified diff against rtl/ for
                       ``patch -p1``
=====================  ====================================================================

The patch leaves every register and net of the frozen RTL as it is and puts
the new logic in two modules of its own, so that the ECO can synthesize it
alone:

* ``line_error_row`` in ``stream_in`` registers the row and stream of a line
  error beside ``line_error`` (``error_row``, ``error_ref``, ``error_tgt``).
  It takes the row counters and the two streams' error terms, loads in every
  cycle and has no reset, because its outputs are used only with
  ``line_error``.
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
===================  ==============================================================

The lock check is left to ``make function``, because it compares the
repository and not the copy. The testbench has no run for ERROR_LINE yet, so
``meco-function`` shows only that the patch leaves the existing behaviour
intact.
