// Nadorite-IME top-level testbench

module ime_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ime_tb_pkg::*;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h08;
  localparam logic [7:0] ADDRESS_DONE_COUNT = 8'h0C;
  localparam logic [7:0] ADDRESS_LAST_TAG = 8'h10;
  localparam logic [31:0] ID_VALUE = {16'h494D, 8'h01, 8'(ROWS)};
  localparam logic [31:0] SOURCE_ERROR = 32'h001;
  localparam logic [31:0] REFERENCE_ERROR = 32'h002;
  localparam logic [31:0] ABORTED = 32'h004;
  localparam logic [31:0] BUSY = 32'h100;
  localparam logic [31:0] CORE_RESET = 32'h200;
  localparam logic [31:0] STATUS_FIELDS = 32'h307;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTL_RESET_CYCLES = 4;
  localparam int SETTLE = 40;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  real period_ns = 0.7407;
  realtime drive_delay = 0.185;
  longint cycle = 0;
  longint ctl_cycle = 0;
  longint cycle_limit = 200000;

  logic [127:0] src_tdata = '0;
  logic [4:0] src_tuser = '0;
  logic src_tlast = 1'b0;
  logic src_tvalid = 1'b0;
  logic src_tready;
  logic [511:0] ref_data = '0;
  logic ref_first = 1'b0;
  logic [3:0] ref_tag = '0;
  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [63:0] res_tdata;
  logic res_tlast;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic [7:0] ctl_awaddr = '0;
  logic ctl_awvalid = 1'b0;
  logic ctl_awready;
  logic [31:0] ctl_wdata = '0;
  logic [3:0] ctl_wstrb = '0;
  logic ctl_wvalid = 1'b0;
  logic ctl_wready;
  logic [1:0] ctl_bresp;
  logic ctl_bvalid;
  logic ctl_bready = 1'b0;
  logic [7:0] ctl_araddr = '0;
  logic ctl_arvalid = 1'b0;
  logic ctl_arready;
  logic [31:0] ctl_rdata;
  logic [1:0] ctl_rresp;
  logic ctl_rvalid;
  logic ctl_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [199:0] scan_in = '0;
  logic [199:0] scan_out;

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

  // Run state
  string test = "full";
  int seed = 1;
  int errors = 0;
  bit checking = 1'b0;
  pixel_lfsr generator;
  int unsigned bench_random = 32'h1234_5678;

  // Generate both clocks from one loop, so every ctl_clk rising edge falls on a clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      if (!ctl_clk) ctl_cycle++;
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Reporting
  function automatic void note(string message);
    $display("[%0d ns, cycle %0d] %s", longint'($realtime), cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0d ns, cycle %0d] ERROR: %s", longint'($realtime), cycle, message);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit chance(int permille);
    return permille > 0 && (next_random(bench_random) % 1000) < permille;
  endfunction

  // Check scan_en at every clock. The functional constraints declare the setup paths from
  // scan_en and scan_in, and to scan_out, false because scan_en is 0 in every functional cycle.
  always @(posedge clk) begin
    if (scan_en !== 1'b0) fail($sformatf("scan_en is %b in a functional run", scan_en));
  end

  // Raise scan_en for one cycle at +scan_en_cycle=N, to see the check above fail
  initial begin
    longint scan_en_cycle;
    if ($value$plusargs("scan_en_cycle=%d", scan_en_cycle)) begin
      while (cycle < scan_en_cycle) @(posedge clk);
      #(drive_delay);
      scan_en = 1'b1;
      @(posedge clk);
      #(drive_delay);
      scan_en = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Inputs change a quarter cycle after a clk edge and the ports are sampled in the middle of
  // the cycle, so the bench never races the design at an edge, in any simulator. The samples
  // hold until the next rising edge and are what the design sees there. The AXI4-Lite port is
  // sampled in the second half of each ctl_clk cycle.
  logic s_rst_n = 1'b1;
  logic s_src_tvalid = 1'b0;
  logic s_src_tready = 1'b0;
  logic s_src_tlast = 1'b0;
  logic s_ref_valid = 1'b0;
  logic s_ref_ready = 1'b0;
  logic s_res_tvalid = 1'b0;
  logic s_res_tready = 1'b0;
  logic s_res_tlast = 1'b0;
  logic [63:0] s_res_tdata = '0;
  logic s_ctl_rst_n = 1'b1;
  logic s_awvalid = 1'b0;
  logic s_awready = 1'b0;
  logic s_wvalid = 1'b0;
  logic s_wready = 1'b0;
  logic s_bvalid = 1'b0;
  logic s_bready = 1'b0;
  logic [1:0] s_bresp = '0;
  logic s_arvalid = 1'b0;
  logic s_arready = 1'b0;
  logic s_rvalid = 1'b0;
  logic s_rready = 1'b0;
  logic [1:0] s_rresp = '0;
  logic [31:0] s_rdata = '0;

  always @(negedge clk) begin
    s_rst_n = rst_n;
    s_src_tvalid = src_tvalid;
    s_src_tready = src_tready;
    s_src_tlast = src_tlast;
    s_ref_valid = ref_valid;
    s_ref_ready = ref_ready;
    s_res_tvalid = res_tvalid;
    s_res_tready = res_tready;
    s_res_tlast = res_tlast;
    s_res_tdata = res_tdata;
    if (!ctl_clk) begin
      s_ctl_rst_n = ctl_rst_n;
      s_awvalid = ctl_awvalid;
      s_awready = ctl_awready;
      s_wvalid = ctl_wvalid;
      s_wready = ctl_wready;
      s_bvalid = ctl_bvalid;
      s_bready = ctl_bready;
      s_bresp = ctl_bresp;
      s_arvalid = ctl_arvalid;
      s_arready = ctl_arready;
      s_rvalid = ctl_rvalid;
      s_rready = ctl_rready;
      s_rresp = ctl_rresp;
      s_rdata = ctl_rdata;
    end
  end

  // Source driver
  source_item_t source_queue[$];
  source_item_t source_current;
  bit source_holding = 1'b0;
  bit source_drop = 1'b0;
  bit source_garbage = 1'b0;
  bit source_noise = 1'b0;
  int source_gap = 0;
  int source_pause = 0;
  longint source_taken = 0;
  source_item_t source_last;
  longint source_last_cycle = 0;

  function automatic source_item_t garbage_source();
    source_item_t item;
    for (int word = 0; word < 4; word++) item.data[32 * word +: 32] = next_random(bench_random);
    item.user = next_random(bench_random) % 32;
    item.user[0] = chance(40);
    item.last = chance(20);
    item.block = 16'hFFFF;
    item.index = 0;
    item.pause = 0;
    return item;
  endfunction

  always @(posedge clk) begin
    if (s_src_tvalid && s_src_tready) begin
      source_taken++;
      source_last = source_current;
      source_last_cycle = cycle;
      source_holding = 1'b0;
    end
    if (source_drop) begin
      source_holding = 1'b0;
      source_drop = 1'b0;
    end
    if (!source_holding) begin
      if (source_pause > 0) begin
        source_pause--;
      end else if (source_queue.size() > 0 && source_queue[0].pause > 0) begin
        source_pause = int'(source_queue[0].pause) - 1;
        source_queue[0].pause = 0;
      end else if (source_queue.size() > 0 && !chance(source_gap)) begin
        source_current = source_queue.pop_front();
        if (source_noise && !source_current.user[0]) source_current.user[4:1] = next_random(bench_random) % 16;
        source_holding = 1'b1;
      end else if (source_queue.size() == 0 && source_garbage && !chance(300)) begin
        source_current = garbage_source();
        source_holding = 1'b1;
      end
    end
  end

  // Reference driver
  reference_item_t reference_queue[$];
  reference_item_t reference_current;
  bit reference_holding = 1'b0;
  bit reference_drop = 1'b0;
  bit reference_garbage = 1'b0;
  bit reference_noise = 1'b0;
  int reference_gap = 0;
  int reference_pause = 0;
  longint reference_taken = 0;
  reference_item_t reference_last;
  longint reference_last_cycle = 0;

  function automatic reference_item_t garbage_reference();
    reference_item_t item;
    for (int word = 0; word < 16; word++) item.data[32 * word +: 32] = next_random(bench_random);
    item.first = chance(10);
    item.tag = next_random(bench_random) % 16;
    item.block = 16'hFFFF;
    item.index = 0;
    item.pause = 0;
    return item;
  endfunction

  always @(posedge clk) begin
    if (s_ref_valid && s_ref_ready) begin
      reference_taken++;
      reference_last = reference_current;
      reference_last_cycle = cycle;
      reference_holding = 1'b0;
    end
    if (reference_drop) begin
      reference_holding = 1'b0;
      reference_drop = 1'b0;
    end
    if (!reference_holding) begin
      if (reference_pause > 0) begin
        reference_pause--;
      end else if (reference_queue.size() > 0 && reference_queue[0].pause > 0) begin
        reference_pause = int'(reference_queue[0].pause) - 1;
        reference_queue[0].pause = 0;
      end else if (reference_queue.size() > 0 && !chance(reference_gap)) begin
        reference_current = reference_queue.pop_front();
        if (reference_noise && !reference_current.first) reference_current.tag = next_random(bench_random) % 16;
        reference_holding = 1'b1;
      end else if (reference_queue.size() == 0 && reference_garbage && !chance(100)) begin
        reference_current = garbage_reference();
        reference_holding = 1'b1;
      end
    end
  end

  // Result checker and res_tready. Blocks that are expected to abort may stop at any beat, and
  // the checker moves on when a beat carries another tag.
  typedef struct {
    int block;
    int index;
    int length;
  } hold_t;

  superblock expected[$];
  int expect_block = 0;
  int expect_index = 0;
  bit ignore_results = 1'b0;
  longint ignored_results = 0;
  longint results_checked = 0;
  int completed = 0;
  int done_count = 0;
  logic [3:0] last_tag = '0;
  int result_stall = 0;
  hold_t holds[$];
  bit hold_armed = 1'b0;
  int hold_length = 0;
  longint hold_until = 0;
  longint hold_reference_start = 0;
  longint hold_results_start = 0;
  bit result_waiting = 1'b0;
  logic [63:0] result_waiting_data;
  logic result_waiting_last;
  logic previous_rst_n = 1'b1;
  logic previous_src_tvalid = 1'b0;
  logic previous_ref_valid = 1'b0;
  bit result_ready = 1'b0;
  bit result_paused = 1'b0;
  bit tail_stalls = 1'b0;
  int tail_length = 1;
  longint tail_until = 0;

  function automatic void take_result(logic [63:0] data, logic last);
    superblock block;
    logic [63:0] want;
    bit want_last;

    if (ignore_results) begin
      ignored_results++;
      return;
    end

    // Skip blocks whose results stopped early
    while (expect_block < expected.size() && expected[expect_block].aborts
           && data[54:51] !== expected[expect_block].tag) begin
      block = expected[expect_block];
      note($sformatf("%s stopped after %0d of %0d results, as an aborted superblock may",
                     block.name, expect_index, RESULTS));
      expect_block++;
      expect_index = 0;
    end
    if (expect_block >= expected.size()) begin
      fail($sformatf("unexpected result %s, tlast %0d", describe_result(data), last));
      return;
    end

    block = expected[expect_block];
    if (!block.computed) block.compute();
    want = block.results[expect_index];
    want_last = (expect_index == RESULTS - 1);
    results_checked++;
    if (data !== want || last !== want_last) begin
      fail($sformatf("%s result %0d (region %0d): expected %s tlast %0d, seen %s tlast %0d",
                     block.name, expect_index, block.region_of_result(expect_index),
                     describe_result(want), want_last, describe_result(data), last));
    end
    if (block.aborts && want_last) begin
      fail($sformatf("%s completed although it must abort", block.name));
    end
    expect_index++;
    block.results_seen = expect_index;

    // Hold the second-last result of a region for one to eight cycles in turn
    if (tail_stalls && expect_index < RESULTS
        && expect_index == block.region_start[block.region_of_result(expect_index) + 1] - 2) begin
      tail_until = cycle + tail_length;
      tail_length = tail_length % 8 + 1;
    end
    if (expect_index == RESULTS) begin
      block.finished = 1'b1;
      block.last_result_cycle = cycle;
      completed++;
      done_count++;
      last_tag = block.tag;
      note($sformatf("%s complete, all %0d results match", block.name, RESULTS));
      expect_block++;
      expect_index = 0;
    end
  endfunction

  always @(posedge clk) begin
    // Ports in a core reset
    if (checking && !s_rst_n) begin
      if (s_src_tready !== 1'b0 || s_ref_ready !== 1'b0 || s_res_tvalid !== 1'b0) begin
        fail($sformatf("core port active in reset: src_tready %b ref_ready %b res_tvalid %b",
                       s_src_tready, s_ref_ready, s_res_tvalid));
      end
    end
    if (checking && s_rst_n && $isunknown({s_src_tready, s_ref_ready, s_res_tvalid})) begin
      fail($sformatf("unknown handshake: src_tready %b ref_ready %b res_tvalid %b",
                     s_src_tready, s_ref_ready, s_res_tvalid));
    end

    // Ready stays 0 in the first cycle of a valid
    if (checking && s_rst_n && s_src_tvalid && !previous_src_tvalid && s_src_tready) begin
      fail("src_tready in the first cycle of src_tvalid");
    end
    if (checking && s_rst_n && s_ref_valid && !previous_ref_valid && s_ref_ready) begin
      fail("ref_ready in the first cycle of ref_valid");
    end
    previous_src_tvalid = s_src_tvalid;
    previous_ref_valid = s_ref_valid;

    // A waiting result keeps its valid and data
    if (result_waiting && s_rst_n && previous_rst_n) begin
      if (s_res_tvalid !== 1'b1) begin
        fail("res_tvalid fell before res_tready");
      end else if (s_res_tdata !== result_waiting_data || s_res_tlast !== result_waiting_last) begin
        fail($sformatf("result changed while waiting: %s became %s",
                       describe_result(result_waiting_data), describe_result(s_res_tdata)));
      end
    end
    result_waiting = s_rst_n && s_res_tvalid && !s_res_tready;
    result_waiting_data = s_res_tdata;
    result_waiting_last = s_res_tlast;
    previous_rst_n = s_rst_n;

    if (s_rst_n && s_res_tvalid && s_res_tready) take_result(s_res_tdata, s_res_tlast);

    // Planned holds of res_tready
    if (!hold_armed && holds.size() > 0 && holds[0].block == expect_block && holds[0].index == expect_index) begin
      hold_armed = 1'b1;
      hold_length = holds[0].length;
      void'(holds.pop_front());
    end
    if (hold_armed && s_res_tvalid && !s_res_tready) begin
      hold_armed = 1'b0;
      hold_until = cycle + hold_length;
      hold_reference_start = reference_taken;
      hold_results_start = results_checked;
      note($sformatf("holding res_tready for %0d cycles before result %0d of superblock %0d, reference at beat %0d of superblock %0d",
                     hold_length, expect_index, expect_block, reference_last.index, reference_last.block));
    end
    if (hold_until != 0 && cycle == hold_until) begin
      note($sformatf("hold ends, %0d reference beats and %0d results were taken during it, reference at beat %0d of superblock %0d",
                     reference_taken - hold_reference_start, results_checked - hold_results_start, reference_last.index, reference_last.block));
      if (reference_taken - hold_reference_start > REGION_REFERENCE_BEATS) begin
        fail($sformatf("reference ran %0d beats during a result hold, more than one region",
                       reference_taken - hold_reference_start));
      end
      hold_until = 0;
    end

    result_ready = !(result_paused || hold_armed || hold_until > cycle || tail_until > cycle || chance(result_stall));
  end

  // Apply the stream inputs that the edge decided
  always begin
    @(posedge clk);
    #(drive_delay);
    src_tvalid = source_holding;
    if (source_holding) begin
      src_tdata = source_current.data;
      src_tuser = source_current.user;
      src_tlast = source_current.last;
    end
    ref_valid = reference_holding;
    if (reference_holding) begin
      ref_data = reference_current.data;
      ref_first = reference_current.first;
      ref_tag = reference_current.tag;
    end
    res_tready = result_ready;
  end

  // AXI4-Lite monitor: no activity in reset, responses only for taken requests, held until taken
  int writes_addressed = 0;
  int writes_data = 0;
  int writes_answered = 0;
  int reads_addressed = 0;
  int reads_answered = 0;
  bit write_waiting = 1'b0;
  bit read_waiting = 1'b0;
  logic [1:0] write_waiting_response;
  logic [1:0] read_waiting_response;
  logic [31:0] read_waiting_data;

  always @(posedge ctl_clk) begin
    if (!s_ctl_rst_n) begin
      if (checking && {s_awready, s_wready, s_arready, s_bvalid, s_rvalid} !== 5'b0) begin
        fail($sformatf("AXI4-Lite port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_awready, s_wready, s_arready, s_bvalid, s_rvalid));
      end
      writes_addressed = 0;
      writes_data = 0;
      writes_answered = 0;
      reads_addressed = 0;
      reads_answered = 0;
      write_waiting = 1'b0;
      read_waiting = 1'b0;
    end else if (checking) begin
      if ($isunknown({s_awready, s_wready, s_arready, s_bvalid, s_rvalid})) begin
        fail("unknown AXI4-Lite handshake");
      end
      if (s_bvalid && !(writes_addressed > writes_answered && writes_data > writes_answered)) begin
        fail("ctl_bvalid without a taken write");
      end
      if (s_rvalid && !(reads_addressed > reads_answered)) begin
        fail("ctl_rvalid without a taken read");
      end
      if (write_waiting && (!s_bvalid || s_bresp !== write_waiting_response)) begin
        fail("write response changed before ctl_bready");
      end
      if (read_waiting && (!s_rvalid || s_rresp !== read_waiting_response || s_rdata !== read_waiting_data)) begin
        fail("read response changed before ctl_rready");
      end
      if (s_awvalid && s_awready) writes_addressed++;
      if (s_wvalid && s_wready) writes_data++;
      if (s_bvalid && s_bready) writes_answered++;
      if (s_arvalid && s_arready) reads_addressed++;
      if (s_rvalid && s_rready) reads_answered++;
      write_waiting = s_bvalid && !s_bready;
      write_waiting_response = s_bresp;
      read_waiting = s_rvalid && !s_rready;
      read_waiting_response = s_rresp;
      read_waiting_data = s_rdata;
    end
  end

  // AXI4-Lite master. A transfer that meets ctl_rst_n is given up; the reset task drops the
  // valids when it releases the reset.
  int response_stall = 0;
  int writes_active = 0;
  longint write_taken_cycle = 0;
  longint read_taken_cycle = 0;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response,
                           output bit lost, input int address_delay = 0, input int data_delay = 0);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    longint taken = -1;
    longint first_response = -1;
    int waited = 0;

    lost = 1'b0;
    response = 2'bxx;
    writes_active++;
    @(posedge ctl_clk);
    forever begin
      if (!address_done && waited >= address_delay) begin
        ctl_awaddr <= #(drive_delay) address;
        ctl_awvalid <= #(drive_delay) 1'b1;
      end
      if (!data_done && waited >= data_delay) begin
        ctl_wdata <= #(drive_delay) data;
        ctl_wstrb <= #(drive_delay) 4'hF;
        ctl_wvalid <= #(drive_delay) 1'b1;
      end
      ctl_bready <= #(drive_delay) !chance(response_stall);
      @(posedge ctl_clk);
      waited++;
      if (!s_ctl_rst_n) begin
        lost = 1'b1;
        while (!ctl_rst_n) @(posedge ctl_clk);
        writes_active--;
        return;
      end
      if (s_awvalid && s_awready) begin
        address_done = 1'b1;
        ctl_awvalid <= #(drive_delay) 1'b0;
      end
      if (s_wvalid && s_wready) begin
        data_done = 1'b1;
        ctl_wvalid <= #(drive_delay) 1'b0;
      end
      if (s_bvalid && first_response < 0) begin
        first_response = ctl_cycle;
        if (taken < 0 || first_response != taken + 1) begin
          fail($sformatf("write to %02h: ctl_bvalid at ctl cycle %0d, the write was taken at %0d",
                         address, first_response, taken));
        end
      end
      if (address_done && data_done && taken < 0) begin
        taken = ctl_cycle;
        write_taken_cycle = cycle;
      end
      if (s_bvalid && s_bready) begin
        response = s_bresp;
        ctl_bready <= #(drive_delay) 1'b0;
        writes_active--;
        return;
      end
      if (waited > 200) begin
        fail($sformatf("write to %02h not answered", address));
        writes_active--;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit lost);
    bit address_done = 1'b0;
    int waited = 0;

    lost = 1'b0;
    data = 'x;
    response = 2'bxx;
    @(posedge ctl_clk);
    forever begin
      if (!address_done) begin
        ctl_araddr <= #(drive_delay) address;
        ctl_arvalid <= #(drive_delay) 1'b1;
      end
      ctl_rready <= #(drive_delay) !chance(response_stall);
      @(posedge ctl_clk);
      waited++;
      if (!s_ctl_rst_n) begin
        lost = 1'b1;
        while (!ctl_rst_n) @(posedge ctl_clk);
        return;
      end
      if (s_arvalid && s_arready) begin
        address_done = 1'b1;
        ctl_arvalid <= #(drive_delay) 1'b0;
        read_taken_cycle = cycle;
      end
      if (s_rvalid && s_rready) begin
        data = s_rdata;
        response = s_rresp;
        ctl_rready <= #(drive_delay) 1'b0;
        return;
      end
      if (waited > 200) begin
        fail($sformatf("read of %02h not answered", address));
        return;
      end
    end
  endtask

  task automatic wait_axi_idle();
    do @(posedge clk); while (writes_active > 0);
    #(period_ns / 4.0);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit lost;
    axi_read(address, data, response, lost);
    if (lost) fail($sformatf("read of %02h lost", address));
    else if (response !== OKAY) fail($sformatf("read of %02h answered %b", address, response));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit lost;
    axi_write(address, data, response, lost);
    if (lost) fail($sformatf("write to %02h lost", address));
    else if (response !== OKAY) fail($sformatf("write to %02h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  task automatic expect_status(input logic [31:0] value, input string what);
    expect_register(ADDRESS_STATUS, value, STATUS_FIELDS, {what, ", STATUS"});
  endtask

  task automatic clear_status();
    write_register(ADDRESS_STATUS, SOURCE_ERROR | REFERENCE_ERROR | ABORTED);
  endtask

  // STATUS idle, DONE_COUNT and LAST_TAG as the checker counted them
  task automatic expect_counts(input logic [31:0] status, input string what);
    settle(SETTLE);
    expect_status(status, what);
    expect_register(ADDRESS_DONE_COUNT, done_count, 32'hFFFF_FFFF, {what, ", DONE_COUNT"});
    expect_register(ADDRESS_LAST_TAG, {28'b0, last_tag}, 32'hF, {what, ", LAST_TAG"});
  endtask

  // Timing helpers: tests act a quarter cycle after a clk edge, away from sampling and driving
  task automatic settle(int cycles);
    if (cycles > 0) begin
      repeat (cycles) @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // Resets. Each asserts a quarter cycle after an edge and is released a quarter cycle after an
  // edge at which ctl_clk rises (phase 0) or falls (phase 1).
  int core_resets = 0;
  int ctl_resets = 0;

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_resets++;
  endtask

  task automatic core_reset_release(int phase);
    @(posedge clk);
    while (ctl_clk !== (phase == 0)) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int length, int phase);
    core_reset_assert();
    repeat (length - 1) @(posedge clk);
    core_reset_release(phase);
  endtask

  task automatic ctl_reset_assert();
    ctl_rst_n = 1'b0;
    ctl_resets++;
  endtask

  task automatic ctl_reset_release(int phase);
    @(posedge clk);
    while (ctl_clk !== (phase == 0)) @(posedge clk);
    #(period_ns / 4.0);
    ctl_awvalid = 1'b0;
    ctl_wvalid = 1'b0;
    ctl_arvalid = 1'b0;
    ctl_rst_n = 1'b1;
    done_count = 0;
    last_tag = '0;
  endtask

  task automatic ctl_reset(int length, int phase);
    ctl_reset_assert();
    repeat (length) @(posedge ctl_clk);
    ctl_reset_release(phase);
  endtask

  // Superblocks and streams
  function automatic superblock new_block(content_t content, logic [7:0] mask, logic [3:0] tag, bit aborts);
    superblock block = new(expected.size(), tag);
    block.aborts = aborts;
    block.draw(content, generator, mask);
    if (!aborts) block.compute();
    expected.push_back(block);
    return block;
  endfunction

  // Another superblock with the pixels and results of one already drawn
  function automatic superblock copy_block(superblock original, logic [3:0] tag, bit aborts);
    superblock block = original.copy(expected.size(), tag);
    block.aborts = aborts;
    expected.push_back(block);
    return block;
  endfunction

  function automatic void queue_source(superblock block, int first = 0, int last = SOURCE_BEATS - 1, int pause = 0);
    for (int index = first; index <= last; index++) begin
      source_item_t item = block.source_item(index);
      if (index == first) item.pause = pause[15:0];
      source_queue.push_back(item);
    end
  endfunction

  function automatic void queue_reference(superblock block, int first = 0, int last = REFERENCE_BEATS - 1,
                                          int pause = 0);
    for (int index = first; index <= last; index++) begin
      reference_item_t item = block.reference_item(index);
      if (index == first) item.pause = pause[15:0];
      reference_queue.push_back(item);
    end
  endfunction

  function automatic void queue_block(superblock block);
    queue_source(block);
    queue_reference(block);
  endfunction

  // A first beat of a superblock that is never sent
  function automatic source_item_t lone_source_first(logic [3:0] tag, int pause);
    source_item_t item = '0;
    item.data = {4{next_random(bench_random)}};
    item.user = {tag, 1'b1};
    item.block = 16'hFFFE;
    item.pause = pause[15:0];
    return item;
  endfunction

  function automatic reference_item_t lone_reference_first(logic [3:0] tag, int pause);
    reference_item_t item = '0;
    item.data = {16{next_random(bench_random)}};
    item.first = 1'b1;
    item.tag = tag;
    item.block = 16'hFFFE;
    item.pause = pause[15:0];
    return item;
  endfunction

  task automatic wait_finished(superblock block);
    do @(posedge clk); while (!block.finished);
    #(period_ns / 4.0);
  endtask

  task automatic wait_source(int block, int index);
    do @(posedge clk); while (!(source_taken > 0 && source_last.block == block[15:0] && source_last.index >= index[15:0]));
    #(period_ns / 4.0);
  endtask

  task automatic wait_reference(int block, int index);
    do @(posedge clk); while (!(reference_taken > 0 && reference_last.block == block[15:0]
                                && reference_last.index >= index[15:0]));
    #(period_ns / 4.0);
  endtask

  task automatic wait_streams_empty();
    do @(posedge clk); while (source_queue.size() > 0 || reference_queue.size() > 0 || source_holding || reference_holding);
    #(period_ns / 4.0);
  endtask

  // Every block that must complete has completed
  task automatic expect_all_checked();
    for (int index = 0; index < expected.size(); index++) begin
      if (!expected[index].aborts && !expected[index].finished) begin
        fail($sformatf("%s has %0d of %0d results", expected[index].name, expected[index].results_seen, RESULTS));
      end
    end
  endtask

  // Error and command events for the crossing sweeps
  logic [3:0] probe_tag = 4'd0;

  // Both first beats, then a source beat with src_tlast on the second beat of the superblock.
  // The event cycle is the edge that takes the bad beat.
  task automatic source_error_event(output longint at);
    source_item_t item = lone_source_first(probe_tag, 0);
    reference_item_t first = lone_reference_first(probe_tag, 0);
    longint taken = source_taken;
    longint reference_start = reference_taken;
    probe_tag++;
    source_queue.push_back(item);
    reference_queue.push_back(first);
    do @(posedge clk); while (source_taken < taken + 1 || reference_taken < reference_start + 1);
    #(period_ns / 4.0);
    item.user = '0;
    item.last = 1'b1;
    item.block = 16'hFFFD;
    source_queue.push_back(item);
    do @(posedge clk); while (!(s_src_tvalid && s_src_tready && s_src_tlast));
    at = cycle;
  endtask

  // Abort command; the event cycle is the ctl_clk edge that takes the write
  task automatic command_event(output longint at);
    logic [1:0] response;
    bit lost;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    fork
      axi_write(ADDRESS_COMMAND, 32'h1, response, lost);
    join_none
    forever begin
      @(posedge clk);
      if (ctl_clk) begin
        if (s_awvalid && s_awready) address_done = 1'b1;
        if (s_wvalid && s_wready) data_done = 1'b1;
        if (address_done && data_done) break;
      end
    end
    at = cycle;
  endtask

  // Reset of one domain a given number of cycles after an event
  task automatic reset_after(longint at, int offset, bit core);
    while (cycle < at + offset) @(posedge clk);
    #(period_ns / 4.0);
    if (core) core_reset(CORE_RESET_CYCLES, offset % 2);
    else ctl_reset(CTL_RESET_CYCLES, offset % 2);
  endtask

  // Initial reset of both domains
  task automatic start_up();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    checking = 1'b1;
    settle(16);
    fork
      core_reset_release(0);
      ctl_reset_release(1);
    join
    settle(16);
    note("both resets released");
  endtask

  task automatic finish_run();
    expect_all_checked();
    note($sformatf("%0d results checked in %0d complete superblocks, %0d core and %0d AXI4-Lite resets",
                   results_checked, completed, core_resets, ctl_resets));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Test: two back-to-back superblocks with every stream ready
  task automatic run_full();
    superblock first_block;
    superblock second_block;
    longint span;

    first_block = new_block(CONTENT_LFSR, 8'hFF, 4'd0, 1'b0);
    second_block = new_block(CONTENT_LFSR, 8'hFF, 4'd1, 1'b0);
    note("full: two superblocks back to back, every stream ready");
    queue_block(first_block);
    queue_block(second_block);
    wait_finished(first_block);
    $display("FIGURE full_start_ns %0d", longint'($realtime));
    wait_finished(second_block);
    $display("FIGURE full_end_ns %0d", longint'($realtime));
    span = second_block.last_result_cycle - first_block.last_result_cycle;
    $display("FIGURE superblock_cycles %0d", span);
    if (span > CYCLE_BOUND) fail($sformatf("superblocks end %0d cycles apart, above the bound of %0d", span, CYCLE_BOUND));

    // The half-rate test paces its superblocks on this period
    if (span != REFERENCE_BEATS) begin
      fail($sformatf("superblocks end %0d cycles apart, not one reference beat per cycle (%0d)", span, REFERENCE_BEATS));
    end
    expect_counts(0, "after two superblocks");
  endtask

  // Test: superblocks at half the full rate. At full rate the engine takes one reference beat
  // per cycle, so a superblock starts every REFERENCE_BEATS cycles. Here each starts
  // 2 x REFERENCE_BEATS cycles after the one before, from an idle engine, so both take the
  // same time and the window from one completion to the next is exactly one period.
  localparam int HALF_PERIOD = 2 * REFERENCE_BEATS;

  task automatic run_half();
    superblock first_block;
    superblock second_block;
    longint start;
    longint span;

    first_block = new_block(CONTENT_LFSR, 8'hFF, 4'd2, 1'b0);
    second_block = new_block(CONTENT_LFSR, 8'hFF, 4'd3, 1'b0);
    note($sformatf("half: a superblock every %0d cycles, idle in between", HALF_PERIOD));
    start = cycle;
    queue_block(first_block);
    wait_finished(first_block);
    $display("FIGURE half_start_ns %0d", longint'($realtime));

    // Start the second superblock one period after the first
    while (cycle < start + HALF_PERIOD) @(posedge clk);
    #(period_ns / 4.0);
    note("half: second superblock starts");
    queue_block(second_block);
    wait_finished(second_block);
    $display("FIGURE half_end_ns %0d", longint'($realtime));
    span = second_block.last_result_cycle - first_block.last_result_cycle;
    $display("FIGURE half_period_cycles %0d", span);
    if (span != HALF_PERIOD) fail($sformatf("superblocks end %0d cycles apart, not %0d", span, HALF_PERIOD));
    expect_counts(0, "after two superblocks");
  endtask

  // Test: idle clocks, then the registers
  task automatic run_idle();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit lost;
    longint read_at;
    longint write_at;
    int clears_before = 0;
    int clears_after = 0;

    note("idle: reset values");
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_counts(0, "after reset");
    expect_register(ADDRESS_COMMAND, 0, 32'h1, "COMMAND");

    note("idle: clocks running, nothing sent for 4,000 cycles");
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    settle(4000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    note("idle: read-only bits and unmapped addresses");
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_DONE_COUNT, 32'hFFFF_FFFF);
    write_register(ADDRESS_LAST_TAG, 32'hF);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_counts(0, "after writes to read-only bits");
    for (int i = 0; i < 3; i++) begin
      logic [7:0] address = (i == 0) ? 8'h14 : (i == 1) ? 8'h40 : 8'hFC;
      axi_read(address, data, response, lost);
      if (response !== SLVERR || data !== 0) fail($sformatf("unmapped read of %02h: %b, %08h", address, response, data));
      axi_write(address, 32'hFFFF_FFFF, response, lost);
      if (response !== SLVERR) fail($sformatf("unmapped write to %02h: %b", address, response));
    end

    note("idle: abort with nothing in flight");
    write_register(ADDRESS_COMMAND, 32'h1);
    expect_counts(ABORTED, "after an idle abort");
    expect_register(ADDRESS_COMMAND, 0, 32'h1, "COMMAND after an abort");

    note("idle: a write and a read together");
    fork
      begin
        axi_write(ADDRESS_STATUS, ABORTED, response, lost);
        write_at = write_taken_cycle;
      end
      begin
        axi_read(ADDRESS_STATUS, read_data, read_response, lost);
        read_at = read_taken_cycle;
      end
    join
    if (response !== OKAY || read_response !== OKAY) fail("write and read together not answered OKAY");
    if ((read_data & STATUS_FIELDS) !== ((read_at > write_at) ? 0 : ABORTED)) begin
      fail($sformatf("STATUS read with its clearing write (read taken at %0d, write at %0d) gave %08h",
                     read_at, write_at, read_data));
    end
    expect_status(0, "after the clearing write");

    note("idle: address and data in either order");
    write_register(ADDRESS_COMMAND, 32'h1);
    settle(SETTLE);
    axi_write(ADDRESS_STATUS, ABORTED, response, lost, 0, 3);
    if (response !== OKAY) fail("write with late data not answered OKAY");
    expect_status(0, "after a write with late data");
    write_register(ADDRESS_COMMAND, 32'h1);
    settle(SETTLE);
    axi_write(ADDRESS_STATUS, ABORTED, response, lost, 3, 0);
    if (response !== OKAY) fail("write with a late address not answered OKAY");
    expect_status(0, "after a write with a late address");

    // A write and a read taken together show whether the clear came before the event (the read
    // sees the bit and it ends clear) or not (the read misses it and it stays set). The bit
    // can end clear only if the read saw it, also when the clear meets the event.
    note("idle: STATUS clears in the cycles around an error event");
    for (int offset = 0; offset < 12; offset++) begin
      longint at;
      logic [31:0] final_data;
      clear_status();
      settle(SETTLE);
      source_error_event(at);
      while (cycle < at + offset) @(posedge clk);
      #(period_ns / 4.0);
      fork
        begin
          axi_write(ADDRESS_STATUS, SOURCE_ERROR, response, lost);
          write_at = write_taken_cycle;
        end
        begin
          axi_read(ADDRESS_STATUS, read_data, read_response, lost);
          read_at = read_taken_cycle;
        end
      join
      settle(SETTLE);
      read_register(ADDRESS_STATUS, final_data);
      if (write_at == read_at) begin
        if (read_data[0] === final_data[0]) begin
          fail($sformatf("clear %0d cycles after an error event: read %08h, then %08h", write_at - at,
                         read_data, final_data));
        end
        if (read_data[0]) clears_after++;
        else clears_before++;
      end
    end
    if (clears_before == 0 || clears_after == 0) begin
      fail($sformatf("the clears did not straddle the error event (%0d before, %0d after)", clears_before,
                     clears_after));
    end
    clear_status();

    note("idle: an abort during a core reset has no effect");
    core_reset_assert();
    settle(24);
    expect_status(CORE_RESET, "in a core reset");
    write_register(ADDRESS_COMMAND, 32'h1);
    settle(8);
    core_reset_release(0);
    expect_counts(0, "after an abort in a core reset");
  endtask

  // Test: random stalls on every port, optionally with a lost src_tlast
  task automatic run_stall(bit lose_last);
    superblock first_block;
    superblock second_block;
    logic [3:0] tag = lose_last ? 4'd14 : 4'(seed);
    logic [31:0] data;
    bit polling = 1'b1;

    bench_random = 32'h9E37_79B9 ^ seed;
    source_gap = 250 + next_random(bench_random) % 200;
    reference_gap = 100 + next_random(bench_random) % 100;
    result_stall = 300 + next_random(bench_random) % 300;
    response_stall = 300;
    source_noise = 1'b1;
    reference_noise = 1'b1;
    note($sformatf("stall: gaps of %0d, %0d and %0d per mille on source, reference and results",
                   source_gap, reference_gap, result_stall));

    first_block = new_block(CONTENT_LFSR, 8'hFF, tag, lose_last);
    second_block = new_block(CONTENT_LFSR, 8'hFF, lose_last ? 4'd0 : tag + 4'd1, 1'b0);
    if (lose_last) begin
      source_item_t item;
      queue_source(first_block, 0, SOURCE_BEATS - 2);
      item = first_block.source_item(SOURCE_BEATS - 1);
      item.last = 1'b0;
      source_queue.push_back(item);
      queue_reference(first_block);
      queue_source(second_block, 0, SOURCE_BEATS - 1, 48);
      note("stall: the first superblock's 1,024th source beat has no src_tlast");
      wait_source(0, SOURCE_BEATS - 1);
      reference_queue.delete();

      // Let the older stale tag 15 meet tag 0
      reference_queue.push_back(lone_reference_first(4'd15, 32));
      queue_reference(second_block, 0, REFERENCE_BEATS - 1, 24);
    end else begin
      queue_block(first_block);
      queue_block(second_block);
    end

    // Poll STATUS while the superblocks run
    fork
      while (polling) begin
        settle(600 + next_random(bench_random) % 400);
        if (!polling) break;
        if (first_block.results_seen > 0 && second_block.results_seen < RESULTS - 400 && !lose_last) begin
          expect_status(BUSY, "during the superblocks");
        end else begin
          read_register(ADDRESS_STATUS, data);
        end
      end
    join_none
    wait_finished(second_block);
    polling = 1'b0;
    settle(1200);
    source_gap = 0;
    reference_gap = 0;
    result_stall = 0;
    response_stall = 0;
    expect_counts(lose_last ? (SOURCE_ERROR | ABORTED) : 0, "after the superblocks");
  endtask

  // Test: res_tready held for more than a region at region boundaries
  task automatic run_hold();
    superblock first_block;
    superblock second_block;

    first_block = new_block(CONTENT_LFSR, 8'hFF, 4'd5, 1'b0);
    second_block = new_block(CONTENT_LFSR, 8'hFF, 4'd6, 1'b0);
    holds.push_back('{0, first_block.region_start[0], 1200});
    holds.push_back('{0, first_block.region_start[1], 1150});
    holds.push_back('{0, first_block.region_start[6] + 17, 1300});
    holds.push_back('{0, first_block.region_start[15], 1250});
    holds.push_back('{1, second_block.region_start[0], 1180});
    holds.push_back('{1, second_block.region_start[9], 1400});
    holds.push_back('{1, second_block.region_start[15], 1120});
    tail_stalls = 1'b1;
    note("hold: two superblocks, res_tready held at region boundaries and briefly before each region's last result");
    queue_block(first_block);
    queue_block(second_block);
    wait_finished(second_block);
    expect_counts(0, "after two superblocks");
  endtask

  // Sweep a reset of one domain over the cycles after a crossing event or command. The outcome
  // of the crossing is free while the core reset meets it, but no event may be made up and the
  // next crossing must work. An AXI4-Lite reset clears or ignores the event in every case.
  task automatic reset_sweep(bit core);
    longint at;
    string domain = core ? "core" : "AXI4-Lite";
    logic [31:0] free_bits = core ? (SOURCE_ERROR | ABORTED) : 0;

    note($sformatf("%s reset in each cycle after an error event", domain));
    for (int offset = 0; offset < 10; offset++) begin
      clear_status();
      expect_status(0, "before the event");
      source_error_event(at);
      reset_after(at, offset, core);
      settle(SETTLE);
      expect_register(ADDRESS_STATUS, 0, STATUS_FIELDS & ~free_bits,
                      $sformatf("error event, %s reset %0d cycles later", domain, offset));
      clear_status();
      expect_counts(0, "cleared after the reset");
      source_error_event(at);
      expect_counts(SOURCE_ERROR | ABORTED, "next error event");
    end

    if (!core) begin
      note("error events inside an AXI4-Lite reset");
      for (int offset = 0; offset < 6; offset++) begin
        clear_status();
        settle(offset);
        ctl_reset_assert();
        source_error_event(at);
        repeat (CTL_RESET_CYCLES) @(posedge ctl_clk);
        ctl_reset_release(offset % 2);
        expect_counts(0, $sformatf("error event inside an AXI4-Lite reset, try %0d", offset));
        source_error_event(at);
        expect_counts(SOURCE_ERROR | ABORTED, "next error event");
      end
    end

    note($sformatf("%s reset in each cycle after an abort command", domain));
    for (int offset = 0; offset < 10; offset++) begin
      clear_status();
      expect_status(0, "before the command");
      command_event(at);
      reset_after(at, offset, core);
      wait_axi_idle();
      settle(SETTLE);
      expect_register(ADDRESS_STATUS, 0, STATUS_FIELDS & ~(core ? ABORTED : 0),
                      $sformatf("abort command, %s reset %0d cycles later", domain, offset));
      clear_status();
      expect_counts(0, "cleared after the reset");
      command_event(at);
      wait_axi_idle();
      expect_counts(ABORTED, "next abort command");
    end
    clear_status();
  endtask

  // Test: core resets
  task automatic run_reset_core();
    superblock first_block;
    superblock second_block;
    superblock third_block;

    note("reset_core: STATUS during a long core reset");
    core_reset_assert();
    settle(24);
    expect_status(CORE_RESET, "in a core reset");
    core_reset_release(1);
    expect_counts(0, "after a core reset");

    reset_sweep(1'b1);

    // The reset meets the last region while the next superblock's source is being taken
    first_block = new_block(CONTENT_LFSR, 8'hFF, 4'd7, 1'b1);
    second_block = new_block(CONTENT_LFSR, 8'hFF, 4'd8, 1'b1);
    third_block = new_block(CONTENT_LFSR, 8'hFF, 4'd9, 1'b0);
    note("reset_core: core reset in the last region, with the next source loading");
    queue_source(first_block);
    queue_source(second_block);
    queue_source(third_block);
    queue_reference(first_block);
    wait_reference(first_block.number, 15 * REGION_REFERENCE_BEATS + 300);
    wait_source(second_block.number, 0);
    note("reset_core: core reset with every stream held valid");
    core_reset_assert();
    settle(CORE_RESET_CYCLES - 1);

    // Send the stale superblock's reference head, then the next one in full, from the first cycle
    reference_queue.delete();
    queue_reference(second_block, 0, 39);
    queue_reference(third_block);
    reference_drop = 1'b1;
    core_reset_release(0);
    wait_finished(third_block);
    expect_counts(0, "after the superblock that followed the core reset");

    note("reset_core: core reset after a completion creates no event");
    core_reset(CORE_RESET_CYCLES, 1);
    expect_counts(0, "after a core reset");
  endtask

  // Test: AXI4-Lite resets
  task automatic run_reset_ctl();
    superblock block;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit lost;
    bit read_lost;

    reset_sweep(1'b0);

    note("reset_ctl: AXI4-Lite reset with a read and a write in flight");
    response_stall = 1000;
    fork
      axi_read(ADDRESS_ID, read_data, read_response, read_lost);
      axi_write(ADDRESS_STATUS, ABORTED, response, lost, 0, 6);
      begin
        repeat (3) @(posedge ctl_clk);
        #(period_ns / 4.0);
        ctl_reset(CTL_RESET_CYCLES, 0);
      end
    join
    response_stall = 0;
    if (!lost || !read_lost) fail("a transfer in flight survived an AXI4-Lite reset");

    note("reset_ctl: read and write in the first cycle after the reset");
    fork
      axi_read(ADDRESS_ID, read_data, read_response, read_lost);
      axi_write(ADDRESS_COMMAND, 32'h1, response, lost);
    join
    if (read_response !== OKAY || read_data !== ID_VALUE) fail($sformatf("ID read after reset: %b %08h", read_response, read_data));
    if (response !== OKAY) fail("abort command after reset not answered OKAY");
    expect_counts(ABORTED, "abort command after an AXI4-Lite reset");

    // The abort toggle now stands at an odd count, so a reset that clears it must not abort
    block = new_block(CONTENT_LFSR, 8'hFF, 4'd10, 1'b0);
    note("reset_ctl: AXI4-Lite reset in the middle of a superblock, with reads in flight");
    queue_block(block);
    wait_reference(block.number, 7 * REGION_REFERENCE_BEATS + 100);
    fork
      axi_read(ADDRESS_STATUS, read_data, read_response, read_lost);
      begin
        @(posedge ctl_clk);
        #(period_ns / 4.0);
        ctl_reset(CTL_RESET_CYCLES, 1);
      end
    join
    expect_register(ADDRESS_STATUS, BUSY, STATUS_FIELDS, "after an AXI4-Lite reset in a superblock");
    expect_register(ADDRESS_DONE_COUNT, 0, 32'hFFFF_FFFF, "after an AXI4-Lite reset in a superblock");
    wait_finished(block);
    expect_counts(0, "after the superblock");

    note("reset_ctl: AXI4-Lite reset clears the counts");
    ctl_reset(CTL_RESET_CYCLES, 0);
    expect_counts(0, "after an AXI4-Lite reset");
  endtask

  // Random traffic on every port, results unchecked
  bit garbage_axi = 1'b0;

  task automatic garbage_registers();
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    while (garbage_axi) begin
      logic [7:0] address = 8'(4 * (next_random(bench_random) % 6));
      if (chance(500)) begin
        axi_read(address, data, response, lost);
        if (!lost && response !== ((address <= ADDRESS_LAST_TAG) ? OKAY : SLVERR)) fail("read response");
        if (!lost && address == ADDRESS_ID && data !== ID_VALUE) fail("ID in random traffic");
      end else begin
        axi_write(address, next_random(bench_random), response, lost, next_random(bench_random) % 3,
                  next_random(bench_random) % 3);
        if (!lost && response !== ((address <= ADDRESS_LAST_TAG) ? OKAY : SLVERR)) fail("write response");
      end
    end
  endtask

  // Test: minimum-length resets from random traffic, alone and together
  task automatic run_reset_both();
    superblock block;
    logic [31:0] data;
    int phase;

    bench_random = 32'h7F4A_7C15 ^ seed;
    note("reset_both: random traffic on every port");
    ignore_results = 1'b1;
    source_garbage = 1'b1;
    reference_garbage = 1'b1;
    result_stall = 500;
    response_stall = 300;
    garbage_axi = 1'b1;
    fork
      garbage_registers();
    join_none
    settle(1000 + next_random(bench_random) % 1000);

    note("reset_both: core reset alone at its minimum length");
    core_reset(CORE_RESET_CYCLES, next_random(bench_random) % 2);
    settle(500 + next_random(bench_random) % 500);

    note("reset_both: AXI4-Lite reset alone at its minimum length");
    ctl_reset(CTL_RESET_CYCLES, next_random(bench_random) % 2);
    settle(500 + next_random(bench_random) % 500);

    note("reset_both: both resets together at their minimum length");
    garbage_axi = 1'b0;
    source_garbage = 1'b0;
    reference_garbage = 1'b0;
    core_reset_assert();
    ctl_reset_assert();
    phase = next_random(bench_random) % 2;
    fork
      begin
        settle(CORE_RESET_CYCLES - 1);
        source_drop = 1'b1;
        reference_drop = 1'b1;
        ignore_results = 1'b0;
        core_reset_release(phase);
      end
      begin
        repeat (CTL_RESET_CYCLES) @(posedge ctl_clk);
        ctl_reset_release(1 - phase);
      end
    join
    settle(2);
    result_stall = 0;
    response_stall = 0;
    note($sformatf("reset_both: %0d results of random traffic ignored", ignored_results));
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after both resets");
    expect_counts(0, "after both resets");

    block = new_block(CONTENT_LFSR, 8'hFF, 4'd11, 1'b0);
    note("reset_both: a superblock after the resets");
    queue_block(block);
    wait_finished(block);
    expect_counts(0, "after the superblock");
  endtask

  // Test: source errors
  task automatic run_error_src();
    superblock first_block;
    superblock second_block;
    superblock third_block;
    superblock fourth_block;
    source_item_t item;

    first_block = new_block(CONTENT_LFSR, 8'hFF, 4'd3, 1'b1);
    second_block = new_block(CONTENT_LFSR, 8'hFF, 4'd4, 1'b0);
    note("error_src: a first beat in place of source beat 100");
    queue_source(first_block, 0, 99);
    queue_source(second_block);
    queue_reference(first_block);
    wait_source(second_block.number, 0);
    reference_queue.delete();
    queue_reference(second_block, 0, REFERENCE_BEATS - 1, 32);
    wait_finished(second_block);
    expect_counts(SOURCE_ERROR | ABORTED, "after a misplaced first beat");
    clear_status();

    third_block = new_block(CONTENT_LFSR, 8'hFF, 4'd5, 1'b1);
    fourth_block = new_block(CONTENT_LFSR, 8'hFF, 4'd6, 1'b0);
    note("error_src: src_tlast on source beat 130");
    queue_source(third_block, 0, 129);
    item = third_block.source_item(130);
    item.last = 1'b1;
    source_queue.push_back(item);
    queue_source(third_block, 131, SOURCE_BEATS - 1);
    queue_source(fourth_block);
    queue_reference(third_block);
    wait_source(third_block.number, 130);
    reference_queue.delete();

    // Let a stale tag 15 meet tag 6. Tag 15 is the older one, as 6 - 15 is 7 modulo 16 and
    // 15 - 6 is 9.
    reference_queue.push_back(lone_reference_first(4'd15, 32));
    queue_reference(fourth_block, 0, REFERENCE_BEATS - 1, 16);
    wait_finished(fourth_block);
    expect_counts(SOURCE_ERROR | ABORTED, "after an early src_tlast");
    clear_status();

    note("error_src: a source beat without a first marker after a complete superblock");
    item = fourth_block.source_item(5);
    source_queue.push_back(item);
    wait_streams_empty();
    expect_counts(SOURCE_ERROR | ABORTED, "after a source beat without a marker");
  endtask

  // Test: reference errors and the abort command
  task automatic run_error_ref();
    superblock first_block;
    superblock second_block;
    superblock third_block;
    superblock fourth_block;

    first_block = new_block(CONTENT_LFSR, 8'hFF, 4'd10, 1'b1);
    second_block = new_block(CONTENT_LFSR, 8'hFF, 4'd11, 1'b0);
    note("error_ref: a first beat in place of reference beat 1,200");
    queue_source(first_block);
    queue_reference(first_block, 0, 1199);
    queue_reference(second_block);
    wait_reference(second_block.number, 0);
    source_queue.delete();
    queue_source(second_block, 0, SOURCE_BEATS - 1, 32);
    wait_finished(second_block);
    expect_counts(REFERENCE_ERROR | ABORTED, "after a misplaced ref_first");
    clear_status();

    note("error_ref: a reference beat without ref_first after a complete superblock");
    reference_queue.push_back(second_block.reference_item(5));
    wait_streams_empty();
    expect_counts(REFERENCE_ERROR | ABORTED, "after a reference beat without a marker");
    clear_status();

    third_block = new_block(CONTENT_LFSR, 8'hFF, 4'd12, 1'b1);
    fourth_block = new_block(CONTENT_LFSR, 8'hFF, 4'd3, 1'b0);
    note("error_ref: abort command in region 2");
    queue_block(third_block);
    wait_reference(third_block.number, 2 * REGION_REFERENCE_BEATS + 500);
    write_register(ADDRESS_COMMAND, 32'h1);
    source_queue.delete();
    reference_queue.delete();

    // Let the older stale tag 11 meet tag 3 (distance 8, across the wrap)
    source_queue.push_back(lone_source_first(4'd11, 64));
    queue_source(fourth_block, 0, SOURCE_BEATS - 1, 24);
    queue_reference(fourth_block, 0, REFERENCE_BEATS - 1, 64);
    wait_finished(fourth_block);
    expect_counts(ABORTED, "after the abort command");
    clear_status();

    region_end_aborts(second_block, fourth_block);
  endtask

  // Abort with a reference error in fill beats 3 to 13 of region 1, so the abort meets region 0's
  // last candidate in each stage of the merge and the partial plane, and as its readout starts.
  // Each offset is used twice, and the odd count of offsets lets it meet both parities of the
  // engine's superblock count. The results pause from the abort until the next superblock has
  // nearly walked its region 0, so a readout that the abort should have stopped would then read
  // that region's snapshot. The two contents alternate, so such a result differs.
  localparam int ABORT_FIRST_OFFSET = 3;
  localparam int ABORT_OFFSETS = 11;

  task automatic region_end_aborts(superblock one, superblock other);
    superblock blocks[$];
    int attempts = 2 * ABORT_OFFSETS;

    note($sformatf("error_ref: reference errors at fill beats %0d to %0d of region 1, each twice",
                   ABORT_FIRST_OFFSET, ABORT_FIRST_OFFSET + ABORT_OFFSETS - 1));
    for (int attempt = 0; attempt <= attempts; attempt++) begin
      int offset = ABORT_FIRST_OFFSET + attempt % ABORT_OFFSETS;
      superblock block = copy_block((attempt % 2) ? other : one, 4'(attempt + 1), 1'b1);
      queue_source(block, 0, 3 * 64 - 1);

      // Abort the last superblock with a lone first beat in region 1
      if (attempt < attempts) begin
        queue_reference(block, 0, REGION_REFERENCE_BEATS + offset - 1);
      end else begin
        queue_reference(block, 0, REGION_REFERENCE_BEATS + 19);
        reference_queue.push_back(lone_reference_first(4'(attempt + 2), 0));
      end
      blocks.push_back(block);
    end

    for (int attempt = 0; attempt < attempts; attempt++) begin
      wait_reference(blocks[attempt + 1].number, 0);
      result_paused = 1'b1;
      wait_reference(blocks[attempt + 1].number, REGION_REFERENCE_BEATS - 70);
      result_paused = 1'b0;
    end
    wait_streams_empty();
    expect_counts(REFERENCE_ERROR | ABORTED, "after the aborts at the end of region 0");
  endtask

  // Test: widest sums and equal sums
  task automatic run_extremes();
    superblock first_block;
    superblock second_block;

    first_block = new_block(CONTENT_EXTREME, 8'hFF, 4'd14, 1'b0);
    generator = new(3);
    second_block = new_block(CONTENT_LFSR, 8'h01, 4'd15, 1'b0);
    note("extremes: all-0 source against all-255 reference, then one-bit pixels");
    queue_block(first_block);
    queue_block(second_block);
    wait_finished(second_block);
    expect_counts(0, "after two superblocks");
  endtask

  initial begin
    int content_seed;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test, seed, period_ns));

    case (test)
      "full": content_seed = 1;
      "half": content_seed = 5;
      "hold": content_seed = 6;
      "reset_core": content_seed = 7;
      "reset_ctl": content_seed = 8;
      "error_src": content_seed = 9;
      "error_ref": content_seed = 10;
      default: content_seed = seed;
    endcase
    generator = new(content_seed);

    start_up();
    case (test)
      "full": begin
        cycle_limit = 45000;
        run_full();
      end
      "half": begin
        cycle_limit = 62000;
        run_half();
      end
      "idle": begin
        cycle_limit = 12000;
        run_idle();
      end
      "stall": begin
        cycle_limit = 80000;
        run_stall(1'b0);
      end
      "stall_tlast": begin
        cycle_limit = 80000;
        run_stall(1'b1);
      end
      "hold": begin
        cycle_limit = 60000;
        run_hold();
      end
      "reset_core": begin
        cycle_limit = 60000;
        run_reset_core();
      end
      "reset_ctl": begin
        cycle_limit = 40000;
        run_reset_ctl();
      end
      "reset_both": begin
        cycle_limit = 30000;
        run_reset_both();
      end
      "error_src": begin
        cycle_limit = 60000;
        run_error_src();
      end
      "error_ref": begin
        cycle_limit = 80000;
        run_error_ref();
      end
      "extremes": begin
        cycle_limit = 45000;
        run_extremes();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
