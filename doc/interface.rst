Atria-PME interface
===================

This is what the engine shows at its ports and registers. The arithmetic
behind the results is in the specification (*Atria-PME specification*).

Ports
-----

=============================  =====  =========  ==============================================
port                           dir    clock      meaning
=============================  =====  =========  ==============================================
core_clk                       in     -          engine clock, 943 ps
core_rst_n                     in     async      engine reset, active low
cfg_clk                        in     -          register port clock, 4.0 ns
cfg_rst_n                      in     async      register port reset, active low
s_axis_ref_tdata[63:0]         in     core_clk   eight reference pixels, pixel i in [8i+7:8i]
s_axis_ref_tvalid              in     core_clk
s_axis_ref_tready              out    core_clk
s_axis_ref_tlast               in     core_clk   last beat of a line
s_axis_ref_tuser               in     core_clk   first beat of a frame
s_axis_tgt_tdata[63:0]         in     core_clk   eight target pixels
s_axis_tgt_tvalid              in     core_clk
s_axis_tgt_tready              out    core_clk
s_axis_tgt_tlast               in     core_clk
s_axis_tgt_tuser               in     core_clk
s_axis_field_tdata[127:0]      in     core_clk   a pixel's hypothesis in [95:0]; [127:96] unused
s_axis_field_tvalid            in     core_clk
s_axis_field_tready            out    core_clk
s_axis_field_tlast             in     core_clk
s_axis_field_tuser             in     core_clk
m_axis_field_tdata[127:0]      out    core_clk   result: hypothesis [95:0], cost [111:96], flags [127:112]
m_axis_field_tvalid            out    core_clk
m_axis_field_tready            in     core_clk
m_axis_field_tlast             out    core_clk   last pixel of a line
m_axis_field_tuser             out    core_clk   first pixel of a frame
csr_req                        in     cfg_clk    request, held high until csr_ack
csr_we                         in     cfg_clk    1 write, 0 read
csr_addr[7:0]                  in     cfg_clk    word address
csr_wdata[31:0]                in     cfg_clk
csr_rdata[31:0]                out    cfg_clk    valid while csr_ack is high after a read
csr_ack                        out    cfg_clk    acknowledge, held high until csr_req falls
scan_en                        in     both       scan shift enable, low in func, timed against both clocks in shift
test_mode                      in     static     test mode: holds the resets released
scan_in[15:0]                  in     core_clk   scan chain inputs (chain 15 on cfg_clk)
scan_out[15:0]                 out    core_clk   scan chain outputs
=============================  =====  =========  ==============================================

The result flags hold the winning candidate's index (0 to 11) in [115:112]
and zero elsewhere. Result pixels leave in raster order.

Streams
   The streams follow AXI4-Stream: a beat transfers on a ``core_clk`` edge at
   which ``tvalid`` and ``tready`` are both high. A source may raise ``tvalid``
   in any cycle, also in the first cycle after a reset ends, and the engine
   takes the beat only when ``tready`` is high. ``m_axis_field_tvalid`` stays
   high and the data stays still until the beat transfers.

Register port
   A master raises ``csr_req`` with ``csr_we``, ``csr_addr`` and
   ``csr_wdata`` stable, and holds them until ``csr_ack`` rises. It then
   drops ``csr_req``, and the engine drops ``csr_ack``. A new request may
   start once ``csr_ack`` is low. ``csr_rdata`` holds the read word from the
   rise of ``csr_ack`` until the next access completes.

Registers
---------

Addresses are word addresses. An address that is not listed reads zero and
ignores writes.

=========  ===========  ======  ============  ==============================================
address    name         access  reset         fields
=========  ===========  ======  ============  ==============================================
0x00       ID           RO      0x504D4501    engine identifier
0x01       CTRL         RW      0             [0] ENABLE
0x02       STATUS       RO      0             [0] BUSY, [1] LINE_ERROR, [31:16] FRAMES
0x03       MODE         RW      0             [0] 0 stereo, 1 flow
0x04       WIDTH        RW      1920          [10:0] image width
0x05       HEIGHT       RW      1080          [10:0] image height
0x06       THRESHOLD    RW      0xFFF         [11:0] THR, 8.4 format
0x07       ERROR_LINE   RO      0             [10:0] ROW, [12] REF, [13] TGT
0x08-0x0D  MASK0-MASK5  RW      0             [15:0] perturbation mask of term 0 to 5
0x40-0x7F  WEIGHT0-63   RW      63            [5:0] support weight w/64
=========  ===========  ======  ============  ==============================================

Unused bits read zero. A configuration register reads the value last
written, not the active value.

ERROR_LINE is new in release 1.4 and is present only in the top's metal ECO
level, pme_top-meco. In earlier releases and in the levels pme_top and
pme_top-eco of every release, address 0x07 is unused and reads zero.

CTRL.ENABLE
   While ENABLE is clear, no frame starts and the three input streams hold
   ``tready`` low. Core reset clears it. Clearing it during a frame lets that
   frame finish.

STATUS
   BUSY is set from frame start until the frame's last winner has entered the
   output FIFO. LINE_ERROR is set when a pixel stream's ``tlast`` does not
   mark the last beat of a line, and is cleared by writing STATUS with bit 1
   set. FRAMES counts finished frames and wraps.

ERROR_LINE
   ERROR_LINE tells software which row to drop after a line error. It holds
   the first line error since LINE_ERROR was last cleared: ROW is the row of
   the beat whose ``tlast`` was wrong, counted from 0 at the frame's first
   line, and REF or TGT is set for the stream that carried it. If both pixel
   streams err in the same cycle, both bits are set and ROW is the target
   stream's. For example, with WIDTH 64 (eight beats a line), a target beat
   that carries ``tlast`` as the fourth beat of row 5 gives 0x2005.

   ERROR_LINE takes an error only when that error sets LINE_ERROR from
   clear or arrives in the cycle of the write that clears it. Later errors
   leave it unchanged. It clears together with LINE_ERROR, so LINE_ERROR is
   set exactly when REF or TGT is. Writes to it are ignored. Core reset
   clears it, and ``cfg_rst_n`` alone leaves it unchanged.

Frame configuration
   MODE, WIDTH, HEIGHT, THRESHOLD, the masks and the weight table are copied
   into the active set when a frame starts, and the datapath uses only the
   active set. The width used is clamp(WIDTH & ~7, 16, 1920) and the height
   clamp(HEIGHT, 16, 2047).

Software sequence
-----------------

After a reset, software writes the configuration, starts the three DMA
streams (reference, target and field in) at the same frame, and then sets
ENABLE. The result stream must be taken as it comes. Each later frame starts
by itself once the previous one has left the pipeline, as long as ENABLE is
set and the streams deliver it.

At pme_top-meco, software that finds LINE_ERROR set reads ERROR_LINE to
learn which row to drop, and then clears LINE_ERROR. The clearing write
also clears ERROR_LINE, so an error that arrives between that read and the
write is lost (see the table below).

Where requests meet
-------------------

The rows on ERROR_LINE count ``core_clk`` edges from two events. A register
access is performed at its access edge, the third ``core_clk`` edge after
the ``cfg_clk`` edge that takes its request. A read samples every register
there, a write changes its register there, and ``csr_ack`` rises at the
third ``cfg_clk`` edge after it. The port takes a request at the first
``cfg_clk`` edge at which ``csr_req`` is high, ``csr_ack`` is low and the
core's done flop, seen through its ``cfg_clk`` synchronizer, is low, and only
while the port sees the core out of reset. At the rated clocks (``core_clk``
at 1.06 GHz, ``cfg_clk`` at 250 MHz) that is no earlier than the third edge
after the previous ``csr_ack`` rose. It comes later when ``core_clk`` runs at
less than about three times the ``cfg_clk`` frequency. A line error reaches
LINE_ERROR and ERROR_LINE at its error edge, the ``core_clk`` edge after the
one at which the beat with the wrong ``tlast`` transfers. These counts hold
in the RTL, where a synchronizer takes exactly two edges. In silicon its
first stage can take one edge more, which moves an access edge or the rise of
``csr_ack`` one cycle of the receiving clock later.

=======================================================  ==============================================================
case                                                     outcome
=======================================================  ==============================================================
register write during a frame                            stored at once, used from the next frame start
register write near a frame start                        a frame starts at the ``core_clk`` edge at which the three
                                                         input streams raise ``tready``. It uses the configuration as
                                                         written at access edges before that edge. Whether it starts
                                                         depends on ENABLE as written at access edges up to two edges
                                                         before it, because ENABLE is sampled one edge before the
                                                         configuration is copied
weight table write while a frame runs                    as any configuration register: next frame
read of a configuration register during a frame          the last written value
write to CTRL.ENABLE during a frame                      takes effect at the next frame start
core reset during a frame                                the frame is dropped; results already in the output FIFO are lost;
                                                         every ``tready`` and ``m_axis_field_tvalid`` falls at once
beat offered in the first cycle after core reset ends     not taken: ``tready`` stays low until ENABLE is set
beat offered while ENABLE is set but before ``tuser``     taken and dropped
``tuser`` beat of frame N+1 while frame N still runs      not taken until frame N has left the pipeline
register access that core reset interrupts               ``cfg_clk`` sees core reset through a two-flop synchronizer, so
                                                         ``csr_ack`` can still rise at the first two ``cfg_clk`` edges
                                                         after ``core_rst_n`` falls, for an access that the core finished
                                                         before the reset (the reset then clears the configuration as
                                                         usual). From the third edge on, ``csr_ack`` is low until the
                                                         reset has ended, and a request still high then is performed
                                                         again
register access that ``cfg_rst_n`` interrupts            the core performs the write once or not at all before the reset
                                                         ends, and ``csr_ack`` stays low; a request still high after the
                                                         reset is taken as a new one, so a write can then land twice
request raised during ``cfg_rst_n``                      not taken; taken after ``cfg_rst_n`` ends if still high
request raised in the first ``cfg_clk`` cycle after      taken, then performed once the core is out of reset
either reset ends
both resets together                                     as core reset; no access is performed during them
line error one cycle before the write that clears        the write clears LINE_ERROR and ERROR_LINE with any earlier
LINE_ERROR (error edge one ``core_clk`` cycle before     error, and both read zero until the next one. The error is
the access edge of a STATUS write with bit 1 set)        lost
line error in the cycle of the clearing write (error     the error wins over the clear. LINE_ERROR stays set and
edge at the access edge)                                 ERROR_LINE takes the new error in place of the old one
line error one cycle after the clearing write (error     the write clears both, and the error sets them again a cycle
edge one cycle after the access edge)                    later. A read then finds LINE_ERROR set and ERROR_LINE
                                                         holding the new error
second line error while LINE_ERROR is set                ERROR_LINE keeps the first error. The second error's row is
                                                         not kept and its stream bit is not added
read of ERROR_LINE or STATUS meeting a line error        the read returns one whole value, the new one if the error
                                                         edge comes before the access edge and the old one if it
                                                         falls on the access edge or later. STATUS follows the same
                                                         rule, so reads of STATUS and ERROR_LINE agree on whether an
                                                         error is held, unless an error edge or a clearing write
                                                         falls between their access edges
core reset, alone or with ``cfg_rst_n``, while           LINE_ERROR and ERROR_LINE clear at the first ``core_clk``
ERROR_LINE holds an error                                edge after ``core_rst_n`` falls. A read whose ``csr_ack``
                                                         rises at one of the first two ``cfg_clk`` edges of the
                                                         reset returns the value from before it, and every read
                                                         performed after the reset returns zero until a new error
``cfg_rst_n`` alone while ERROR_LINE holds an error      LINE_ERROR and ERROR_LINE keep their values, and errors are
                                                         taken by the same rules during the reset. ``csr_rdata``
                                                         reads zero from the reset on, and the next read of
                                                         ERROR_LINE returns the value held then
read of ERROR_LINE raised in the first ``cfg_clk``       performed once the port sees the core out of reset, and
cycle after core reset ends                              returns zero, because no error can arrive before ENABLE is
                                                         set and a frame starts
read of ERROR_LINE raised in the first ``cfg_clk``       taken at the fifth ``cfg_clk`` edge after ``cfg_rst_n``
cycle after ``cfg_rst_n`` alone ends                     rises, when the port's reset synchronizer and its view of
                                                         core reset have both released. It returns the value held
                                                         through the reset, or an error whose error edge came before
                                                         its access edge if LINE_ERROR was clear
=======================================================  ==============================================================

Resets
------

Each reset must stay low for at least 20 ns, five ``cfg_clk`` cycles and 21
``core_clk`` cycles, whichever is longest, with both clocks running. A
reset of one domain alone leaves the other's state as the table above says.
Core reset clears the configuration registers, so software configures the
engine again before it sets ENABLE.
