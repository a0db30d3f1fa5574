// Integer motion-estimation engine

module ime #(
  parameter int SOURCE_ROWS = ime_pkg::TILE_SOURCE_ROWS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_clk,
  input  logic         ctl_rst_n,

  input  logic [127:0] src_tdata,
  input  logic [4:0]   src_tuser,
  input  logic         src_tlast,
  input  logic         src_tvalid,
  output logic         src_tready,

  input  logic [511:0] ref_data,
  input  logic         ref_first,
  input  logic [3:0]   ref_tag,
  input  logic         ref_valid,
  output logic         ref_ready,

  output logic [63:0]  res_tdata,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,

  input  logic [7:0]   ctl_awaddr,
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  output logic [1:0]   ctl_bresp,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  input  logic [7:0]   ctl_araddr,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,

  input  logic         scan_en,
  input  logic [199:0] scan_in,
  output logic [199:0] scan_out
);

  // Accept 8 and 4 source rows only
  if (SOURCE_ROWS != ime_pkg::TILE_SOURCE_ROWS || (SOURCE_ROWS != 8 && SOURCE_ROWS != 4)) begin : g_bad_rows
    $fatal(1, "ime: SOURCE_ROWS must be 8 or 4 and match the tile, not %0d", SOURCE_ROWS);
  end

  logic                  core_rst_sync_n;
  logic                  ctl_rst_sync_n;
  logic [7:0]            tile_rst_n;
  logic                  src_rst_n;
  logic                  ref_rst_n;
  logic                  seq_rst_n;
  logic                  merge_rst_n;
  logic                  plane_rst_n;
  logic                  result_rst_n;
  logic                  event_rst_n;
  logic                  csr_rst_n;

  logic [7:0]            tile_clk;
  logic [7:0][127:0]     tile_src_pixels;
  logic [7:0]            tile_src_write;
  logic [7:0][2:0]       tile_src_row;
  logic                  tile_src_swap;
  logic [7:0][127:0]     tile_ref_pixels;
  logic [1:0]            tile_ref_step;
  logic                  cand_valid;
  logic [9:0]            cand_index;
  logic                  cand_first;
  logic                  cand_last;
  logic [7:0][51:0]      tile_sum;
  logic [39:0]           tile_min_select;
  logic [7:0][24:0]      tile_min;
  logic                  tile_busy;

  logic                  src_ready;
  logic                  src_swap_take;
  logic                  src_drop;
  logic                  src_abort;
  logic                  src_pending;
  logic                  src_loaded;
  logic [3:0]            src_tag;
  logic                  src_error;
  logic                  src_active;

  logic                  ref_ready_q;
  logic                  head_valid;
  logic                  head_first;
  logic [3:0]            head_tag;
  logic                  ref_pop;
  logic                  ref_take;
  logic                  ref_flush;
  logic [1:0]            ref_step;
  logic                  ref_north;
  logic                  ref_south;

  logic                  tok_valid;
  logic [9:0]            tok_index;
  logic                  tok_first;
  logic                  tok_last;
  logic [4:0]            tok_region;
  logic [3:0]            tok_tag;
  logic                  tok_sb;
  logic                  abort;
  logic                  abort_sb;
  ime_pkg::merge_out_t   merge_out;
  ime_pkg::plane_out_t   plane_out;

  logic                  result_tvalid;
  logic                  readout_done;
  logic                  readout_sb;
  logic                  readout_busy;
  logic                  sb_done;
  logic [3:0]            sb_done_tag;

  logic                  command_abort;
  logic                  ref_error;
  logic                  aborted;
  logic                  busy;
  logic [3:0]            last_tag;
  logic                  src_error_toggle;
  logic                  ref_error_toggle;
  logic                  aborted_toggle;
  logic                  done_toggle;
  logic                  abort_toggle;
  logic                  csr_awready;
  logic                  csr_wready;
  logic                  csr_bvalid;
  logic                  csr_arready;
  logic                  csr_rvalid;

  // Reset synchronizers
  ime_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  ime_reset_sync u_ctl_reset (
    .clk        (ctl_clk),
    .rst_n      (ctl_rst_n),
    .rst_sync_n (ctl_rst_sync_n)
  );

  // Reset distribution, one register per unit and tile
  always_ff @(posedge clk) begin
    tile_rst_n   <= {8{core_rst_sync_n}};
    src_rst_n    <= core_rst_sync_n;
    ref_rst_n    <= core_rst_sync_n;
    seq_rst_n    <= core_rst_sync_n;
    merge_rst_n  <= core_rst_sync_n;
    plane_rst_n  <= core_rst_sync_n;
    result_rst_n <= core_rst_sync_n;
    event_rst_n  <= core_rst_sync_n;
  end

  always_ff @(posedge ctl_clk) begin
    csr_rst_n <= ctl_rst_sync_n;
  end

  // Handshakes close at once when a reset asserts
  assign src_tready = src_ready & core_rst_sync_n;
  assign ref_ready = ref_ready_q & core_rst_sync_n;
  assign res_tvalid = result_tvalid & core_rst_sync_n;
  assign ctl_awready = csr_awready & ctl_rst_sync_n;
  assign ctl_wready = csr_wready & ctl_rst_sync_n;
  assign ctl_bvalid = csr_bvalid & ctl_rst_sync_n;
  assign ctl_arready = csr_arready & ctl_rst_sync_n;
  assign ctl_rvalid = csr_rvalid & ctl_rst_sync_n;

  // Stream receivers and sequencer
  ime_src_in #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_src_in (
    .clk         (clk),
    .rst_n       (src_rst_n),
    .scan_en     (scan_en),
    .src_tdata   (src_tdata),
    .src_tuser   (src_tuser),
    .src_tlast   (src_tlast),
    .src_tvalid  (src_tvalid),
    .src_ready   (src_ready),
    .swap        (src_swap_take),
    .drop        (src_drop),
    .abort       (src_abort),
    .pending     (src_pending),
    .loaded      (src_loaded),
    .tag         (src_tag),
    .error       (src_error),
    .active      (src_active),
    .tile_pixels (tile_src_pixels),
    .tile_write  (tile_src_write),
    .tile_row    (tile_src_row)
  );

  ime_ref_in #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_ref_in (
    .clk         (clk),
    .rst_n       (ref_rst_n),
    .scan_en     (scan_en),
    .ref_data    (ref_data),
    .ref_first   (ref_first),
    .ref_tag     (ref_tag),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready_q),
    .head_valid  (head_valid),
    .head_first  (head_first),
    .head_tag    (head_tag),
    .pop         (ref_pop),
    .take        (ref_take),
    .flush       (ref_flush),
    .step        (ref_step),
    .north       (ref_north),
    .south       (ref_south),
    .tile_pixels (tile_ref_pixels),
    .tile_step   (tile_ref_step)
  );

  ime_seq #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_seq (
    .clk           (clk),
    .rst_n         (seq_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_first    (head_first),
    .head_tag      (head_tag),
    .ref_pop       (ref_pop),
    .ref_take      (ref_take),
    .ref_flush     (ref_flush),
    .ref_step      (ref_step),
    .ref_north     (ref_north),
    .ref_south     (ref_south),
    .src_pending   (src_pending),
    .src_loaded    (src_loaded),
    .src_tag       (src_tag),
    .src_error     (src_error),
    .src_active    (src_active),
    .src_swap_take (src_swap_take),
    .src_drop      (src_drop),
    .src_abort     (src_abort),
    .src_swap      (tile_src_swap),
    .cand_valid    (cand_valid),
    .cand_index    (cand_index),
    .cand_first    (cand_first),
    .cand_last     (cand_last),
    .tile_busy     (tile_busy),
    .tok_valid     (tok_valid),
    .tok_index     (tok_index),
    .tok_first     (tok_first),
    .tok_last      (tok_last),
    .tok_region    (tok_region),
    .tok_tag       (tok_tag),
    .tok_sb        (tok_sb),
    .abort         (abort),
    .abort_sb      (abort_sb),
    .readout_done  (readout_done),
    .readout_sb    (readout_sb),
    .readout_busy  (readout_busy),
    .sb_done       (sb_done),
    .sb_done_tag   (sb_done_tag),
    .command_abort (command_abort),
    .ref_error     (ref_error),
    .aborted       (aborted),
    .busy          (busy),
    .last_tag      (last_tag)
  );

  // Tile clocks, running for a fill, walk, load or readout and through reset
  for (genvar n = 0; n < 8; n++) begin : g_tile_clock
    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_busy | readout_busy | tile_src_write[n] | ~tile_rst_n[n]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[n])
    );
  end

  // Tiles, n = 4 * row + column
  ime_tile u_tile_0 (
    .clk        (tile_clk[0]),
    .rst_n      (tile_rst_n[0]),
    .src_pixels (tile_src_pixels[0]),
    .src_write  (tile_src_write[0]),
    .src_row    (tile_src_row[0]),
    .src_swap   (tile_src_swap),
    .ref_pixels (tile_ref_pixels[0]),
    .ref_step   (tile_ref_step),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .sum_col    (tile_sum[0]),
    .min_select (tile_min_select[4:0]),
    .min_data   (tile_min[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:0]),
    .scan_out   (scan_out[19:0])
  );

  ime_tile u_tile_1 (
    .clk        (tile_clk[1]),
    .rst_n      (tile_rst_n[1]),
    .src_pixels (tile_src_pixels[1]),
    .src_write  (tile_src_write[1]),
    .src_row    (tile_src_row[1]),
    .src_swap   (tile_src_swap),
    .ref_pixels (tile_ref_pixels[1]),
    .ref_step   (tile_ref_step),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .sum_col    (tile_sum[1]),
    .min_select (tile_min_select[9:5]),
    .min_data   (tile_min[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:20]),
    .scan_out   (scan_out[39:20])
  );

  ime_tile u_tile_2 (
    .clk        (tile_clk[2]),
    .rst_n      (tile_rst_n[2]),
    .src_pixels (tile_src_pixels[2]),
    .src_write  (tile_src_write[2]),
    .src_row    (tile_src_row[2]),
    .src_swap   (tile_src_swap),
    .ref_pixels (tile_ref_pixels[2]),
    .ref_step   (tile_ref_step),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .sum_col    (tile_sum[2]),
    .min_select (tile_min_select[14:10]),
    .min_data   (tile_min[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[59:40]),
    .scan_out   (scan_out[59:40])
  );

  ime_tile u_tile_3 (
    .clk        (tile_clk[3]),
    .rst_n      (tile_rst_n[3]),
    .src_pixels (tile_src_pixels[3]),
    .src_write  (tile_src_write[3]),
    .src_row    (tile_src_row[3]),
    .src_swap   (tile_src_swap),
    .ref_pixels (tile_ref_pixels[3]),
    .ref_step   (tile_ref_step),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .sum_col    (tile_sum[3]),
    .min_select (tile_min_select[19:15]),
    .min_data   (tile_min[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[79:60]),
    .scan_out   (scan_out[79:60])
  );

  ime_tile u_tile_4 (
    .clk        (tile_clk[4]),
    .rst_n      (tile_rst_n[4]),
    .src_pixels (tile_src_pixels[4]),
    .src_write  (tile_src_write[4]),
    .src_row    (tile_src_row[4]),
    .src_swap   (tile_src_swap),
    .ref_pixels (tile_ref_pixels[4]),
    .ref_step   (tile_ref_step),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .sum_col    (tile_sum[4]),
    .min_select (tile_min_select[24:20]),
    .min_data   (tile_min[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[99:80]),
    .scan_out   (scan_out[99:80])
  );

  ime_tile u_tile_5 (
    .clk        (tile_clk[5]),
    .rst_n      (tile_rst_n[5]),
    .src_pixels (tile_src_pixels[5]),
    .src_write  (tile_src_write[5]),
    .src_row    (tile_src_row[5]),
    .src_swap   (tile_src_swap),
    .ref_pixels (tile_ref_pixels[5]),
    .ref_step   (tile_ref_step),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .sum_col    (tile_sum[5]),
    .min_select (tile_min_select[29:25]),
    .min_data   (tile_min[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[119:100]),
    .scan_out   (scan_out[119:100])
  );

  ime_tile u_tile_6 (
    .clk        (tile_clk[6]),
    .rst_n      (tile_rst_n[6]),
    .src_pixels (tile_src_pixels[6]),
    .src_write  (tile_src_write[6]),
    .src_row    (tile_src_row[6]),
    .src_swap   (tile_src_swap),
    .ref_pixels (tile_ref_pixels[6]),
    .ref_step   (tile_ref_step),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .sum_col    (tile_sum[6]),
    .min_select (tile_min_select[34:30]),
    .min_data   (tile_min[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[139:120]),
    .scan_out   (scan_out[139:120])
  );

  ime_tile u_tile_7 (
    .clk        (tile_clk[7]),
    .rst_n      (tile_rst_n[7]),
    .src_pixels (tile_src_pixels[7]),
    .src_write  (tile_src_write[7]),
    .src_row    (tile_src_row[7]),
    .src_swap   (tile_src_swap),
    .ref_pixels (tile_ref_pixels[7]),
    .ref_step   (tile_ref_step),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .sum_col    (tile_sum[7]),
    .min_select (tile_min_select[39:35]),
    .min_data   (tile_min[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[159:140]),
    .scan_out   (scan_out[159:140])
  );

  // Top scan chains are stitched in the layout
  assign scan_out[199:160] = '0;

  // Datapath
  ime_merge #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_merge (
    .clk        (clk),
    .rst_n      (merge_rst_n),
    .scan_en    (scan_en),
    .tile_sums  (tile_sum),
    .tok_valid  (tok_valid),
    .tok_index  (tok_index),
    .tok_first  (tok_first),
    .tok_last   (tok_last),
    .tok_region (tok_region),
    .tok_tag    (tok_tag),
    .tok_sb     (tok_sb),
    .abort      (abort),
    .abort_sb   (abort_sb),
    .merge_out  (merge_out)
  );

  ime_plane #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_plane (
    .clk       (clk),
    .rst_n     (plane_rst_n),
    .scan_en   (scan_en),
    .merge_out (merge_out),
    .abort     (abort),
    .abort_sb  (abort_sb),
    .plane_out (plane_out)
  );

  ime_result #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_result (
    .clk             (clk),
    .rst_n           (result_rst_n),
    .scan_en         (scan_en),
    .plane_out       (plane_out),
    .tile_min_select (tile_min_select),
    .tile_min_data   (tile_min),
    .res_tdata       (res_tdata),
    .res_tlast       (res_tlast),
    .res_tvalid      (result_tvalid),
    .res_tready      (res_tready),
    .readout_done    (readout_done),
    .readout_sb      (readout_sb),
    .readout_busy    (readout_busy),
    .sb_done         (sb_done),
    .sb_done_tag     (sb_done_tag),
    .abort           (abort),
    .abort_sb        (abort_sb)
  );

  // Events to the registers and the abort command from them
  ime_toggle_send u_src_error_toggle (
    .clk    (clk),
    .rst_n  (event_rst_n),
    .pulse  (src_error),
    .toggle (src_error_toggle)
  );

  ime_toggle_send u_ref_error_toggle (
    .clk    (clk),
    .rst_n  (event_rst_n),
    .pulse  (ref_error),
    .toggle (ref_error_toggle)
  );

  ime_toggle_send u_aborted_toggle (
    .clk    (clk),
    .rst_n  (event_rst_n),
    .pulse  (aborted),
    .toggle (aborted_toggle)
  );

  ime_toggle_send u_done_toggle (
    .clk    (clk),
    .rst_n  (event_rst_n),
    .pulse  (sb_done),
    .toggle (done_toggle)
  );

  ime_toggle_receive u_abort_command (
    .clk          (clk),
    .rst_n        (event_rst_n),
    .sender_reset (~csr_rst_n),
    .toggle       (abort_toggle),
    .event_pulse  (command_abort)
  );

  // Registers on the AXI4-Lite clock
  ime_csr #(
    .SOURCE_ROWS (SOURCE_ROWS)
  ) u_csr (
    .clk              (ctl_clk),
    .rst_n            (csr_rst_n),
    .scan_en          (scan_en),
    .ctl_awaddr       (ctl_awaddr),
    .ctl_awvalid      (ctl_awvalid),
    .ctl_awready      (csr_awready),
    .ctl_wdata        (ctl_wdata),
    .ctl_wstrb        (ctl_wstrb),
    .ctl_wvalid       (ctl_wvalid),
    .ctl_wready       (csr_wready),
    .ctl_bresp        (ctl_bresp),
    .ctl_bvalid       (csr_bvalid),
    .ctl_bready       (ctl_bready),
    .ctl_araddr       (ctl_araddr),
    .ctl_arvalid      (ctl_arvalid),
    .ctl_arready      (csr_arready),
    .ctl_rdata        (ctl_rdata),
    .ctl_rresp        (ctl_rresp),
    .ctl_rvalid       (csr_rvalid),
    .ctl_rready       (ctl_rready),
    .core_reset       (~event_rst_n),
    .core_busy        (busy),
    .core_last_tag    (last_tag),
    .src_error_toggle (src_error_toggle),
    .ref_error_toggle (ref_error_toggle),
    .aborted_toggle   (aborted_toggle),
    .done_toggle      (done_toggle),
    .abort_toggle     (abort_toggle)
  );

endmodule
