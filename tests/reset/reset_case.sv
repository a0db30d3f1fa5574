// One reset case on a design of its own

module reset_case #(
  parameter string NAME = "",
  parameter string KIND = "both",
  parameter int PHASE = 0,
  parameter real PERIOD_NS = 0.7407
) (
  input  logic clk,
  input  logic ctl_clk,
  input  int   cycle,
  output logic done,
  output logic passed
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTL_RESET_CYCLES = 4;
  localparam int BETWEEN_CYCLES = 16;
  localparam int IDLE_CYCLES = 256;
  localparam int RESPONSE_CYCLES = 16;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h08;
  localparam logic [7:0] ADDRESSES [5] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10};

  logic         rst_n;
  logic         ctl_rst_n;
  logic [127:0] src_tdata;
  logic [4:0]   src_tuser;
  logic         src_tlast;
  logic         src_tvalid;
  logic         src_tready;
  logic [511:0] ref_data;
  logic         ref_first;
  logic [3:0]   ref_tag;
  logic         ref_valid;
  logic         ref_ready;
  logic [63:0]  res_tdata;
  logic         res_tlast;
  logic         res_tvalid;
  logic         res_tready;
  logic [7:0]   ctl_awaddr;
  logic         ctl_awvalid;
  logic         ctl_awready;
  logic [31:0]  ctl_wdata;
  logic [3:0]   ctl_wstrb;
  logic         ctl_wvalid;
  logic         ctl_wready;
  logic [1:0]   ctl_bresp;
  logic         ctl_bvalid;
  logic         ctl_bready;
  logic [7:0]   ctl_araddr;
  logic         ctl_arvalid;
  logic         ctl_arready;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;
  logic         ctl_rvalid;
  logic         ctl_rready;
  logic         scan_en;
  logic [199:0] scan_in;
  logic [199:0] scan_out;

  logic core_check = 1'b0;
  logic ctl_check = 1'b0;
  logic core_in_reset = 1'b0;
  logic ctl_in_reset = 1'b0;
  logic start_sample = 1'b0;
  int   failures = 0;
  int   monitor_failures;
  int   data_failures;
  int   checked_cycles;
  int   start_unknown;
  int   core_release_cycle = -1;
  int   ctl_release_cycle = -1;

  ime dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ctl_clk     (ctl_clk),
    .ctl_rst_n   (ctl_rst_n),
    .src_tdata   (src_tdata),
    .src_tuser   (src_tuser),
    .src_tlast   (src_tlast),
    .src_tvalid  (src_tvalid),
    .src_tready  (src_tready),
    .ref_data    (ref_data),
    .ref_first   (ref_first),
    .ref_tag     (ref_tag),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .ctl_awaddr  (ctl_awaddr),
    .ctl_awvalid (ctl_awvalid),
    .ctl_awready (ctl_awready),
    .ctl_wdata   (ctl_wdata),
    .ctl_wstrb   (ctl_wstrb),
    .ctl_wvalid  (ctl_wvalid),
    .ctl_wready  (ctl_wready),
    .ctl_bresp   (ctl_bresp),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (ctl_bready),
    .ctl_araddr  (ctl_araddr),
    .ctl_arvalid (ctl_arvalid),
    .ctl_arready (ctl_arready),
    .ctl_rdata   (ctl_rdata),
    .ctl_rresp   (ctl_rresp),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (ctl_rready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  reset_monitor #(.NAME(NAME), .PERIOD_NS(PERIOD_NS)) u_monitor (
    .clk           (clk),
    .cycle         (cycle),
    .core_check    (core_check),
    .ctl_check     (ctl_check),
    .core_in_reset (core_in_reset),
    .ctl_in_reset  (ctl_in_reset),
    .start_sample  (start_sample),
    .src_tready    (src_tready),
    .ref_ready     (ref_ready),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tdata     (res_tdata),
    .ctl_awready   (ctl_awready),
    .ctl_wready    (ctl_wready),
    .ctl_bvalid    (ctl_bvalid),
    .ctl_bresp     (ctl_bresp),
    .ctl_arready   (ctl_arready),
    .ctl_rvalid    (ctl_rvalid),
    .ctl_rresp     (ctl_rresp),
    .ctl_rdata     (ctl_rdata),
    .failures      (monitor_failures),
    .data_failures (data_failures),
    .checked       (checked_cycles),
    .start_unknown (start_unknown)
  );

  function automatic void note(string message);
    $display("[%s, cycle %0d] %s", NAME, cycle, message);
  endfunction

  function automatic void fail(string message);
    failures++;
    note({"FAIL ", message});
  endfunction

  // Idle values on every input but the clocks and resets. The readies stay low, so that a valid
  // left unknown by a reset is not flushed by its own handshake.
  initial begin
    src_tdata   = '0;
    src_tuser   = '0;
    src_tlast   = 1'b0;
    src_tvalid  = 1'b0;
    ref_data    = '0;
    ref_first   = 1'b0;
    ref_tag     = '0;
    ref_valid   = 1'b0;
    res_tready  = 1'b0;
    ctl_awaddr  = '0;
    ctl_awvalid = 1'b0;
    ctl_wdata   = '0;
    ctl_wstrb   = '0;
    ctl_wvalid  = 1'b0;
    ctl_bready  = 1'b0;
    ctl_araddr  = '0;
    ctl_arvalid = 1'b0;
    ctl_rready  = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
  end

  // Wait for a clk edge at which ctl_clk rises (phase 0) or falls (phase 1), then a quarter cycle
  task automatic align(int phase);
    @(posedge clk);
    while (ctl_clk !== (phase == 0)) @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  // Resets at their minimum lengths, asserted and released a quarter cycle after an edge
  task automatic core_reset();
    align(PHASE);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    note("rst_n asserted");
    run_cycles(CORE_RESET_CYCLES);
    release_core();
  endtask

  task automatic ctl_reset();
    align(PHASE);
    ctl_rst_n = 1'b0;
    ctl_in_reset = 1'b1;
    note("ctl_rst_n asserted");
    run_cycles(2 * CTL_RESET_CYCLES);
    release_ctl();
  endtask

  task automatic both_resets();
    align(PHASE);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ctl_in_reset = 1'b1;
    note("rst_n and ctl_rst_n asserted");
    run_cycles(CORE_RESET_CYCLES);
    release_core();
    release_ctl();
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_check = 1'b1;
    core_release_cycle = cycle;
    note($sformatf("rst_n released at ctl_clk phase %0d", ctl_clk ? 0 : 1));
  endtask

  task automatic release_ctl();
    ctl_rst_n = 1'b1;
    ctl_in_reset = 1'b0;
    ctl_check = 1'b1;
    ctl_release_cycle = cycle;
    note($sformatf("ctl_rst_n released at ctl_clk phase %0d", ctl_clk ? 0 : 1));
  endtask

  // One AXI4-Lite read, driven and sampled in the middle of ctl_clk cycles
  task automatic read_register(logic [7:0] address);
    int waited = 0;
    @(posedge ctl_clk);
    #(PERIOD_NS / 4.0);
    ctl_araddr = address;
    ctl_arvalid = 1'b1;
    ctl_rready = 1'b1;
    while (ctl_arready !== 1'b1 && waited < RESPONSE_CYCLES) begin
      @(posedge ctl_clk);
      #(PERIOD_NS / 4.0);
      waited++;
    end
    @(posedge ctl_clk);
    #(PERIOD_NS / 4.0);
    ctl_arvalid = 1'b0;
    while (ctl_rvalid !== 1'b1 && waited < RESPONSE_CYCLES) begin
      @(posedge ctl_clk);
      #(PERIOD_NS / 4.0);
      waited++;
    end
    if (ctl_rvalid !== 1'b1) fail($sformatf("no read response at 0x%02h", address));
    else note($sformatf("read 0x%02h: data %h, response %b", address, ctl_rdata, ctl_rresp));
    @(posedge ctl_clk);
    #(PERIOD_NS / 4.0);
    ctl_rready = 1'b0;
  endtask

  // One AXI4-Lite write with address and data together
  task automatic write_register(logic [7:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge ctl_clk);
    #(PERIOD_NS / 4.0);
    ctl_awaddr = address;
    ctl_wdata = data;
    ctl_wstrb = 4'hF;
    ctl_awvalid = 1'b1;
    ctl_wvalid = 1'b1;
    ctl_bready = 1'b1;
    while ((ctl_awready & ctl_wready) !== 1'b1 && waited < RESPONSE_CYCLES) begin
      @(posedge ctl_clk);
      #(PERIOD_NS / 4.0);
      waited++;
    end
    @(posedge ctl_clk);
    #(PERIOD_NS / 4.0);
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_wstrb = '0;
    if (ctl_bvalid !== 1'b1) fail($sformatf("no write response at 0x%02h", address));
    else note($sformatf("write 0x%02h: response %b", address, ctl_bresp));
    @(posedge ctl_clk);
    #(PERIOD_NS / 4.0);
    ctl_bready = 1'b0;
  endtask

  // Case sequence
  initial begin
    done = 1'b0;
    passed = 1'b0;
    // Hold both resets from power-up, because a domain that runs unreset can send the other false commands and events
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_in_reset = 1'b1;
    ctl_in_reset = 1'b1;

    // Sample the outputs once before the first clock edge
    #(PERIOD_NS / 4.0);
    start_sample = 1'b1;
    #(PERIOD_NS / 8.0);
    start_sample = 1'b0;

    case (KIND)
      "power_up": begin
        note("rst_n and ctl_rst_n low from power-up");
        run_cycles(CORE_RESET_CYCLES);
        release_core();
        release_ctl();
      end
      "core_alone": begin
        note("rst_n and ctl_rst_n low from power-up, ctl_rst_n released first");
        run_cycles(2 * CTL_RESET_CYCLES);
        release_ctl();
        run_cycles(BETWEEN_CYCLES);
        align(PHASE);
        release_core();
      end
      "ctl_alone": begin
        note("rst_n and ctl_rst_n low from power-up, rst_n released first");
        run_cycles(CORE_RESET_CYCLES);
        release_core();
        run_cycles(BETWEEN_CYCLES);
        align(PHASE);
        release_ctl();
      end
      "both": begin
        note("both resets again after a power-up reset");
        run_cycles(CORE_RESET_CYCLES);
        release_core();
        release_ctl();
        run_cycles(BETWEEN_CYCLES);
        both_resets();
      end
      default: fail({"unknown case kind ", KIND});
    endcase

    // Idle inputs after the last release, then one access to each register
    run_cycles(IDLE_CYCLES);
    note($sformatf("%0d idle cycles after the last release", IDLE_CYCLES));
    foreach (ADDRESSES[i]) read_register(ADDRESSES[i]);
    write_register(ADDRESS_STATUS, 32'd0);
    write_register(ADDRESS_COMMAND, 32'd0);
    run_cycles(8);

    // Verdict of this case
    if (start_unknown == 0) fail("no output was unknown before the first edge, so the start was not unknown");
    if (core_release_cycle < 0 || ctl_release_cycle < 0) fail("a reset was never released");
    if (checked_cycles < IDLE_CYCLES) fail($sformatf("only %0d cycles checked", checked_cycles));
    failures += monitor_failures;
    passed = (failures == 0);
    $display("case %s: %s, %0d cycles checked, %0d failures, %0d of them on data with its valid (%0d output bits unknown at the start)",
             NAME, passed ? "PASS" : "FAIL", checked_cycles, failures, data_failures, start_unknown);
    done = 1'b1;
  end

endmodule
