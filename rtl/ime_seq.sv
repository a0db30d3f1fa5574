// Walk sequencer

module ime_seq #(
  parameter int SOURCE_ROWS = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       head_valid,
  input  logic       head_first,
  input  logic [3:0] head_tag,
  output logic       ref_pop,
  output logic       ref_take,
  output logic       ref_flush,
  output logic [1:0] ref_step,
  output logic       ref_north,
  output logic       ref_south,

  input  logic       src_pending,
  input  logic       src_loaded,
  input  logic [3:0] src_tag,
  input  logic       src_error,
  input  logic       src_active,
  output logic       src_swap_take,
  output logic       src_drop,
  output logic       src_abort,

  output logic       src_swap,
  output logic       cand_valid,
  output logic [9:0] cand_index,
  output logic       cand_first,
  output logic       cand_last,
  output logic       tile_busy,

  output logic       tok_valid,
  output logic [9:0] tok_index,
  output logic       tok_first,
  output logic       tok_last,
  output logic [4:0] tok_region,
  output logic [3:0] tok_tag,
  output logic       tok_sb,
  output logic       abort,
  output logic       abort_sb,

  input  logic       readout_done,
  input  logic       readout_sb,
  input  logic       readout_busy,
  input  logic       sb_done,
  input  logic [3:0] sb_done_tag,

  input  logic       command_abort,
  output logic       ref_error,
  output logic       aborted,
  output logic       busy,
  output logic [3:0] last_tag
);

  localparam logic [4:0] LAST_REGION = SOURCE_ROWS == 8 ? 5'd15 : 5'd31;
  localparam int         DELAY       = 4;

  localparam logic [1:0] STEP_HOLD  = 2'd0;
  localparam logic [1:0] STEP_LEFT  = 2'd1;
  localparam logic [1:0] STEP_RIGHT = 2'd2;
  localparam logic [1:0] STEP_UP    = 2'd3;

  logic       walking;
  logic       index_due;
  logic       waiting;
  logic [4:0] region;
  logic       fill;
  logic [3:0] fill_count;
  logic       north;
  logic       south;
  logic       sb_parity;
  logic [3:0] walk_tag;
  logic [1:0] readout_pending;
  logic       holdoff;
  logic [4:0] holdoff_count;
  logic       holdoff_parity;

  logic       head_body;
  logic       head_start;
  logic       fill_final;
  logic       swap_due;
  logic       last_due;
  logic       row_turn;
  logic       walk_ready;
  logic       abort_request;
  logic       walk_take;
  logic       start_take;
  logic       take;
  logic       tags_equal;
  logic [3:0] tag_distance;
  logic       src_older;
  logic       mismatch;
  logic       ref_drop;
  logic       seek_drop;
  logic       wait_error;
  logic       walk_error;
  logic       ref_error_now;
  logic       abort_now;
  logic       abort_walk;
  logic       issue;
  logic       issue_last;
  logic [1:0] parity_walked;
  logic [1:0] parity_sent;
  logic [1:0] pending_set;
  logic [1:0] pending_clear;
  logic       candidate_clk;
  logic       abort_clk;
  logic       tag_clk;

  logic [DELAY:0]      stage_valid;
  logic [DELAY:0]      stage_live;
  logic [DELAY:0][9:0] stage_index;
  logic [DELAY:0]      stage_first;
  logic [DELAY:0]      stage_last;
  logic [DELAY:0][4:0] stage_region;
  logic [DELAY:0][3:0] stage_tag;
  logic [DELAY:0]      stage_sb;

  // Beat at the head of the reference receiver
  assign head_body = head_valid & ~head_first;
  assign head_start = head_valid & head_first;

  // Position in the region
  assign fill_final = fill_count == 4'd15;
  assign swap_due = fill & (fill_count == 4'd0);
  assign last_due = ~fill & index_due;
  assign row_turn = cand_index[5:0] == 6'd62;

  // Hold a region's first fill for its source and its last candidate for the results before it
  always_comb begin
    if (swap_due) begin
      walk_ready = src_loaded & ~src_pending;
    end else if (last_due) begin
      walk_ready = readout_pending == 2'b00;
    end else begin
      walk_ready = 1'b1;
    end
  end

  assign abort_request = src_error | command_abort;
  assign walk_take = walking & head_body & walk_ready & ~abort_request;

  // Start a superblock when both streams stand at first beats of one tag
  assign tags_equal = head_tag == src_tag;
  assign start_take = ~walking & head_start & src_pending & src_loaded & tags_equal & ~holdoff & ~abort_request;
  assign take = walk_take | start_take;

  // Tag a is older than tag b when b - a is 1 to 8, modulo 16; the source drops at a distance of 8
  assign tag_distance = head_tag - src_tag;
  assign src_older = tag_distance <= 4'd8;
  assign mismatch = ~walking & head_start & src_pending & ~tags_equal;

  // Both drops are registered to keep the tag compare off the receivers' port paths. Each is
  // sent once, because the dropped superblock leaves its receiver only at the following edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_drop <= 1'b0;
      ref_drop <= 1'b0;
    end else begin
      src_drop <= mismatch & src_older & ~src_drop & ~abort_now;
      ref_drop <= mismatch & ~src_older & ~ref_drop & ~abort_now;
    end
  end

  // Stream errors and aborts
  assign seek_drop = ~walking & ~waiting & head_body;
  assign wait_error = waiting & head_body;
  assign walk_error = walking & head_start;
  assign ref_error_now = wait_error | walk_error;
  assign abort_now = ref_error_now | abort_request;
  assign abort_walk = abort_now & walking;

  // Controls of the receivers; a first beat that broke a superblock stays at the head
  assign ref_pop = take | seek_drop | ref_drop | wait_error;
  assign ref_take = take;
  assign ref_flush = abort_now & ~walk_error;
  assign ref_north = north;
  assign ref_south = south;
  assign src_swap_take = take & swap_due;
  assign src_abort = ref_error_now | command_abort;

  // Window step of the beat; even rows walk right, odd rows left
  always_comb begin
    if (fill) begin
      ref_step = STEP_RIGHT;
    end else if (north) begin
      ref_step = STEP_HOLD;
    end else if (south) begin
      ref_step = STEP_UP;
    end else if (cand_index[6]) begin
      ref_step = STEP_LEFT;
    end else begin
      ref_step = STEP_RIGHT;
    end
  end

  assign issue = take & (fill ? fill_final : ~north);
  assign issue_last = take & last_due;

  // Walk state
  always_ff @(posedge clk) begin
    if (!rst_n || abort_now) begin
      walking    <= 1'b0;
      waiting    <= 1'b0;
      fill       <= 1'b1;
      fill_count <= 4'd0;
      north      <= 1'b0;
      south      <= 1'b0;
    end else if (take) begin
      if (start_take) begin
        walking <= 1'b1;
        waiting <= 1'b0;
      end
      if (issue_last && region == LAST_REGION) begin
        walking <= 1'b0;
        waiting <= 1'b1;
      end
      if (fill) begin
        fill_count <= fill_count + 4'd1;
        fill       <= ~fill_final;
      end else if (north) begin
        north <= 1'b0;
        south <= 1'b1;
      end else if (south) begin
        south <= 1'b0;
      end else begin
        fill  <= last_due;
        north <= row_turn & ~last_due;
      end
    end else if (ref_drop) begin
      waiting <= 1'b0;
    end
  end

  // Region, tag and parity of the superblock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region    <= 5'd0;
      sb_parity <= 1'b0;
      walk_tag  <= 4'd0;
    end else if (start_take) begin
      region    <= 5'd0;
      sb_parity <= ~sb_parity;
      walk_tag  <= head_tag;
    end else if (walk_take && swap_due) begin
      region <= region + 5'd1;
    end
  end

  // Tile controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      src_swap   <= 1'b0;
    end else begin
      cand_valid <= issue;
      src_swap   <= take & swap_due;
    end
  end

  ime_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  // Candidate 1022 is marked as it leaves, so the last one needs no compare. An abort leaves the
  // mark behind, but the fill that follows masks it until it is written again.
  always_ff @(posedge candidate_clk) begin
    if (!rst_n) begin
      cand_index <= 10'd0;
      cand_first <= 1'b0;
      cand_last  <= 1'b0;
      index_due  <= 1'b0;
    end else begin
      cand_index <= fill ? 10'd0 : cand_index + 10'd1;
      cand_first <= fill;
      cand_last  <= last_due;
      index_due  <= ~fill & (cand_index == 10'd1021);
    end
  end

  // Regions whose last candidate left and whose results are not all sent, by parity
  assign parity_walked = sb_parity ? 2'b10 : 2'b01;
  assign parity_sent = readout_sb ? 2'b10 : 2'b01;
  assign pending_set = issue_last ? parity_walked : 2'b00;
  assign pending_clear = (readout_done ? parity_sent : 2'b00) | (abort_walk ? parity_walked : 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_pending <= 2'b00;
    end else begin
      readout_pending <= pending_set | (readout_pending & ~pending_clear);
    end
  end

  // After an abort, let the datapath drain before the next superblock starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff        <= 1'b0;
      holdoff_count  <= 5'd0;
      holdoff_parity <= 1'b0;
    end else if (abort_walk) begin
      holdoff        <= 1'b1;
      holdoff_count  <= 5'd31;
      holdoff_parity <= ~sb_parity;
    end else begin
      if (holdoff_count != 5'd0) begin
        holdoff_count <= holdoff_count - 5'd1;
      end
      if (holdoff_count == 5'd0 && !readout_pending[holdoff_parity]) begin
        holdoff <= 1'b0;
      end
    end
  end

  // Abort pulse to the datapath, only when a walk is cut
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort <= 1'b0;
    end else begin
      abort <= abort_walk;
    end
  end

  ime_clock_gate u_abort_gate (
    .clk         (clk),
    .enable      (abort_walk | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (abort_clk)
  );

  always_ff @(posedge abort_clk) begin
    if (!rst_n) begin
      abort_sb <= 1'b0;
    end else begin
      abort_sb <= sb_parity;
    end
  end

  // Token delay to the merge, in step with the tiles' column sums
  assign stage_valid[0] = cand_valid;
  assign stage_live[0] = cand_valid;
  assign stage_index[0] = cand_index;
  assign stage_first[0] = cand_first;
  assign stage_last[0] = cand_last;
  assign stage_region[0] = region;
  assign stage_tag[0] = walk_tag;
  assign stage_sb[0] = sb_parity;

  for (genvar k = 1; k <= DELAY; k++) begin : g_delay
    logic       stage_clk;
    logic       live;
    logic       valid;
    logic [9:0] index;
    logic       first;
    logic       last;
    logic [4:0] token_region;
    logic [3:0] token_tag;
    logic       sb;

    // The tiles go on with a dropped token, so its stage stays live for their clock
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        live  <= 1'b0;
        valid <= 1'b0;
      end else begin
        live  <= stage_live[k-1];
        valid <= stage_valid[k-1] & ~(abort_walk & (stage_sb[k-1] == sb_parity));
      end
    end

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_live[k-1] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      index        <= stage_index[k-1];
      first        <= stage_first[k-1];
      last         <= stage_last[k-1];
      token_region <= stage_region[k-1];
      token_tag    <= stage_tag[k-1];
      sb           <= stage_sb[k-1];
    end

    assign stage_live[k] = live;
    assign stage_valid[k] = valid;
    assign stage_index[k] = index;
    assign stage_first[k] = first;
    assign stage_last[k] = last;
    assign stage_region[k] = token_region;
    assign stage_tag[k] = token_tag;
    assign stage_sb[k] = sb;
  end

  assign tok_valid = stage_valid[DELAY];
  assign tok_index = stage_index[DELAY];
  assign tok_first = stage_first[DELAY];
  assign tok_last = stage_last[DELAY];
  assign tok_region = stage_region[DELAY];
  assign tok_tag = stage_tag[DELAY];
  assign tok_sb = stage_sb[DELAY];

  // Tiles need their clock through the walk, the token delay and the readout
  assign tile_busy = walking | (|stage_live) | (|readout_pending);

  // Events and levels for the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_error <= 1'b0;
      aborted   <= 1'b0;
      busy      <= 1'b0;
    end else begin
      ref_error <= ref_error_now;
      aborted   <= abort_now;
      busy      <= src_active | tile_busy | readout_busy;
    end
  end

  ime_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (sb_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!rst_n) begin
      last_tag <= 4'd0;
    end else begin
      last_tag <= sb_done_tag;
    end
  end

endmodule
