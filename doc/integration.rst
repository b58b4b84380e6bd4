Atria-PME integration notes
===========================

These notes are for the team that places the engine in the SoC. The
behaviour at the ports and registers is in the interface document
(*Atria-PME interface*), and the design behind it in the specification
(*Atria-PME specification*). Figures come from release 1.4 (commit f6392e2,
run 59): the hand-off folders that its ``make signoff`` wrote, and its
release sign-off runs of the ECO levels, unless a line says otherwise.
Release 1.4's metal ECO top (``pme_top-meco``), with the ECO tile
(``pme_tile-eco``), is the level to integrate. Where a figure is given
once, it holds for both ``pme_top-eco`` and ``pme_top-meco``; run 59
repeated every figure of release 1.3's levels.

Changes from release 1.2
------------------------

Release 1.3 keeps release 1.2's RTL, ports, pins, outline and tile, byte for
byte. The top's base layout carries spare cells for a later change in the
metal layers alone:

- 62 spare groups, 1,116 cells (1.6% of the top's cells): 48 unit groups
  around the register port and the stream inputs, and 14 groups along the
  spine (specification, section *Spare cells*). Each group's inputs are
  tied low to a tie cell of its own, and its outputs are open.
- The 124 spare flops are scan flops on ``core_clk``, and each sits on a
  core chain. Chains 0 to 14 are now 3,358 or 3,359 flops long (release
  1.2: 3,350 or 3,351); chain 15 is unchanged at 62.
- The leakage ECO keeps setup reserves at SS on the paths that the later
  change touches: 90 ps into the read data registers, 60 ps on the row
  counters, line error, write strobe and holding registers, 40 ps on the
  port paths and 30 ps on the SRAM paths. It swapped 4,634 cells to RVT
  (77.0% RVT).
- The hand-off SPEF, Liberty and LEF are those of the new layout. Port
  skew at SS fell from 34.7 to 24.0 ps, and the port registers are clocked
  at a mean of 517 ps after the pin (550 ps in release 1.2).

Changes from release 1.3
------------------------

Release 1.4 is release 1.3's ECO top (``pme_top-eco``) with the ERROR_LINE
register added in the metal layers alone, on the spare cells of its base
layout. The tile, the ECO tile and the frozen top are release 1.3's. The
metal ECO top is built into ``build/pme_top_meco/handoff`` with the same
views as the ECO top. It differs from ``pme_top-eco`` in three ways:

- Register map. ERROR_LINE (0x07, read only, reset 0) gives the row of the
  first line error since LINE_ERROR was last cleared, with a bit for the
  stream that carried it (interface, *ERROR_LINE*). In ``pme_top-eco``
  address 0x07 reads zero. Nothing else in the register map changes. The
  row bits are unknown after reset until the first frame start; they are
  read only while LINE_ERROR is set, which reset clears, so a line error
  before the first frame start would report an unknown row.
- Spare cells. The change takes 174 of the 1,116 spare cells (37 flops, 34
  NAND2, 11 NOR2, 48 inverters, 4 AO22, 34 OAI21 and 6 buffers), all at the
  west end, and reroutes 265 nets. Every cell keeps its master and place,
  and the pins, pin order, outline and base layers are ``pme_top-eco``'s.
  The taken spare flops stay on their chains, so the chain lengths do not
  change. The GDS, netlist and SPEF are the new ones; the SPEF comes from
  OpenROAD's extraction, as sign-off's does.
- Timing. The paths that the change touches keep at least +33.2 ps of
  setup at SS (the core reset into the mask registers, +57.2 ps before),
  and the joins of ERROR_LINE's bits into the read data registers +157.4
  ps. The write strobe into the mask registers' clock gates is at +55.2
  ps. Setup at SS (+24.6 ps) and hold at FF (+7.6 ps) are those of
  ``pme_top-eco``; setup in shift at SS fell from +389.7 to +249.0 ps on
  the read data registers. Port skew at SS is 22.7 ps (24.0 ps in
  ``pme_top-eco``), with the port registers clocked at a mean of 518 ps
  after the pin. The RVT share stays at 77.0%, and workload power at TT is
  234.7 mW in both.

Changes after release 1.4
-------------------------

The constraints time ``scan_en`` in shift, which release 1.4's held
constant there (section *Scan*). The layouts of all five levels are
release 1.4's, byte for byte, and run 61 (commit d9cc745) signed them off
again with the new constraints. The hand-off's ``pme_top_shift.sdc`` and
``pme_tile_shift.sdc`` now leave ``scan_en`` free and give it the shift
budget, at the top against both clocks. In shift the register port's
crossing bound is two ``core_clk`` periods less 86 ps at the shift period
(19.9 ns), so setup in shift at SS is now set by the reset bound of
``core_rst_n`` (+910.6 ps) and no longer by the read data registers. Every
other figure in these notes is unchanged.

What is delivered
-----------------

``make -f flow/Makefile handoff eco-handoff`` collects the views of each
level in a folder of its own, and ``make -f flow/Makefile
top-meco-handoff`` those of the metal ECO top, after ``make meco-project
meco-synth`` (``make signoff`` runs all of them). The metal ECO top and the
ECO tile are the ones to integrate; the other levels are kept so that the
ECOs can be rebuilt from them.

==========================  ==================================================
folder                      contents
==========================  ==================================================
build/pme_top_meco/handoff  the metal ECO top, to integrate: ``pme_top.gds`` (the
                            tiles merged in), ``pme_top.lef``, Liberty at SS, TT
                            and FF, ``pme_top.v``, ``pme_top.spef``, both SDCs
                            and ``vt_mix.rpt``, as for the ECO top below
build/pme_top_eco/handoff   ``pme_top.gds`` (the tiles merged in), ``pme_top.lef``,
                            Liberty at SS, TT and FF (``pme_top_slow.lib``,
                            ``_typical``, ``_fast``), ``pme_top.v``, ``pme_top.spef``,
                            ``pme_top_func.sdc``, ``pme_top_shift.sdc`` and the
                            threshold-voltage report ``vt_mix.rpt``
build/pme_tile_eco/handoff  the same for the ECO tile, for flat timing of the top
build/pme_top/handoff       the frozen top, as the ECO top without ``vt_mix.rpt``
build/pme_tile/handoff      the frozen tile
==========================  ==================================================

Each Liberty view holds one corner and was written in a session of its own,
from constraints without the port driving cells. Paths through the SRAMs use
their typical-only views at every corner, so those figures are estimates.

Physical view
-------------

The top is 542.81 x 304.83 um (165,464 um2). Signals route on M2 to M7, and
the supply mesh runs on M8 and M9 above it, so the SoC may route over the
block only above M9. All 513 signal pins are on the west edge, on M4 and M6,
beside the spine.

Supply
   VDD and VSS come in at the block's M9 pins: straps 1.6 um wide along y at
   an 8 um pitch, VDD and VSS 1.0 um apart, over the whole block. The SoC's
   grid must land on every M9 strap, or at least often enough along each
   that no point of the block is further than 8 um from a feed. At the
   sign-off workload (0.943 ns, 235 mW at TT) the top's own static drop is
   0.59% on VDD and 0.75% on VSS fed over all its M9 pins, within its 1.5%
   budget, and each tile adds 0.18% of its own within 0.5%. A feed that is
   sparser than the pins adds to these.

Clocks and resets
-----------------

``core_clk`` must run at 1.06 GHz or slower and ``cfg_clk`` at 250 MHz or
slower. The two are asynchronous, and the only path between them is the
register port's handshake inside the block. At SS the 464 ``core_clk``
port registers of the metal ECO top are clocked at a mean of 518 ps after
the pin, none more than 22.7 ps from that mean (sign-off; 462 registers, a
mean of 517 ps and 24.0 ps in the ECO top), which the port budgets below
already count from. The SoC's
tree should reach the ``core_clk`` pin with no more skew against the DMA's
flops than the port budgets leave.

Both resets are active low, asynchronous, and must stay low for at least
20 ns, five ``cfg_clk`` cycles and 21 ``core_clk`` cycles, whichever is
longest, with both clocks running. Each is synchronized inside the block, so
the SoC needs no reset synchronizer of its own for them.

The three ``s_axis_*_tready`` outputs and ``m_axis_field_tvalid`` are gated
by the synchronized core reset, which asserts asynchronously. They therefore
fall between ``core_clk`` edges when ``core_rst_n`` is asserted. The DMA's
stream interfaces must be reset together with the engine, or must treat
these four outputs as asynchronous while ``core_rst_n`` is low.

Port budgets
------------

Every pin is timed with a BUFx2 driver and a 4 fF load.

============================  ======  ===========  ============
ports                         mode    input delay  output delay
============================  ======  ===========  ============
``s_axis_*``, ``m_axis_*``    func    377 ps       424 ps
``csr_*``                     func    2.0 ns       2.0 ns
``scan_in``, ``scan_out``     func    like inputs  like outputs
every port                    shift   4.0 ns       4.0 ns
============================  ======  ===========  ============

The scan ports take the budgets of their clock's other ports in func. In
shift ``scan_en`` has its budget against both clocks, because it reaches
flops of both.

The frame DMA must sit beside the west edge to meet the stream budgets.

Scan
----

In shift both clocks run at 10 ns and ``test_mode`` is high, which holds
both internal resets released. ``scan_en`` is high while the chains shift
and low for a capture edge. There are 16 chains.
Chains 0 to 14 shift on ``core_clk``: each enters through two plain head
stages, passes four tile chains and ends on the top's own flops, 3,358 or
3,359 flops long, the spare flops of the base layout included. Chain 15
holds the 62 ``cfg_clk`` flops. A chain returns
its input inverted when it holds an odd number of scan flops; the flow's
``3_place_scan.txt`` gives each chain's length and polarity.

``scan_en`` reaches its loads through a buffer tree of about 1,300 buffers.
In shift it is timed like the other ports, with 4.0 ns of input delay at
10 ns against each clock, to every scan flop's enable, scan mux, clock gate
test enable and tile ``scan_en`` pin (51,123 endpoints with the tiles
flat). At SS a change reaches the last of them 3.31 ns after the port,
with 2.48 ns of setup slack, and at FF the first of them 0.36 ns after the
port, with 0.34 ns of hold slack (flat timing of the metal ECO top, run
61). The tester must therefore change ``scan_en`` between the clock edge
and 4.0 ns after it, both counted from the mean clock arrival at the
registers like every port budget.

Software
--------

Software writes the configuration, starts the reference, target and field
streams at the same frame, and then sets CTRL.ENABLE. After a core reset it
must do all of this again, because the reset clears the configuration. The
result stream must be taken as it comes; the block stalls while
``m_axis_field_tready`` is low and loses nothing.
