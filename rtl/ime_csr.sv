// AXI4-Lite registers

module ime_csr #(
  parameter int SOURCE_ROWS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ctl_awaddr,
  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  output logic [1:0]  ctl_bresp,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  input  logic [7:0]  ctl_araddr,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,

  input  logic        core_reset,
  input  logic        core_busy,
  input  logic [3:0]  core_last_tag,
  input  logic        src_error_toggle,
  input  logic        ref_error_toggle,
  input  logic        aborted_toggle,
  input  logic        done_toggle,
  output logic        abort_toggle
);

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h04;
  localparam logic [7:0] ADDR_COMMAND    = 8'h08;
  localparam logic [7:0] ADDR_DONE_COUNT = 8'h0c;
  localparam logic [7:0] ADDR_LAST_TAG   = 8'h10;

  logic        address_held;
  logic [7:0]  address;
  logic        data_held;
  logic [2:0]  data;
  logic        strobe;
  logic        aw_take;
  logic        w_take;
  logic        write;
  logic [7:0]  write_address;
  logic [2:0]  write_data;
  logic        write_strobe;
  logic        write_mapped;
  logic        ar_take;
  logic        read_mapped;
  logic [31:0] read_value;
  logic [2:0]  status;
  logic [2:0]  status_clear;
  logic [2:0]  status_set;
  logic [31:0] done_count;
  logic        done_carry;
  logic [3:0]  last_tag;
  logic        src_error_event;
  logic        ref_error_event;
  logic        aborted_event;
  logic        done_event;
  logic        address_clk;
  logic        data_clk;
  logic        read_clk;
  logic        done_clk;
  logic        write_error;
  logic        read_error;

  // Write address and data, in either order
  assign ctl_awready = rst_n & ~address_held & ~ctl_bvalid;
  assign ctl_wready = rst_n & ~data_held & ~ctl_bvalid;
  assign aw_take = ctl_awvalid & ctl_awready;
  assign w_take = ctl_wvalid & ctl_wready;
  assign write = (address_held | aw_take) & (data_held | w_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= (address_held | aw_take) & ~write;
      data_held    <= (data_held | w_take) & ~write;
    end
  end

  ime_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (aw_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= ctl_awaddr;
  end

  // Only the low data bits and strobe reach a writable field
  ime_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (w_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data   <= ctl_wdata[2:0];
    strobe <= ctl_wstrb[0];
  end

  assign write_address = address_held ? address : ctl_awaddr;
  assign write_data = data_held ? data : ctl_wdata[2:0];
  assign write_strobe = data_held ? strobe : ctl_wstrb[0];
  assign write_mapped = (write_address == ADDR_ID) | (write_address == ADDR_STATUS) | (write_address == ADDR_COMMAND) | (write_address == ADDR_DONE_COUNT) | (write_address == ADDR_LAST_TAG);

  // Write response, SLVERR for an unmapped address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_bvalid  <= 1'b0;
      write_error <= 1'b0;
    end else if (write) begin
      ctl_bvalid  <= 1'b1;
      write_error <= ~write_mapped;
    end else if (ctl_bready) begin
      ctl_bvalid <= 1'b0;
    end
  end

  assign ctl_bresp = {write_error, 1'b0};

  // Abort command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_toggle <= 1'b0;
    end else if (write && write_address == ADDR_COMMAND && write_strobe && write_data[0]) begin
      abort_toggle <= ~abort_toggle;
    end
  end

  // Core events
  ime_toggle_receive u_src_error (
    .clk          (clk),
    .rst_n        (rst_n),
    .sender_reset (core_reset),
    .toggle       (src_error_toggle),
    .event_pulse  (src_error_event)
  );

  ime_toggle_receive u_ref_error (
    .clk          (clk),
    .rst_n        (rst_n),
    .sender_reset (core_reset),
    .toggle       (ref_error_toggle),
    .event_pulse  (ref_error_event)
  );

  ime_toggle_receive u_aborted (
    .clk          (clk),
    .rst_n        (rst_n),
    .sender_reset (core_reset),
    .toggle       (aborted_toggle),
    .event_pulse  (aborted_event)
  );

  ime_toggle_receive u_done (
    .clk          (clk),
    .rst_n        (rst_n),
    .sender_reset (core_reset),
    .toggle       (done_toggle),
    .event_pulse  (done_event)
  );

  // Status bits, where an event outweighs a clear in the same cycle
  assign status_set = {aborted_event, ref_error_event, src_error_event};
  assign status_clear = (write && write_address == ADDR_STATUS && write_strobe) ? write_data : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 3'b000;
    end else begin
      status <= status_set | (status & ~status_clear);
    end
  end

  // Completed superblocks, with the carry into the upper half a cycle later. Superblocks end
  // thousands of cycles apart, so no event meets the carry cycle.
  ime_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (done_event | done_carry | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (!rst_n) begin
      done_count <= 32'd0;
      done_carry <= 1'b0;
      last_tag   <= 4'd0;
    end else if (done_carry) begin
      done_count[31:16] <= done_count[31:16] + 16'd1;
      done_carry        <= 1'b0;
    end else begin
      done_count[15:0] <= done_count[15:0] + 16'd1;
      done_carry       <= &done_count[15:0];
      last_tag         <= core_last_tag;
    end
  end

  // Read path; a read beside a write returns the register before it, and none is taken mid-count
  assign ctl_arready = rst_n & ~ctl_rvalid & ~done_carry;
  assign ar_take = ctl_arvalid & ctl_arready;

  always_comb begin
    read_mapped = 1'b1;
    case (ctl_araddr)
      ADDR_ID:         read_value = {16'h494d, 8'h01, 8'(SOURCE_ROWS)};
      ADDR_STATUS:     read_value = {22'd0, core_reset, core_busy, 5'd0, status};
      ADDR_COMMAND:    read_value = 32'd0;
      ADDR_DONE_COUNT: read_value = done_count;
      ADDR_LAST_TAG:   read_value = {28'd0, last_tag};
      default: begin
        read_mapped = 1'b0;
        read_value  = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rvalid <= 1'b0;
    end else if (ar_take) begin
      ctl_rvalid <= 1'b1;
    end else if (ctl_rready) begin
      ctl_rvalid <= 1'b0;
    end
  end

  ime_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ar_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      ctl_rdata  <= 32'd0;
      read_error <= 1'b0;
    end else begin
      ctl_rdata  <= read_value;
      read_error <= ~read_mapped;
    end
  end

  assign ctl_rresp = {read_error, 1'b0};

endmodule
