// Source stream receiver

module ime_src_in #(
  parameter int SOURCE_ROWS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [127:0]          src_tdata,
  input  logic [4:0]            src_tuser,
  input  logic                  src_tlast,
  input  logic                  src_tvalid,
  output logic                  src_ready,

  input  logic                  swap,
  input  logic                  drop,
  input  logic                  abort,
  output logic                  pending,
  output logic                  loaded,
  output logic [3:0]            tag,
  output logic                  error,
  output logic                  active,

  output logic [7:0][127:0]     tile_pixels,
  output logic [7:0]            tile_write,
  output logic [7:0][2:0]       tile_row
);

  localparam int ROW_BITS    = SOURCE_ROWS == 8 ? 3 : 2;
  localparam int REGION_BITS = ROW_BITS + 3;

  typedef enum logic [1:0] {
    SEEK   = 2'd0,
    INSIDE = 2'd1,
    WAIT   = 2'd2
  } state_t;

  state_t                 state;
  state_t                 state_now;
  state_t                 state_next;
  logic [9:0]             count;
  logic                   count_final;
  logic                   count_region_end;
  logic                   full;
  logic                   restart;
  logic                   accept;
  logic                   first;
  logic                   started;
  logic                   begin_beat;
  logic                   body_beat;
  logic                   write;
  logic                   beat_error;
  logic                   region_done;
  logic [REGION_BITS-1:0] beat;
  logic                   capture_clk;
  logic                   capture_write;
  logic                   capture_last;
  logic [2:0]             capture_tile;
  logic [2:0]             capture_row;
  logic [127:0]           capture_data;

  // A drop decided on the superblock before one that started at the last edge does not apply
  assign restart = (drop & ~started) | abort;

  // Classify the beat at the port
  assign state_now = restart ? SEEK : state;
  assign accept = src_tvalid & src_ready;
  assign first = src_tuser[0];
  assign begin_beat = first & ~src_tlast;
  assign body_beat = ~first & (state_now == INSIDE) & (src_tlast == count_final);
  assign write = accept & (begin_beat | body_beat);

  // A first beat inside a superblock is an error but starts the next one
  always_comb begin
    beat_error = 1'b0;
    if (accept) begin
      case (state_now)
        INSIDE:  beat_error = first | (src_tlast != count_final);
        WAIT:    beat_error = ~first | src_tlast;
        default: beat_error = first & src_tlast;
      endcase
    end
  end

  always_comb begin
    state_next = state_now;
    if (accept) begin
      if (begin_beat) begin
        state_next = INSIDE;
      end else if (body_beat & count_final) begin
        state_next = WAIT;
      end else if (!body_beat) begin
        state_next = SEEK;
      end
    end
  end

  assign beat = begin_beat ? '0 : count[REGION_BITS-1:0];
  assign region_done = write & ~begin_beat & count_region_end;

  // Receiver state and counters; the count runs on every beat, as a dropped one leaves the superblock,
  // and the ends of a region and a superblock are decoded a beat ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= SEEK;
      count            <= '0;
      count_final      <= 1'b0;
      count_region_end <= 1'b0;
      full             <= 1'b0;
      error            <= 1'b0;
    end else begin
      state <= state_next;
      error <= beat_error;
      if (accept) begin
        count            <= begin_beat ? 10'd1 : count + 10'd1;
        count_final      <= ~begin_beat & (count == 10'h3fe);
        count_region_end <= ~begin_beat & (count[REGION_BITS-1:0] == REGION_BITS'((1 << REGION_BITS) - 2));
      end
      full <= region_done | (full & ~swap & ~restart);
    end
  end

  // Ready closes as the last beat of a region is taken and opens with its swap, a cycle after valid, so that
  // the capture gate opens on ready alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_ready <= 1'b0;
    end else begin
      src_ready <= ~(region_done | (full & ~swap & ~restart)) & src_tvalid;
    end
  end

  // Superblock not yet started by the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      started <= 1'b0;
    end else begin
      pending <= (write & begin_beat) | (pending & ~swap & ~restart);
      started <= write & begin_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (write & begin_beat) begin
      tag <= src_tuser[4:1];
    end
  end

  assign active = (state == INSIDE) | full;

  // Capture stage next to the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_write <= 1'b0;
    end else begin
      capture_write <= write;
    end
  end

  // Capture on every ready cycle; capture_write marks the beats that count
  ime_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (src_ready | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= src_tdata;
    capture_last <= region_done;
    capture_tile <= {beat[REGION_BITS-1], beat[1:0]};
    capture_row  <= 3'(beat[REGION_BITS-2:2]);
  end

  // Region complete once its last row is on its way to the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= ~restart & ((capture_write & capture_last) | (loaded & ~swap));
    end
  end

  // Row registers at each tile
  for (genvar n = 0; n < 8; n++) begin : g_tile
    logic         select;
    logic         tile_clk;
    logic         write_bit;
    logic [127:0] pixels;
    logic [2:0]   row;

    assign select = capture_write & (capture_tile == 3'(n));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_bit <= 1'b0;
      end else begin
        write_bit <= select;
      end
    end

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (select | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      pixels <= capture_data;
      row    <= capture_row;
    end

    assign tile_write[n] = write_bit;
    assign tile_pixels[n] = pixels;
    assign tile_row[n] = row;
  end

endmodule
