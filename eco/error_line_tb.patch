diff --git a/tb/README.rst b/tb/README.rst
index 1055428..e7e9941 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -171,6 +171,84 @@ The field input carries ``tlast`` on the last pixel of each line, and a wrong
 streams. Junk beats before ``tuser`` carry no ``tlast``. A STATUS write with
 bit 1 clear must leave LINE_ERROR set.
 
+ERROR_LINE runs
+---------------
+
+The metal ECO level (pme_top-meco) adds ERROR_LINE at address 0x07, and two
+runs check it. They need the ECO's RTL, so they are not among the sign-off
+command's runs, and ``make meco-bench`` runs them and the nine runs above on
+a copy of the patched RTL.
+
+===========================  ===================================================================
+run                          checks
+===========================  ===================================================================
+``+test=error_line``         Frames of ``edges`` (16 x 16). The reset value, writes to 0x07
+                             ignored, and THRESHOLD and MASK0 beside it undisturbed. An error
+                             on each stream at rows 0, 7 or 8 and 15, with a missing and an
+                             extra ``tlast``, each read, cleared and captured again, and two
+                             more in the second frame. A second and a third error while
+                             LINE_ERROR is set, one of them in the next cycle. Both streams in
+                             one cycle, at rows 9 and 12 and at rows 12 and 15. The clearing
+                             write, a read of ERROR_LINE and a read of STATUS, each meeting an
+                             error edge from two cycles before to two cycles after its access
+                             edge. Core reset alone and with ``cfg_rst_n`` while an error is
+                             held, with a read raised in the first ``cfg_clk`` cycle after it,
+                             and a read in flight at eight delays into core reset.
+                             ``cfg_rst_n`` alone with an error during it, while an error is
+                             held and while none is, and the first read after it meeting an
+                             error edge from two cycles before to one after its access edge.
+``+test=error_line_tall``    One frame of 16 x 2,047 with random pixels and zero hypotheses,
+                             with an error on each stream at rows 0, 0x2AA, 0x555 and 0x7FE
+                             (the last), so that every ROW bit is seen at 0 and at 1.
+===========================  ===================================================================
+
+In the simulator ``error_line`` takes 2 s and ``error_line_tall`` 4 s. Built
+with Verilator as the sign-off command builds the bench, they take 3 s and
+10 s.
+
+Timing an error
+~~~~~~~~~~~~~~~
+
+Both pixel sources have a limit in these runs, so a stream can be held in
+front of a chosen beat. The errors of a part are planted in the beat lists
+before it starts, by dropping ``tlast`` from the last beat of a row or adding
+it to the first, and the streams are then let through up to each error in
+turn. The engine takes a reference beat of row y only once the target
+stream has sent rows up to y + 1, and lets the target stream run about five
+rows ahead of the reference. So running one stream moves the other along,
+but never past a planted error, and two errors in one cycle need a target
+row two or more rows after the reference row.
+
+A model in the bench follows LINE_ERROR and ERROR_LINE at every ``core_clk``
+edge. An error reaches it at the edge after its beat transfers, and an access
+at the third ``core_clk`` edge after the ``cfg_clk`` edge at which the port
+takes the request. The bench works out that take edge from ``csr_req``,
+``csr_ack`` and the resets, and fails the run if ``csr_ack`` does not rise at
+the third ``cfg_clk`` edge after it, so a wrong guess cannot pass unnoticed.
+A take edge that meets a ``core_clk`` edge would leave the access edge in
+doubt, so these runs delay such a request by a ``cfg_clk`` cycle. After core
+reset the take edge is not known exactly, and a read there must find the same
+model value at both possible access edges.
+
+A timed trial holds the error beat and lets it go so that its error edge
+falls a chosen number of edges from the access edge, and then takes the
+offset that was actually seen. The run fails unless the clearing write and
+each kind of read met offsets -1, 0 and 1 (the trials repeat up to four
+times), and unless the first read after ``cfg_rst_n`` met -1 and 0. The
+expected value follows from the offset seen, by the rules of the interface.
+
+Every read of STATUS or ERROR_LINE is compared with the model at its access
+edge, and after every error, clear and reset the two are read as a pair. If
+no error edge and no clear falls between their access edges, LINE_ERROR must be set exactly when REF or TGT
+is, which is checked before the model's values. The check is made at every
+read pair and not in every cycle, because the bench stays at the ports.
+
+The tall frame has no model vectors, so its results are counted and their
+``tuser`` and ``tlast`` checked, but their data is not compared. The edge
+counts assume the default ``core_clk`` period, at which three ``core_clk``
+cycles fit into one ``cfg_clk`` cycle. Errors in junk beats before ``tuser``
+are not tested.
+
 Coverage
 --------
 
diff --git a/tb/pme_tb.sv b/tb/pme_tb.sv
index ab42a65..b84c192 100644
--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -157,6 +157,7 @@ module pme_tb;
   int   tlast_fault = 0;
   logic line_error_expected = 1'b0;
   logic clamped_width = 1'b0;
+  logic results_unchecked = 1'b0;
 
   // Sources
   logic sources_running = 1'b0;
@@ -165,12 +166,14 @@ module pme_tb;
   int   tgt_index;
   int   field_index;
   int   field_limit = 0;
+  int   ref_limit = 0;
+  int   tgt_limit = 0;
 
   pme_tb_source u_ref_source (
     .clk          (core_clk),
     .running      (sources_running),
     .beats        (ref_beats),
-    .limit        (ref_beats),
+    .limit        (ref_limit),
     .gap_percent  (source_gap_percent),
     .gap_max      (source_gap_max),
     .ready        (s_axis_ref_tready),
@@ -182,7 +185,7 @@ module pme_tb;
     .clk          (core_clk),
     .running      (sources_running),
     .beats        (tgt_beats),
-    .limit        (tgt_beats),
+    .limit        (tgt_limit),
     .gap_percent  (source_gap_percent),
     .gap_max      (source_gap_max),
     .ready        (s_axis_tgt_tready),
@@ -351,7 +354,7 @@ module pme_tb;
     end
     locate(result_count, frame, x, y);
     expected = result_words[result_count];
-    if (m_axis_field_tdata !== expected) begin
+    if (!results_unchecked && m_axis_field_tdata !== expected) begin
       fail($sformatf("result %0d (frame %0d, x %0d, y %0d): expected %h, got %h", result_count, frame,
                      x, y, expected, m_axis_field_tdata));
     end
@@ -819,6 +822,8 @@ module pme_tb;
     ref_beats = ref_position;
     tgt_beats = tgt_position;
     field_beats = field_position;
+    ref_limit = ref_beats;
+    tgt_limit = tgt_beats;
 
     // Within a frame tuser does not count beats, so a stray one changes nothing
     if (stray_tuser) begin
@@ -1421,6 +1426,1072 @@ module pme_tb;
     clamped_width = 1'b0;
   endtask
 
+  // ERROR_LINE runs, for the metal ECO level
+
+  localparam logic [7:0] AddrErrorLine = 8'h07;
+  localparam int StreamRef = 0;
+  localparam int StreamTgt = 1;
+  localparam int Records = 16;
+  localparam real EdgeMargin = 0.002;
+
+  // Line position of every listed beat
+  int   ref_row [LineSlots];
+  logic ref_due [LineSlots];
+  int   tgt_row [LineSlots];
+  logic tgt_due [LineSlots];
+  logic line_model_on = 1'b0;
+
+  // Model of LINE_ERROR and ERROR_LINE, stepped at every core_clk edge. A
+  // beat with a wrong tlast reaches them at the edge after its transfer, and
+  // an access at the third edge after the port takes it.
+  longint      core_edge = 0;
+  realtime     core_edge_time = 0.0;
+  logic        model_line_error = 1'b0;
+  logic [31:0] model_error_line = 32'h0;
+  int          model_changes = 0;
+  logic        ref_error_due = 1'b0;
+  logic        tgt_error_due = 1'b0;
+  int          ref_error_row = 0;
+  int          tgt_error_row = 0;
+  longint      ref_error_edge = 0;
+  longint      tgt_error_edge = 0;
+  realtime     ref_error_time = 0.0;
+  realtime     tgt_error_time = 0.0;
+
+  // Register accesses as the port takes them, by record number modulo Records
+  int          record_count = 0;
+  int          current_record = -1;
+  realtime     record_take_time [Records];
+  int          record_take_edge [Records];
+  logic        record_write [Records];
+  logic [7:0]  record_address [Records];
+  logic [31:0] record_data [Records];
+  logic        record_exact [Records];
+  logic        record_quiet [Records];
+  int          record_after [Records];
+  int          record_state [Records];
+  longint      record_edge [Records];
+  logic        record_line_error [Records];
+  logic [31:0] record_error_line [Records];
+  logic        record_early_line_error [Records];
+  logic [31:0] record_early_error_line [Records];
+  int          record_changes [Records];
+
+  localparam int RecordPending = 0;
+  localparam int RecordDone = 1;
+  localparam int RecordDropped = 2;
+
+  function automatic logic [31:0] line_value(input logic ref_bit, input logic tgt_bit, input int row);
+    return {18'h0, tgt_bit, ref_bit, 1'b0, 11'(row)};
+  endfunction
+
+  always @(posedge core_clk) begin
+    logic        clear;
+    logic        old_line_error;
+    logic [31:0] old_error_line;
+    int          slot;
+    core_edge++;
+    core_edge_time = $realtime;
+    old_line_error = model_line_error;
+    old_error_line = model_error_line;
+    clear = 1'b0;
+    if (!core_rst_n) begin
+      model_line_error = 1'b0;
+      model_error_line = 32'h0;
+      ref_error_due = 1'b0;
+      tgt_error_due = 1'b0;
+      for (int r = record_count - Records; r < record_count; r++) begin
+        if (r >= 0 && record_state[r % Records] == RecordPending) begin
+          record_state[r % Records] = RecordDropped;
+        end
+        if (r >= 0) begin
+          record_quiet[r % Records] = 1'b0;
+        end
+      end
+    end else begin
+      // Access edges: the third core_clk edge after the take
+      for (int r = record_count - Records; r < record_count; r++) begin
+        slot = r % Records;
+        if (r < 0 || record_state[slot] != RecordPending) begin
+          continue;
+        end
+        if ($realtime - record_take_time[slot] < EdgeMargin) begin
+          record_exact[slot] = 1'b0;
+          continue;
+        end
+        record_after[slot]++;
+        if (record_after[slot] == 2) begin
+          record_early_line_error[slot] = model_line_error;
+          record_early_error_line[slot] = model_error_line;
+        end
+        if (record_after[slot] == 3) begin
+          record_state[slot] = RecordDone;
+          record_edge[slot] = core_edge;
+          record_line_error[slot] = model_line_error;
+          record_error_line[slot] = model_error_line;
+          record_changes[slot] = model_changes;
+          if (record_write[slot] && record_address[slot] == AddrStatus && record_data[slot][1]) begin
+            clear = 1'b1;
+          end
+        end
+      end
+
+      // A clear first, then an error that finds LINE_ERROR clear is taken
+      if (clear) begin
+        model_line_error = 1'b0;
+        model_error_line = 32'h0;
+      end
+      if (ref_error_due || tgt_error_due) begin
+        if (!model_line_error) begin
+          model_error_line = line_value(ref_error_due, tgt_error_due, tgt_error_due ? tgt_error_row : ref_error_row);
+        end
+        model_line_error = 1'b1;
+      end
+      if (ref_error_due) begin
+        ref_error_edge = core_edge;
+        ref_error_time = $realtime;
+      end
+      if (tgt_error_due) begin
+        tgt_error_edge = core_edge;
+        tgt_error_time = $realtime;
+      end
+
+      // Beats with a wrong tlast that transfer at this edge
+      ref_error_due = line_model_on && s_axis_ref_tvalid && s_axis_ref_tready &&
+                      s_axis_ref_tlast !== ref_due[ref_index];
+      tgt_error_due = line_model_on && s_axis_tgt_tvalid && s_axis_tgt_tready &&
+                      s_axis_tgt_tlast !== tgt_due[tgt_index];
+      ref_error_row = ref_row[ref_index];
+      tgt_error_row = tgt_row[tgt_index];
+    end
+    if (model_line_error !== old_line_error || model_error_line !== old_error_line) begin
+      model_changes++;
+    end
+  end
+
+  // Requests as the port takes them: at the first cfg_clk edge with csr_req
+  // high and csr_ack low, no earlier than three edges after the last csr_ack
+  // rose, and from the fifth edge after cfg_rst_n. The edge after core reset
+  // is not known exactly, so accesses there are marked as not exact.
+  int   port_edge = 0;
+  logic port_taken = 1'b0;
+  logic port_ack = 1'b0;
+  int   port_ack_edge = -8;
+  int   port_open_edge = 0;
+  int   port_core_reset_edge = -100;
+
+  always @(posedge cfg_clk) begin
+    int slot;
+    port_edge++;
+    if (!cfg_rst_n) begin
+      port_taken = 1'b0;
+      port_ack = 1'b0;
+      port_open_edge = port_edge + 5;
+      if (current_record >= 0) begin
+        record_quiet[current_record % Records] = 1'b0;
+      end
+      if (line_model_on && csr_rdata !== 32'h0) begin
+        fail($sformatf("csr_rdata reads %h during cfg_rst_n", csr_rdata));
+      end
+    end else begin
+      if (!core_rst_n) begin
+        port_core_reset_edge = port_edge;
+        port_taken = 1'b0;
+      end
+
+      // csr_ack rose at the edge before this one
+      if (csr_ack && !port_ack) begin
+        port_ack_edge = port_edge - 1;
+        slot = current_record % Records;
+        if (line_model_on && current_record >= 0 && record_exact[slot] && record_quiet[slot] &&
+            port_ack_edge != record_take_edge[slot] + 3) begin
+          fail($sformatf("csr_ack rose %0d cfg_clk edges after the port took the request, expected 3",
+                         port_ack_edge - record_take_edge[slot]));
+        end
+        port_taken = 1'b0;
+      end
+      port_ack = csr_ack;
+
+      if (csr_req && !csr_ack && !port_taken && port_edge >= port_ack_edge + 3 && port_edge >= port_open_edge &&
+          port_edge >= port_core_reset_edge + 3) begin
+        port_taken = 1'b1;
+        current_record = record_count;
+        slot = record_count % Records;
+        record_count++;
+        record_take_time[slot] = $realtime;
+        record_take_edge[slot] = port_edge;
+        record_write[slot] = csr_we;
+        record_address[slot] = csr_addr;
+        record_data[slot] = csr_wdata;
+        record_exact[slot] = port_edge >= port_core_reset_edge + 8 &&
+                             !($realtime - core_edge_time < EdgeMargin);
+        record_quiet[slot] = 1'b1;
+        record_after[slot] = 0;
+        record_state[slot] = RecordPending;
+      end
+    end
+  end
+
+  // Line positions of the listed beats, for streams without junk beats
+  task automatic map_lines();
+    int position;
+    int line_beats;
+    if (junk_beats) begin
+      fail("the ERROR_LINE runs need pixel streams without junk beats");
+    end
+    position = 0;
+    for (int f = 0; f < frame_count; f++) begin
+      line_beats = frame_width[f] / 8;
+      for (int y = 0; y < frame_height[f]; y++) begin
+        for (int b = 0; b < line_beats; b++) begin
+          ref_row[position] = y;
+          ref_due[position] = b == line_beats - 1;
+          tgt_row[position] = y;
+          tgt_due[position] = b == line_beats - 1;
+          position++;
+        end
+      end
+    end
+    if (position != ref_beats || position != tgt_beats) begin
+      fail($sformatf("line map of %0d beats for streams of %0d and %0d", position, ref_beats, tgt_beats));
+    end
+  endtask
+
+  // Stream control
+  //
+  // The engine takes a reference beat of row y only once the target stream
+  // has sent rows up to y + 1, and lets the target stream run about five
+  // rows ahead of the reference. So running one stream moves the other along
+  // with it, but never past an error beat that is planted and not yet sent.
+  logic ref_planted [LineSlots];
+  logic tgt_planted [LineSlots];
+
+  function automatic int stream_index(input int stream);
+    return stream == StreamRef ? ref_index : tgt_index;
+  endfunction
+
+  function automatic int stream_limit(input int stream);
+    return stream == StreamRef ? ref_limit : tgt_limit;
+  endfunction
+
+  function automatic string stream_name(input int stream);
+    return stream == StreamRef ? "reference" : "target";
+  endfunction
+
+  task automatic set_limit(input int stream, input int limit);
+    if (stream == StreamRef) begin
+      ref_limit = limit;
+    end else begin
+      tgt_limit = limit;
+    end
+  endtask
+
+  function automatic int frame_of(input int position);
+    int first;
+    first = 0;
+    for (int f = 0; f < frame_count; f++) begin
+      first += frame_width[f] / 8 * frame_height[f];
+      if (position < first) begin
+        return f;
+      end
+    end
+    return frame_count - 1;
+  endfunction
+
+  function automatic int frame_first_beat(input int frame);
+    int first;
+    first = 0;
+    for (int f = 0; f < frame; f++) begin
+      first += frame_width[f] / 8 * frame_height[f];
+    end
+    return first;
+  endfunction
+
+  function automatic int beat_position(input int frame, input int row, input logic missing);
+    int line_beats;
+    line_beats = frame_width[frame] / 8;
+    return frame_first_beat(frame) + row * line_beats + (missing ? line_beats - 1 : 0);
+  endfunction
+
+  function automatic int next_planted(input int stream, input int from);
+    int beats;
+    beats = stream == StreamRef ? ref_beats : tgt_beats;
+    for (int p = from; p < beats; p++) begin
+      if (stream == StreamRef ? ref_planted[p] : tgt_planted[p]) begin
+        return p;
+      end
+    end
+    return beats;
+  endfunction
+
+  // Waits until both pixel streams have sent every beat below their limits
+  task automatic settle_streams();
+    int waited;
+    int last_ref;
+    int last_tgt;
+    waited = 0;
+    last_ref = ref_index;
+    last_tgt = tgt_index;
+    while (ref_index != ref_limit || s_axis_ref_tvalid || tgt_index != tgt_limit || s_axis_tgt_tvalid) begin
+      @(posedge core_clk);
+      waited++;
+      if (ref_index != last_ref || tgt_index != last_tgt) begin
+        waited = 0;
+        last_ref = ref_index;
+        last_tgt = tgt_index;
+      end
+      if (waited > StallLimit) begin
+        fail($sformatf("pixel streams stopped at beats %0d and %0d of %0d and %0d", ref_index, tgt_index,
+                       ref_limit, tgt_limit));
+      end
+    end
+  endtask
+
+  // Lets a stream run up to the beat at position, which stays held
+  task automatic run_to(input int stream, input int position);
+    int frame;
+    int first;
+    int last;
+    int line_beats;
+    int row;
+    int other;
+    int wanted;
+    int stop;
+    if (stream_index(stream) > position) begin
+      fail($sformatf("%s stream is past beat %0d", stream_name(stream), position));
+    end
+    frame = frame_of(position);
+    first = frame_first_beat(frame);
+    line_beats = frame_width[frame] / 8;
+    last = first + line_beats * frame_height[frame];
+    row = (position - first) / line_beats;
+    other = 1 - stream;
+    if (stream == StreamRef) begin
+      wanted = first + (row + 3) * line_beats;
+      wanted = wanted > last ? last : wanted;
+    end else begin
+      wanted = first + (row > 4 ? row - 4 : 0) * line_beats;
+    end
+    stop = next_planted(other, stream_limit(other));
+    wanted = wanted > stop ? stop : wanted;
+    if (wanted > stream_limit(other)) begin
+      set_limit(other, wanted);
+    end
+    set_limit(stream, position);
+    settle_streams();
+  endtask
+
+  // Errors of a part are planted before it starts and then sent in order
+  int plan_count = 0;
+  int plan_stream [32];
+  int plan_position [32];
+  int plan_row [32];
+  int plan_frame [32];
+
+  task automatic plan(input int stream, input int frame, input int row, input logic missing);
+    int position;
+    position = beat_position(frame, row, missing);
+    if (position < stream_limit(stream)) begin
+      fail($sformatf("%s beat %0d is already released", stream_name(stream), position));
+    end
+    if (stream == StreamRef) begin
+      ref_list_last[position] = !ref_due[position];
+      ref_planted[position] = 1'b1;
+    end else begin
+      tgt_list_last[position] = !tgt_due[position];
+      tgt_planted[position] = 1'b1;
+    end
+    plan_stream[plan_count] = stream;
+    plan_position[plan_count] = position;
+    plan_row[plan_count] = row;
+    plan_frame[plan_count] = frame;
+    plan_count++;
+  endtask
+
+  function automatic logic [31:0] planned_value(input int index);
+    return line_value(plan_stream[index] == StreamRef, plan_stream[index] == StreamTgt, plan_row[index]);
+  endfunction
+
+  function automatic string planned_text(input int index);
+    return $sformatf("%s error at row %0d of frame %0d", stream_name(plan_stream[index]), plan_row[index],
+                     plan_frame[index]);
+  endfunction
+
+  // Holds a stream at its planned error beat until the engine would take it
+  // at once. A held beat can wait for tready while the engine works through
+  // the rows it already has.
+  task automatic hold_planned(input int index);
+    int waited;
+    run_to(plan_stream[index], plan_position[index]);
+    waited = 0;
+    while (!(plan_stream[index] == StreamRef ? s_axis_ref_tready : s_axis_tgt_tready)) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > StallLimit) begin
+        fail($sformatf("no tready for the held %s", planned_text(index)));
+      end
+    end
+  endtask
+
+  // Sends the error beat and waits for its error edge
+  task automatic pass_planned(input int index);
+    hold_planned(index);
+    run_to(plan_stream[index], plan_position[index] + 1);
+    repeat (2) @(posedge core_clk);
+  endtask
+
+  // Sends two held error beats, the second `gap` cycles after the first
+  task automatic release_pair(input int first, input int second, input int gap);
+    @(posedge core_clk);
+    #(0.1);
+    set_limit(plan_stream[first], plan_position[first] + 1);
+    repeat (gap) @(posedge core_clk);
+    #(0.1);
+    set_limit(plan_stream[second], plan_position[second] + 1);
+    settle_streams();
+    repeat (2) @(posedge core_clk);
+  endtask
+
+  // Register access raised two cfg_clk edges later than now, at a take edge
+  // that no core_clk edge meets, so that its access edge is not in doubt
+  function automatic logic meets_core_edge(input realtime at);
+    real offset;
+    offset = at - core_edge_time;
+    offset = offset - $floor(offset / core_period_ns) * core_period_ns;
+    return offset < EdgeMargin || offset > core_period_ns - EdgeMargin;
+  endfunction
+
+  task automatic align_request();
+    @(posedge cfg_clk);
+    while (meets_core_edge($realtime + 2.0 * cfg_period_ns)) begin
+      @(posedge cfg_clk);
+    end
+  endtask
+
+  // Checks a read of STATUS or ERROR_LINE against the model at its access edge
+  task automatic check_read(input logic [7:0] address, input logic [31:0] data, input int record,
+                            input string what);
+    int          slot;
+    logic        line_error;
+    logic [31:0] error_line;
+    if (record < 0) begin
+      fail($sformatf("%s: no access was seen for the read of %h", what, address));
+    end
+    slot = record % Records;
+    if (record_state[slot] != RecordDone || record_address[slot] != address || record_write[slot]) begin
+      fail($sformatf("%s: no access edge was seen for the read of %h", what, address));
+    end
+    line_error = record_line_error[slot];
+    error_line = record_error_line[slot];
+    if (!record_exact[slot] && (record_early_line_error[slot] !== line_error ||
+                                record_early_error_line[slot] !== error_line)) begin
+      fail($sformatf("%s: the read of %h meets a change at an access edge that the bench cannot place", what,
+                     address));
+    end
+    if (address == AddrErrorLine && data !== error_line) begin
+      fail($sformatf("%s: ERROR_LINE reads %h, expected %h", what, data, error_line));
+    end
+    if (address == AddrStatus && data[1] !== line_error) begin
+      fail($sformatf("%s: STATUS %h, expected LINE_ERROR %b", what, data, line_error));
+    end
+  endtask
+
+  task automatic read_checked(input logic [7:0] address, output logic [31:0] data, output int record,
+                              input string what);
+    int outcome;
+    align_request();
+    csr_access(1'b0, address, 32'h0, data, outcome);
+    record = current_record;
+    check_read(address, data, record, what);
+  endtask
+
+  // STATUS and ERROR_LINE read back to back. With no error edge and no clear
+  // between their access edges, LINE_ERROR must be set exactly when REF or
+  // TGT is, and this is checked before the model's values.
+  task automatic expect_error_state(input logic [31:0] error_line, input string what);
+    logic [31:0] status;
+    logic [31:0] value;
+    int          first;
+    int          second;
+    int          outcome;
+    align_request();
+    csr_access(1'b0, AddrStatus, 32'h0, status, outcome);
+    first = current_record;
+    align_request();
+    csr_access(1'b0, AddrErrorLine, 32'h0, value, outcome);
+    second = current_record;
+    if (record_state[first % Records] == RecordDone && record_state[second % Records] == RecordDone &&
+        record_changes[first % Records] == record_changes[second % Records] &&
+        status[1] !== (value[12] || value[13])) begin
+      fail($sformatf("%s: LINE_ERROR %b with ERROR_LINE %h", what, status[1], value));
+    end
+    check_read(AddrStatus, status, first, what);
+    check_read(AddrErrorLine, value, second, what);
+    if (value !== error_line) begin
+      fail($sformatf("%s: ERROR_LINE reads %h, expected %h", what, value, error_line));
+    end
+  endtask
+
+  task automatic clear_line_error(input string what);
+    logic [31:0] unused;
+    int          outcome;
+    align_request();
+    csr_access(1'b1, AddrStatus, 32'h2, unused, outcome);
+    if (!record_exact[current_record % Records]) begin
+      fail($sformatf("%s: the clearing write's access edge is not certain", what));
+    end
+    expect_error_state(32'h0, what);
+  endtask
+
+  // Frames
+  task automatic load_tall();
+    case_name = "tall";
+    frame_count = 1;
+    frame_width[0] = 16;
+    frame_height[0] = 2047;
+    frame_first_result[0] = 0;
+    results_expected = 16 * 2047;
+    config_words[0] = 1;
+    config_words[1] = 0;
+    config_words[2] = 16;
+    config_words[3] = 2047;
+    config_words[4] = 32'hFFF;
+    for (int word = 4; word < 10; word++) begin
+      config_words[1 + word] = 32'h0;
+    end
+    for (int word = 10; word < 74; word++) begin
+      config_words[1 + word] = 32'd63;
+    end
+    for (int i = 0; i < 16 * 2047 / 8; i++) begin
+      ref_words[i] = {$urandom, $urandom};
+      tgt_words[i] = {$urandom, $urandom};
+    end
+    for (int i = 0; i < 16 * 2047; i++) begin
+      field_words[i] = 128'h0;
+    end
+    build_lists();
+    case_loaded = 1'b1;
+  endtask
+
+  // Loads and configures a case, with both pixel streams held at beat 0
+  task automatic start_frame(input string name, input int frames);
+    abort_case = 1'b0;
+    if (name == "tall") begin
+      load_tall();
+    end else begin
+      load_case(name, frames);
+    end
+    results_unchecked = name == "tall";
+    map_lines();
+    plan_count = 0;
+    for (int p = 0; p < LineSlots; p++) begin
+      ref_planted[p] = 1'b0;
+      tgt_planted[p] = 1'b0;
+    end
+    ref_limit = 0;
+    tgt_limit = 0;
+    @(posedge core_clk);
+    sources_running <= 1'b0;
+    result_count = 0;
+    field_limit = frame_count > 1 ? field_final[0] : field_beats;
+    sink_hold_ready = 1'b1;
+    configure(0);
+    @(posedge core_clk);
+    sources_running <= 1'b1;
+    line_model_on = 1'b1;
+    streams_closed_expected = 1'b0;
+    csr_write(AddrCtrl, 32'h1);
+  endtask
+
+  // Writes the next frame's configuration once frame `frame` has started
+  task automatic next_frame(input int frame);
+    wait_frame_start(frame);
+    configure(frame + 1);
+    field_limit = frame + 2 < frame_count ? field_final[frame + 1] : field_beats;
+  endtask
+
+  // Releases the rest of both streams and checks that the case ends cleanly
+  task automatic finish_frame();
+    ref_limit = ref_beats;
+    tgt_limit = tgt_beats;
+    wait_frame_start(frame_count - 1);
+    csr_write(AddrCtrl, 32'h0);
+    wait_results(results_expected);
+    streams_closed_expected = 1'b1;
+    repeat (QuietCycles) begin
+      @(posedge core_clk);
+      if (m_axis_field_tvalid) begin
+        fail("m_axis_field_tvalid high after the last result");
+      end
+    end
+    $display("case %s: %0d frames, %0d results%s", case_name, frame_count, results_expected,
+             results_unchecked ? " counted" : " match");
+  endtask
+
+  // Releases a held beat so that its error edge falls `offset` core_clk
+  // edges after the access edge of the next request. The request is taken
+  // take_cycles cfg_clk cycles after it is raised, and the port performs it
+  // three core_clk edges later. The released beat is offered at the next
+  // edge and transfers at the one after if tready is high.
+  task automatic release_at_offset(input int stream, input int offset, input int take_cycles);
+    realtime raised;
+    realtime base_time;
+    longint  base;
+    longint  target;
+    int      between;
+    @(posedge csr_req);
+    raised = $realtime;
+    #(0.001);
+    base = core_edge;
+    base_time = core_edge_time;
+    if (base_time > raised) begin
+      base--;
+      base_time -= core_period_ns;
+    end
+    between = 0;
+    while (base_time + (between + 1) * core_period_ns < raised + take_cycles * cfg_period_ns) begin
+      between++;
+    end
+    target = base + longint'(between) + longint'(offset);
+    if (target <= core_edge) begin
+      fail($sformatf("offset %0d is too early for a release", offset));
+    end
+    while (core_edge < target) begin
+      @(posedge core_clk);
+      #(0.1);
+    end
+    set_limit(stream, stream_limit(stream) + 1);
+  endtask
+
+  // Offsets seen, from -3 to 3, of the error edge against the access edge
+  int clear_seen [7];
+  int read_seen [7];
+  int status_seen [7];
+  int cfg_read_seen [7];
+
+  function automatic int offset_slot(input longint offset);
+    return offset < -3 ? 0 : offset > 3 ? 6 : int'(offset) + 3;
+  endfunction
+
+  function automatic logic offsets_covered(input int seen [7]);
+    return seen[2] > 0 && seen[3] > 0 && seen[4] > 0;
+  endfunction
+
+  function automatic longint error_edge_of(input int stream);
+    return stream == StreamRef ? ref_error_edge : tgt_error_edge;
+  endfunction
+
+  // The write that clears LINE_ERROR, which holds the older planned error,
+  // meets the newer one `offset` edges from its access edge
+  task automatic clear_meets_error(input int offset, input int older, input int newer);
+    int          record;
+    int          outcome;
+    longint      seen;
+    logic [31:0] unused;
+    string       what;
+    pass_planned(older);
+    expect_error_state(planned_value(older), {planned_text(older), " before the clearing write"});
+    hold_planned(newer);
+    fork
+      begin
+        align_request();
+        csr_access(1'b1, AddrStatus, 32'h2, unused, outcome);
+        record = current_record;
+      end
+      release_at_offset(plan_stream[newer], offset, 1);
+    join
+    settle_streams();
+    repeat (2) @(posedge core_clk);
+    if (!record_exact[record % Records] || record_state[record % Records] != RecordDone) begin
+      fail("the clearing write's access edge is not certain");
+    end
+    seen = error_edge_of(plan_stream[newer]) - record_edge[record % Records];
+    clear_seen[offset_slot(seen)]++;
+    what = $sformatf("%s, error edge %0d edges from the clearing write", planned_text(newer), seen);
+    expect_error_state(seen >= 0 ? planned_value(newer) : 32'h0, what);
+    if (seen >= 0) begin
+      clear_line_error(what);
+    end
+  endtask
+
+  // A read of ERROR_LINE or STATUS meets a planned error `offset` edges from
+  // its access edge while LINE_ERROR is clear
+  task automatic read_meets_error(input int offset, input logic [7:0] address, input int index);
+    int          record;
+    logic [31:0] data;
+    longint      seen;
+    string       what;
+    hold_planned(index);
+    fork
+      read_checked(address, data, record, {planned_text(index), " meeting a read"});
+      release_at_offset(plan_stream[index], offset, 1);
+    join
+    settle_streams();
+    repeat (2) @(posedge core_clk);
+    if (!record_exact[record % Records]) begin
+      fail("the read's access edge is not certain");
+    end
+    seen = error_edge_of(plan_stream[index]) - record_edge[record % Records];
+    what = $sformatf("%s read with the %s, error edge %0d edges from it", address == AddrStatus ? "STATUS" :
+                     "ERROR_LINE", planned_text(index), seen);
+    if (address == AddrErrorLine) begin
+      read_seen[offset_slot(seen)]++;
+      if (data !== (seen < 0 ? planned_value(index) : 32'h0)) begin
+        fail($sformatf("%s: read %h", what, data));
+      end
+    end else begin
+      status_seen[offset_slot(seen)]++;
+      if (data[1] !== (seen < 0)) begin
+        fail($sformatf("%s: STATUS %h", what, data));
+      end
+    end
+    expect_error_state(planned_value(index), what);
+    clear_line_error(what);
+  endtask
+
+  // Frames that a core reset cuts short
+  task automatic restart_after_core_reset();
+    line_model_on = 1'b0;
+    reset_core();
+  endtask
+
+  // cfg_rst_n released so that the fifth cfg_clk edge after it, where a
+  // request raised at once is taken, meets no core_clk edge
+  task automatic cfg_reset_aligned(input real length_ns);
+    realtime release_at;
+    realtime fifth;
+    @(posedge cfg_clk);
+    forever begin
+      release_at = $realtime + 0.3 + length_ns;
+      fifth = $realtime + (1 + $floor((release_at - $realtime) / cfg_period_ns) + 4) * cfg_period_ns;
+      if (!meets_core_edge(fifth)) begin
+        break;
+      end
+      @(posedge cfg_clk);
+    end
+    #(0.3);
+    pulse_reset(ResetCfg, length_ns);
+  endtask
+
+  // Sends a held error beat while cfg_rst_n is low
+  task automatic error_in_cfg_reset(input int index);
+    realtime reset_start;
+    realtime error_time;
+    hold_planned(index);
+    fork
+      cfg_reset_aligned(25.0);
+      begin
+        wait (!cfg_rst_n);
+        reset_start = $realtime;
+        #(4.0);
+        set_limit(plan_stream[index], plan_position[index] + 1);
+      end
+    join
+    error_time = plan_stream[index] == StreamRef ? ref_error_time : tgt_error_time;
+    if (!(error_time > reset_start && error_time < $realtime)) begin
+      fail($sformatf("the %s did not reach the registers during cfg_rst_n", planned_text(index)));
+    end
+  endtask
+
+  task automatic test_error_line();
+    logic [31:0] data;
+    logic [31:0] value;
+    int          record;
+    int          outcome;
+    logic        ack_in_reset;
+    logic        performed_again;
+    int          in_reset_seen;
+    int          again_seen;
+    int          before_seen;
+    set_clean_stimulus();
+
+    // Reset value, writes ignored, neighbours undisturbed
+    line_model_on = 1'b1;
+    expect_error_state(32'h0, "after power-on reset");
+    csr_write(AddrThreshold, 32'h5A5);
+    csr_write(AddrMask, 32'hC3C3);
+    csr_write(AddrErrorLine, 32'hFFFF_FFFF);
+    expect_error_state(32'h0, "ERROR_LINE written while clear");
+    csr_expect(AddrThreshold, 32'h5A5, "THRESHOLD beside ERROR_LINE");
+    csr_expect(AddrMask, 32'hC3C3, "MASK0 beside ERROR_LINE");
+
+    // Each stream at the first, a middle and the last row, cleared and
+    // captured again, and again in the next frame
+    start_frame("edges", 2);
+    plan(StreamRef, 0, 0, 1'b0);
+    plan(StreamTgt, 0, 0, 1'b1);
+    plan(StreamTgt, 0, 7, 1'b0);
+    plan(StreamRef, 0, 8, 1'b1);
+    plan(StreamTgt, 0, 15, 1'b1);
+    plan(StreamRef, 0, 15, 1'b0);
+    plan(StreamTgt, 1, 3, 1'b0);
+    plan(StreamRef, 1, 12, 1'b1);
+    pass_planned(0);
+    expect_error_state(planned_value(0), planned_text(0));
+    csr_write(AddrErrorLine, 32'h0);
+    csr_write(AddrStatus, 32'hFFFF_FFFD);
+    expect_error_state(planned_value(0), "ERROR_LINE and STATUS written without bit 1");
+    csr_expect(AddrThreshold, config_words[4] & 32'hFFF, "THRESHOLD beside a held ERROR_LINE");
+    csr_expect(AddrMask, config_words[5] & 32'hFFFF, "MASK0 beside a held ERROR_LINE");
+    clear_line_error({"clear after the ", planned_text(0)});
+    pass_planned(1);
+    expect_error_state(planned_value(1), planned_text(1));
+    clear_line_error({"clear after the ", planned_text(1)});
+    next_frame(0);
+    for (int i = 2; i < 7; i++) begin
+      pass_planned(i);
+      expect_error_state(planned_value(i), planned_text(i));
+      clear_line_error({"clear after the ", planned_text(i)});
+    end
+    pass_planned(7);
+    expect_error_state(planned_value(7), planned_text(7));
+    finish_frame();
+    expect_error_state(planned_value(7), "after the frame");
+    clear_line_error("clear after the frame");
+
+    // Later errors while LINE_ERROR is set, from either stream, in the next
+    // cycle or later, and both streams in one cycle
+    restart_after_core_reset();
+    start_frame("edges", 1);
+    plan(StreamRef, 0, 2, 1'b0);
+    plan(StreamTgt, 0, 4, 1'b0);
+    plan(StreamRef, 0, 5, 1'b1);
+    plan(StreamTgt, 0, 9, 1'b1);
+    plan(StreamRef, 0, 6, 1'b0);
+    plan(StreamRef, 0, 9, 1'b1);
+    plan(StreamTgt, 0, 12, 1'b0);
+    plan(StreamRef, 0, 12, 1'b0);
+    plan(StreamTgt, 0, 15, 1'b1);
+    pass_planned(0);
+    pass_planned(1);
+    pass_planned(2);
+    expect_error_state(planned_value(0), "a second and a third error while LINE_ERROR is set");
+    clear_line_error("clear after a second error");
+    hold_planned(3);
+    hold_planned(4);
+    release_pair(3, 4, 1);
+    if (ref_error_edge != tgt_error_edge + 1) begin
+      fail($sformatf("the second error came %0d edges after the first, expected 1", ref_error_edge - tgt_error_edge));
+    end
+    expect_error_state(planned_value(3), "a second error in the next cycle");
+    clear_line_error("clear after a second error in the next cycle");
+    for (int i = 5; i < 9; i += 2) begin
+      hold_planned(i);
+      hold_planned(i + 1);
+      release_pair(i, i + 1, 0);
+      if (ref_error_edge != tgt_error_edge) begin
+        fail($sformatf("the two errors came %0d edges apart, expected in one cycle", ref_error_edge - tgt_error_edge));
+      end
+      expect_error_state(line_value(1'b1, 1'b1, plan_row[i + 1]),
+                         $sformatf("both streams in one cycle, rows %0d and %0d", plan_row[i], plan_row[i + 1]));
+      clear_line_error("clear after both streams");
+    end
+    finish_frame();
+
+    // Errors around the clearing write and around reads, until each of the
+    // offsets -1, 0 and 1 has been seen
+    for (int round = 0; round < 4; round++) begin
+      if (offsets_covered(clear_seen) && offsets_covered(read_seen) && offsets_covered(status_seen)) begin
+        break;
+      end
+      restart_after_core_reset();
+      start_frame("edges", 1);
+      plan(StreamRef, 0, 0, 1'b1);
+      plan(StreamTgt, 0, 3, 1'b0);
+      plan(StreamTgt, 0, 4, 1'b1);
+      plan(StreamRef, 0, 2, 1'b0);
+      plan(StreamRef, 0, 5, 1'b0);
+      plan(StreamTgt, 0, 8, 1'b1);
+      plan(StreamTgt, 0, 9, 1'b0);
+      plan(StreamRef, 0, 7, 1'b1);
+      plan(StreamRef, 0, 10, 1'b1);
+      plan(StreamTgt, 0, 13, 1'b0);
+      for (int offset = -2; offset <= 2; offset++) begin
+        clear_meets_error(offset, 2 * (offset + 2), 2 * (offset + 2) + 1);
+      end
+      finish_frame();
+      restart_after_core_reset();
+      start_frame("edges", 1);
+      plan(StreamTgt, 0, 0, 1'b0);
+      plan(StreamRef, 0, 1, 1'b1);
+      plan(StreamRef, 0, 3, 1'b1);
+      plan(StreamTgt, 0, 4, 1'b0);
+      plan(StreamTgt, 0, 7, 1'b1);
+      plan(StreamRef, 0, 5, 1'b0);
+      plan(StreamRef, 0, 8, 1'b0);
+      plan(StreamTgt, 0, 11, 1'b1);
+      plan(StreamTgt, 0, 14, 1'b0);
+      plan(StreamRef, 0, 12, 1'b1);
+      for (int offset = -2; offset <= 2; offset++) begin
+        read_meets_error(offset, AddrErrorLine, 2 * (offset + 2));
+        read_meets_error(offset, AddrStatus, 2 * (offset + 2) + 1);
+      end
+      finish_frame();
+    end
+    for (int i = 0; i < 7; i++) begin
+      $display("error edge %0d edges from the access edge: clearing write %0d, ERROR_LINE read %0d, STATUS read %0d",
+               i - 3, clear_seen[i], read_seen[i], status_seen[i]);
+    end
+    if (!offsets_covered(clear_seen) || !offsets_covered(read_seen) || !offsets_covered(status_seen)) begin
+      fail("the error edge did not meet every access edge at -1, 0 and 1");
+    end
+
+    // Core reset alone and with cfg_rst_n while an error is held, a read
+    // raised in the first cfg_clk cycle after it, and a new error
+    for (int kind = ResetCore; kind <= ResetBoth; kind += 2) begin
+      restart_after_core_reset();
+      start_frame("edges", 1);
+      plan(StreamTgt, 0, 10, 1'b0);
+      pass_planned(0);
+      expect_error_state(planned_value(0), "error held before core reset");
+      @(posedge core_clk);
+      #(0.3);
+      pulse_reset(kind, 22.0);
+      csr_read(AddrErrorLine, data);
+      check_read(AddrErrorLine, data, current_record, "first read after core reset");
+      if (data !== 32'h0) begin
+        fail($sformatf("ERROR_LINE reads %h in the first read after core reset (kind %0d)", data, kind));
+      end
+      expect_error_state(32'h0, "after core reset");
+      restart_after_core_reset();
+      start_frame("edges", 1);
+      plan(StreamRef, 0, 1, 1'b0);
+      pass_planned(0);
+      expect_error_state(planned_value(0), "a new error after core reset");
+      finish_frame();
+    end
+
+    // A read of ERROR_LINE in flight when core reset starts returns the held
+    // value if csr_ack rises inside the reset, and zero if performed again
+    in_reset_seen = 0;
+    again_seen = 0;
+    before_seen = 0;
+    for (int delay = 0; delay < 8; delay++) begin
+      restart_after_core_reset();
+      start_frame("edges", 1);
+      plan(StreamRef, 0, delay, delay % 2 == 1);
+      pass_planned(0);
+      value = planned_value(0);
+      expect_error_state(value, "error held before a read with core reset");
+      victim_requested = 1'b0;
+      fork
+        begin
+          align_request();
+          csr_access(1'b0, AddrErrorLine, 32'h0, data, outcome, 1'b0, 1'b1);
+          record = current_record;
+        end
+        begin
+          wait (victim_requested);
+          repeat (delay) @(posedge cfg_clk);
+          #(0.2 + $urandom_range(3600) / 1000.0);
+          pulse_reset(ResetCore, 20.0 + $urandom_range(5));
+        end
+      join
+      performed_again = request_at_core_release && count_at_core_release == victim_count;
+      ack_in_reset = !performed_again && victim_ack_time > core_assert_time;
+      if (performed_again) begin
+        again_seen++;
+      end else if (ack_in_reset) begin
+        in_reset_seen++;
+      end else begin
+        before_seen++;
+      end
+      if (data !== (performed_again ? 32'h0 : value)) begin
+        fail($sformatf("read of ERROR_LINE with core reset %0d cfg_clk cycles in returned %h, held %h%s", delay,
+                       data, value, access_times(victim_request_time, victim_ack_time, outcome)));
+      end
+      check_read(AddrErrorLine, data, record, "read across core reset");
+      expect_error_state(32'h0, "after core reset with a read in flight");
+    end
+    $display("reads of ERROR_LINE across core reset: %0d acknowledged before it, %0d inside it, %0d performed again",
+             before_seen, in_reset_seen, again_seen);
+    if (in_reset_seen == 0 || again_seen == 0) begin
+      fail("no read was acknowledged inside core reset, or none was performed again");
+    end
+
+    // cfg_rst_n alone: a held error is kept and a second one during the
+    // reset is not taken, the first read after it returns the held value,
+    // and with LINE_ERROR clear an error during the reset is taken
+    restart_after_core_reset();
+    start_frame("edges", 1);
+    plan(StreamRef, 0, 3, 1'b1);
+    plan(StreamTgt, 0, 5, 1'b0);
+    plan(StreamTgt, 0, 8, 1'b1);
+    plan(StreamTgt, 0, 10, 1'b1);
+    plan(StreamRef, 0, 9, 1'b1);
+    plan(StreamTgt, 0, 13, 1'b0);
+    plan(StreamRef, 0, 11, 1'b0);
+    pass_planned(0);
+    expect_error_state(planned_value(0), "error held before cfg_rst_n");
+    error_in_cfg_reset(1);
+    csr_read(AddrErrorLine, data);
+    check_read(AddrErrorLine, data, current_record, "first read after cfg_rst_n");
+    if (data !== planned_value(0)) begin
+      fail($sformatf("ERROR_LINE reads %h in the first read after cfg_rst_n, held %h", data, planned_value(0)));
+    end
+    expect_error_state(planned_value(0), "after cfg_rst_n with a second error during it");
+    clear_line_error("clear after cfg_rst_n");
+    error_in_cfg_reset(2);
+    expect_error_state(planned_value(2), "error taken during cfg_rst_n");
+    clear_line_error("clear after the error during cfg_rst_n");
+
+    // The first read after cfg_rst_n alone meets an error, LINE_ERROR clear
+    for (int offset = -2; offset <= 1; offset++) begin
+      hold_planned(offset + 5);
+      fork
+        begin
+          cfg_reset_aligned(20.0);
+          csr_read(AddrErrorLine, data);
+          record = current_record;
+        end
+        release_at_offset(plan_stream[offset + 5], offset, 4);
+      join
+      settle_streams();
+      repeat (2) @(posedge core_clk);
+      check_read(AddrErrorLine, data, record, "first read after cfg_rst_n meeting an error");
+      if (!record_exact[record % Records]) begin
+        fail("the access edge of the first read after cfg_rst_n is not certain");
+      end
+      cfg_read_seen[offset_slot(error_edge_of(plan_stream[offset + 5]) - record_edge[record % Records])]++;
+      if (data !== (error_edge_of(plan_stream[offset + 5]) < record_edge[record % Records] ? planned_value(offset + 5) :
+                    32'h0)) begin
+        fail($sformatf("first read after cfg_rst_n with the %s %0d edges from it: %h", planned_text(offset + 5),
+                       error_edge_of(plan_stream[offset + 5]) - record_edge[record % Records], data));
+      end
+      expect_error_state(planned_value(offset + 5), "after the first read after cfg_rst_n");
+      clear_line_error("clear after the first read after cfg_rst_n");
+    end
+    $display("first read after cfg_rst_n: error edge 1 before it %0d times, at it %0d times", cfg_read_seen[2],
+             cfg_read_seen[3]);
+    if (cfg_read_seen[2] == 0 || cfg_read_seen[3] == 0) begin
+      fail("the first read after cfg_rst_n did not meet an error edge at -1 and 0");
+    end
+    finish_frame();
+    line_model_on = 1'b0;
+  endtask
+
+  // A frame of 2,047 rows, so that the row reaches bit 10
+  task automatic test_error_line_tall();
+    int rows [4];
+    set_clean_stimulus();
+    rows[0] = 0;
+    rows[1] = 'h2AA;
+    rows[2] = 'h555;
+    rows[3] = 'h7FE;
+    start_frame("tall", 1);
+    foreach (rows[i]) begin
+      plan(StreamTgt, 0, rows[i], i % 2 == 0);
+      plan(StreamRef, 0, rows[i], i % 2 == 1);
+    end
+    for (int i = 0; i < 8; i++) begin
+      pass_planned(i);
+      expect_error_state(planned_value(i), planned_text(i));
+      clear_line_error({"clear after the ", planned_text(i)});
+    end
+    finish_frame();
+    line_model_on = 1'b0;
+  endtask
+
   // Watchdog
   initial begin
     real limit_us;
@@ -1466,6 +2537,8 @@ module pme_tb;
       "reset_sweep": test_reset_sweep();
       "reset_random": test_reset_random();
       "registers": test_registers();
+      "error_line": test_error_line();
+      "error_line_tall": test_error_line_tall();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
