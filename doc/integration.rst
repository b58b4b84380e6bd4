Atria-PME integration notes
===========================

These notes are for the team that places the engine in the SoC. The
behaviour at the ports and registers is in the interface document
(*Atria-PME interface*), and the design behind it in the specification
(*Atria-PME specification*).

Clocks and resets
-----------------

``core_clk`` must run at 1.06 GHz or slower and ``cfg_clk`` at 250 MHz or
slower. The two are asynchronous, and the only path between them is the
register port's handshake inside the block. Both resets are active low,
asynchronous, and must stay low for at least 20 ns while both clocks run.
Each reset is synchronized inside the block, so the SoC needs no reset
synchronizer of its own for them.

In scan shift both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are
high, and ``test_mode`` holds both internal resets released. Chains 0 to 14
shift on ``core_clk`` and chain 15 on ``cfg_clk``.

Streams and the register port
-----------------------------

The frame DMA sits beside the west edge, where all signal pins are. The
block's timing assumes 377 ps of input delay and 424 ps of output delay on
the streams, and 2.0 ns both ways on the register port, with a BUFx2 driver
and a 4 fF load on every pin.

Software writes the configuration, starts the reference, target and field
streams at the same frame, and then sets CTRL.ENABLE. After a core reset it
must do all of this again, because the reset clears the configuration. The
result stream must be taken as it comes; the block stalls while
``m_axis_field_tready`` is low and loses nothing.

Physical view
-------------

The top routes signals on M1 to M7 and carries its supply mesh on M8 and M9,
so the SoC's grid connects on M9 and may route over the block only above M9.
All signal pins are on the west edge on M4 and M6.

Hand-off views
--------------

The hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners,
netlist, SPEF and the SDC of each mode) come from the routed databases,
which the flow does not build yet. Today the flow writes the tile's LEF and
its Liberty views from the placed tile, for the top's placement. Figures
that rest on the SRAMs' typical-only views are estimates.
