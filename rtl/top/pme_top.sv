// Top of the engine: shared logic along the spine and the twelve tiles
module pme_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [63:0]  s_axis_ref_tdata,
  input  logic         s_axis_ref_tvalid,
  output logic         s_axis_ref_tready,
  input  logic         s_axis_ref_tlast,
  input  logic         s_axis_ref_tuser,

  input  logic [63:0]  s_axis_tgt_tdata,
  input  logic         s_axis_tgt_tvalid,
  output logic         s_axis_tgt_tready,
  input  logic         s_axis_tgt_tlast,
  input  logic         s_axis_tgt_tuser,

  input  logic [127:0] s_axis_field_tdata,
  input  logic         s_axis_field_tvalid,
  output logic         s_axis_field_tready,
  input  logic         s_axis_field_tlast,
  input  logic         s_axis_field_tuser,

  output logic [127:0] m_axis_field_tdata,
  output logic         m_axis_field_tvalid,
  input  logic         m_axis_field_tready,
  output logic         m_axis_field_tlast,
  output logic         m_axis_field_tuser,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,
  output logic         csr_ack,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own flops join the chains after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // Scan path through the tiles
  // Core chain k enters at scan_in[k], passes two head stages and then four
  // tile chains: the north row west to east, then the south row east to west.
  // The stitch after placement adds the top's own flops behind the last tile
  // chain of each and ends the chain at scan_out[k]. The head stages keep the
  // wire from the west edge to the first tile between flops.
  localparam int TileChains  = 5;
  localparam int NorthChains = 6 * TileChains;
  localparam int AllChains   = 12 * TileChains;
  localparam int CoreChains  = 15;

  // Tile chain c of tile t is bit TileChains * t + c.
  function automatic int loop_chain(int position);
    return position < NorthChains ? position : AllChains + NorthChains - 1 - position;
  endfunction

  logic [1:0][CoreChains-1:0] scan_head;
  logic [AllChains-1:0]       tile_scan_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [AllChains-1:0]       tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge core_clk) begin
    scan_head[0] <= scan_in[CoreChains-1:0];
    scan_head[1] <= scan_head[0];
  end

  for (genvar position = 0; position < AllChains; position++) begin : g_scan_loop
    if (position % 4 == 0) begin : g_head
      assign tile_scan_in[loop_chain(position)] = scan_head[1][position / 4];
    end else begin : g_link
      assign tile_scan_in[loop_chain(position)] = tile_scan_out[loop_chain(position - 1)];
    end
  end

  // resets
  logic rst_n;
  logic cfg_reset_n;

  pme_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  pme_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_reset_n)
  );

  // active configuration and frame state
  logic         enable;
  logic         mode;
  logic [10:0]  width;
  logic [10:0]  height;
  logic [11:0]  threshold;
  logic [95:0]  masks;
  logic [383:0] weights;
  logic         frame_start;
  logic         frame_busy;
  logic         line_error;
  logic         frame_done;

  csr u_csr (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_reset_n),
    .scan_en     (scan_en),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .csr_ack     (csr_ack),
    .frame_start (frame_start),
    .frame_busy  (frame_busy),
    .line_error  (line_error),
    .frame_done  (frame_done),
    .enable      (enable),
    .mode        (mode),
    .width       (width),
    .height      (height),
    .threshold   (threshold),
    .masks       (masks),
    .weights     (weights)
  );

  // pixel streams into the line SRAMs
  logic         tgt_write;
  logic [3:0]   tgt_write_line;
  logic [7:0]   tgt_write_address;
  logic [63:0]  tgt_write_data;
  logic         ref_write;
  logic [3:0]   ref_write_line;
  logic [7:0]   ref_write_address;
  logic [63:0]  ref_write_data;
  logic [10:0]  tgt_rows_ready;
  logic [10:0]  ref_rows_ready;
  logic [10:0]  tgt_rows_done;
  logic [10:0]  ref_rows_done;

  stream_in u_stream_in (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .width             (width),
    .height            (height),
    .frame_done        (frame_done),
    .frame_start       (frame_start),
    .frame_busy        (frame_busy),
    .line_error        (line_error),
    .s_axis_ref_tdata  (s_axis_ref_tdata),
    .s_axis_ref_tvalid (s_axis_ref_tvalid),
    .s_axis_ref_tready (s_axis_ref_tready),
    .s_axis_ref_tlast  (s_axis_ref_tlast),
    .s_axis_ref_tuser  (s_axis_ref_tuser),
    .s_axis_tgt_tdata  (s_axis_tgt_tdata),
    .s_axis_tgt_tvalid (s_axis_tgt_tvalid),
    .s_axis_tgt_tready (s_axis_tgt_tready),
    .s_axis_tgt_tlast  (s_axis_tgt_tlast),
    .s_axis_tgt_tuser  (s_axis_tgt_tuser),
    .tgt_write         (tgt_write),
    .tgt_write_line    (tgt_write_line),
    .tgt_write_address (tgt_write_address),
    .tgt_write_data    (tgt_write_data),
    .ref_write         (ref_write),
    .ref_write_line    (ref_write_line),
    .ref_write_address (ref_write_address),
    .ref_write_data    (ref_write_data),
    .tgt_rows_ready    (tgt_rows_ready),
    .ref_rows_ready    (ref_rows_ready),
    .tgt_rows_done     (tgt_rows_done),
    .ref_rows_done     (ref_rows_done)
  );

  logic [15:0]   tgt_read_enable;
  logic [127:0]  tgt_read_address;
  logic          tgt_read_step;
  logic [1023:0] tgt_read_data_n;
  logic [9:0]    ref_read_enable;
  logic [7:0]    ref_read_address;
  logic [639:0]  ref_read_data;

  line_buffer u_line_buffer (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .tgt_write         (tgt_write),
    .tgt_write_line    (tgt_write_line),
    .tgt_write_address (tgt_write_address),
    .tgt_write_data    (tgt_write_data),
    .ref_write         (ref_write),
    .ref_write_line    (ref_write_line),
    .ref_write_address (ref_write_address),
    .ref_write_data    (ref_write_data),
    .tgt_read_enable   (tgt_read_enable),
    .tgt_read_address  (tgt_read_address),
    .tgt_read_step     (tgt_read_step),
    .tgt_read_data_n   (tgt_read_data_n),
    .ref_read_enable   (ref_read_enable),
    .ref_read_address  (ref_read_address),
    .ref_read_data     (ref_read_data)
  );

  // field stream in and results out
  logic         field_valid;
  logic [95:0]  field_hyp;
  logic         field_pop;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_first;
  logic         res_line_last;
  logic [4:0]   res_free;

  field_io u_field_io (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .width               (width),
    .height              (height),
    .frame_start         (frame_start),
    .s_axis_field_tdata  (s_axis_field_tdata),
    .s_axis_field_tvalid (s_axis_field_tvalid),
    .s_axis_field_tready (s_axis_field_tready),
    .s_axis_field_tlast  (s_axis_field_tlast),
    .s_axis_field_tuser  (s_axis_field_tuser),
    .m_axis_field_tdata  (m_axis_field_tdata),
    .m_axis_field_tvalid (m_axis_field_tvalid),
    .m_axis_field_tready (m_axis_field_tready),
    .m_axis_field_tlast  (m_axis_field_tlast),
    .m_axis_field_tuser  (m_axis_field_tuser),
    .field_valid         (field_valid),
    .field_hyp           (field_hyp),
    .field_pop           (field_pop),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_first           (res_first),
    .res_line_last       (res_line_last),
    .res_free            (res_free)
  );

  // reference patch and target window
  logic         issue;
  logic         ref_ready;
  logic         ref_valid;
  logic [2:0]   ref_beat;
  logic [39:0]  ref_data;
  logic [29:0]  ref_weight;

  ref_patch u_ref_patch (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .width            (width),
    .height           (height),
    .weights          (weights),
    .frame_start      (frame_start),
    .ref_rows_ready   (ref_rows_ready),
    .ref_rows_done    (ref_rows_done),
    .ref_read_enable  (ref_read_enable),
    .ref_read_address (ref_read_address),
    .ref_read_data    (ref_read_data),
    .issue            (issue),
    .ref_ready        (ref_ready),
    .ref_valid        (ref_valid),
    .ref_beat         (ref_beat),
    .ref_data         (ref_data),
    .ref_weight       (ref_weight)
  );

  logic         px_valid;
  logic [95:0]  px_hyp;
  logic [10:0]  px_x;
  logic [10:0]  px_y;
  logic         px_last;
  logic         win_valid;
  logic [2:0]   win_beat;
  logic [191:0] win_data;
  logic [10:0]  win_col;
  logic [3:0]   win_row;

  window_loader u_window_loader (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .mode             (mode),
    .width            (width),
    .height           (height),
    .frame_start      (frame_start),
    .field_valid      (field_valid),
    .field_hyp        (field_hyp),
    .field_pop        (field_pop),
    .tgt_rows_ready   (tgt_rows_ready),
    .tgt_rows_done    (tgt_rows_done),
    .tgt_read_enable  (tgt_read_enable),
    .tgt_read_address (tgt_read_address),
    .tgt_read_step    (tgt_read_step),
    .tgt_read_data_n  (tgt_read_data_n),
    .ref_ready        (ref_ready),
    .px_valid         (px_valid),
    .px_hyp           (px_hyp),
    .px_x             (px_x),
    .px_y             (px_y),
    .px_last          (px_last),
    .issue            (issue),
    .win_valid        (win_valid),
    .win_beat         (win_beat),
    .win_data         (win_data),
    .win_col          (win_col),
    .win_row          (win_row)
  );

  // candidate generator, row store and minimum
  logic         cand_valid;
  logic         cand_beat;
  logic [575:0] cand_data;
  logic         group_valid;
  logic [11:0]  group_winner;
  logic         high_second;
  logic         min_valid;
  logic [3:0]   min_index;
  logic         min_low;
  logic [15:0]  min_cost;
  logic         row_read;
  logic [10:0]  row_read_column;
  logic [95:0]  row_read_hyp;
  logic         row_write;
  logic [9:0]   row_write_word;
  logic [191:0] row_write_data;

  hyp_gen u_hyp_gen (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mode            (mode),
    .width           (width),
    .masks           (masks),
    .px_valid        (px_valid),
    .px_hyp          (px_hyp),
    .px_x            (px_x),
    .px_y            (px_y),
    .px_last         (px_last),
    .issue           (issue),
    .cand_valid      (cand_valid),
    .cand_beat       (cand_beat),
    .cand_data       (cand_data),
    .group_valid     (group_valid),
    .group_winner    (group_winner),
    .high_second     (high_second),
    .min_valid       (min_valid),
    .min_index       (min_index),
    .min_low         (min_low),
    .min_cost        (min_cost),
    .res_free        (res_free),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_first       (res_first),
    .res_line_last   (res_line_last),
    .frame_done      (frame_done),
    .row_read        (row_read),
    .row_read_column (row_read_column),
    .row_read_hyp    (row_read_hyp),
    .row_write       (row_write),
    .row_write_word  (row_write_word),
    .row_write_data  (row_write_data)
  );

  row_store u_row_store (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .read        (row_read),
    .read_column (row_read_column),
    .read_hyp    (row_read_hyp),
    .write       (row_write),
    .write_word  (row_write_word),
    .write_data  (row_write_data)
  );

  logic         cost_valid;
  logic [95:0]  cost;
  logic [5:0]   cost_odd;

  min12 u_min12 (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .cost_valid   (cost_valid),
    .cost         (cost),
    .cost_odd     (cost_odd),
    .group_valid  (group_valid),
    .group_winner (group_winner),
    .high_second  (high_second),
    .min_valid    (min_valid),
    .min_index    (min_index),
    .min_low      (min_low),
    .min_cost     (min_cost)
  );

  // spine
  logic         tile_rst_n;
  logic         tile_cand_valid;
  logic         tile_cand_beat;
  logic [575:0] tile_cand_data;
  logic         tile_win_valid;
  logic [2:0]   tile_win_beat;
  logic [191:0] tile_win_data;
  logic [10:0]  tile_win_col;
  logic [3:0]   tile_win_row;
  logic         tile_ref_valid;
  logic [2:0]   tile_ref_beat;
  logic [39:0]  tile_ref_data;
  logic [29:0]  tile_ref_weight;
  logic [11:0]  tile_threshold;
  logic         tile_mode;
  logic [11:0]  tile_cost_valid;
  logic [191:0] tile_cost;

  spine_regs u_spine_regs (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .cand_valid      (cand_valid),
    .cand_beat       (cand_beat),
    .cand_data       (cand_data),
    .win_valid       (win_valid),
    .win_beat        (win_beat),
    .win_data        (win_data),
    .win_col         (win_col),
    .win_row         (win_row),
    .ref_valid       (ref_valid),
    .ref_beat        (ref_beat),
    .ref_data        (ref_data),
    .ref_weight      (ref_weight),
    .threshold       (threshold),
    .mode            (mode),
    .tile_rst_n      (tile_rst_n),
    .tile_cand_valid (tile_cand_valid),
    .tile_cand_beat  (tile_cand_beat),
    .tile_cand_data  (tile_cand_data),
    .tile_win_valid  (tile_win_valid),
    .tile_win_beat   (tile_win_beat),
    .tile_win_data   (tile_win_data),
    .tile_win_col    (tile_win_col),
    .tile_win_row    (tile_win_row),
    .tile_ref_valid  (tile_ref_valid),
    .tile_ref_beat   (tile_ref_beat),
    .tile_ref_data   (tile_ref_data),
    .tile_ref_weight (tile_ref_weight),
    .tile_threshold  (tile_threshold),
    .tile_mode       (tile_mode),
    .tile_cost_valid (tile_cost_valid),
    .tile_cost       (tile_cost),
    .cost_valid      (cost_valid),
    .cost            (cost),
    .cost_odd        (cost_odd)
  );

  // tiles, north row 0 to 5 and south row 6 to 11
  pme_tile u_tile_0 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[47:0]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[15:0]),
    .cost_valid (tile_cost_valid[0]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[0*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[0*TileChains +: TileChains])
  );

  pme_tile u_tile_1 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[95:48]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[31:16]),
    .cost_valid (tile_cost_valid[1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[1*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[1*TileChains +: TileChains])
  );

  pme_tile u_tile_2 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[143:96]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[47:32]),
    .cost_valid (tile_cost_valid[2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[2*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[2*TileChains +: TileChains])
  );

  pme_tile u_tile_3 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[191:144]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[63:48]),
    .cost_valid (tile_cost_valid[3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[3*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[3*TileChains +: TileChains])
  );

  pme_tile u_tile_4 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[239:192]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[79:64]),
    .cost_valid (tile_cost_valid[4]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[4*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[4*TileChains +: TileChains])
  );

  pme_tile u_tile_5 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[287:240]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[95:80]),
    .cost_valid (tile_cost_valid[5]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[5*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[5*TileChains +: TileChains])
  );

  pme_tile u_tile_6 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[335:288]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[111:96]),
    .cost_valid (tile_cost_valid[6]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[6*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[6*TileChains +: TileChains])
  );

  pme_tile u_tile_7 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[383:336]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[127:112]),
    .cost_valid (tile_cost_valid[7]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[7*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[7*TileChains +: TileChains])
  );

  pme_tile u_tile_8 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[431:384]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[143:128]),
    .cost_valid (tile_cost_valid[8]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[8*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[8*TileChains +: TileChains])
  );

  pme_tile u_tile_9 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[479:432]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[159:144]),
    .cost_valid (tile_cost_valid[9]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[9*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[9*TileChains +: TileChains])
  );

  pme_tile u_tile_10 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[527:480]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[175:160]),
    .cost_valid (tile_cost_valid[10]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[10*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[10*TileChains +: TileChains])
  );

  pme_tile u_tile_11 (
    .core_clk   (core_clk),
    .rst_n      (tile_rst_n),
    .cand_valid (tile_cand_valid),
    .cand_beat  (tile_cand_beat),
    .cand_data  (tile_cand_data[575:528]),
    .win_valid  (tile_win_valid),
    .win_beat   (tile_win_beat),
    .win_data   (tile_win_data),
    .win_col    (tile_win_col),
    .win_row    (tile_win_row),
    .ref_valid  (tile_ref_valid),
    .ref_beat   (tile_ref_beat),
    .ref_data   (tile_ref_data),
    .ref_weight (tile_ref_weight),
    .threshold  (tile_threshold),
    .mode       (tile_mode),
    .cost       (tile_cost[191:176]),
    .cost_valid (tile_cost_valid[11]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[11*TileChains +: TileChains]),
    .scan_out   (tile_scan_out[11*TileChains +: TileChains])
  );

endmodule
