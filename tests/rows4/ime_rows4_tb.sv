// Four-row build against the reference model

module ime_rows4_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ROWS = 4;
  localparam int SOURCE_BEATS = 1024;
  localparam int REGIONS = 32;
  localparam int REGION_REFERENCE_BEATS = 1054;
  localparam int REFERENCE_BEATS = REGIONS * REGION_REFERENCE_BEATS;
  localparam int RESULTS = 3741;
  localparam int SOURCE_DIGITS = 34;
  localparam int REFERENCE_DIGITS = 130;
  localparam int RESULT_DIGITS = 16;
  localparam int SHOWN_MISMATCHES = 10;
  localparam int QUIET_CYCLES = 200;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_DONE_COUNT = 8'h0C;
  localparam logic [7:0] ADDRESS_LAST_TAG = 8'h10;
  localparam logic [31:0] ID_VALUE = {16'h494D, 8'h01, 8'(ROWS)};
  localparam logic [31:0] STATUS_FIELDS = 32'h307;

  typedef logic [519:0] word_t;

  // Clocks and ports
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  real period_ns = 0.7407;
  realtime drive_delay = 0.185;
  longint cycle = 0;
  longint cycle_limit = 45000;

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
  logic res_tready = 1'b1;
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
  string source_path = "build/rows4/source.hex";
  string reference_path = "build/rows4/reference.hex";
  string result_path = "tests/cases/lfsr_seed2_r4.hex";
  word_t source_words[$];
  word_t reference_words[$];
  word_t result_words[$];
  int errors = 0;
  int mismatches = 0;
  bit running = 1'b0;
  int source_taken = 0;
  int reference_taken = 0;
  int results_compared = 0;
  longint first_reference_cycle = 0;
  longint last_result_cycle = 0;

  // Generate both clocks from one loop, so every ctl_clk rising edge falls on a clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Reporting
  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[cycle %0d] ERROR: %s", cycle, message);
  endfunction

  function automatic string describe(logic [63:0] beat);
    return $sformatf("%016h (tag %0d partition %0d kind %0d shape %0d pos %0d,%0d mv %0d,%0d sad %0d)",
                     beat, beat[54:51], beat[50], beat[49:48], beat[47:43], beat[37:33], beat[42:38],
                     $signed(beat[27:22]), $signed(beat[32:28]), beat[21:0]);
  endfunction

  task automatic finish_fail(string reason);
    $display("ROWS4 FAIL: %s", reason);
    $fatal(1, "rows4 bench failed");
  endtask

  // Read one hex word a line, skipping comment lines
  task automatic read_hex(input string path, input int digits, input int count, ref word_t words[$]);
    int file;
    int line_number;
    string line;
    word_t word;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"
                                || line[line.len() - 1] == " ")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//")) continue;
      if (line.len() != digits || $sscanf(line, "%h", word) != 1 || $isunknown(word)) begin
        fail($sformatf("%s line %0d: not a word of %0d hex digits: '%s'", path, line_number, digits, line));
        continue;
      end
      words.push_back(word);
    end
    $fclose(file);
    if (words.size() != count) fail($sformatf("%s holds %0d beats, expected %0d", path, words.size(), count));
    else note($sformatf("read %0d beats from %s", count, path));
  endtask

  // Sample the ports in the middle of each cycle. Inputs change a quarter cycle after an edge, so the
  // bench never races the design at an edge.
  logic s_rst_n = 1'b1;
  logic s_src_tvalid = 1'b0;
  logic s_src_tready = 1'b0;
  logic s_ref_valid = 1'b0;
  logic s_ref_ready = 1'b0;
  logic s_res_tvalid = 1'b0;
  logic s_res_tlast = 1'b0;
  logic [63:0] s_res_tdata = '0;

  always @(negedge clk) begin
    s_rst_n = rst_n;
    s_src_tvalid = src_tvalid;
    s_src_tready = src_tready;
    s_ref_valid = ref_valid;
    s_ref_ready = ref_ready;
    s_res_tvalid = res_tvalid;
    s_res_tlast = res_tlast;
    s_res_tdata = res_tdata;
  end

  // Count transfers and compare every result beat
  always @(posedge clk) begin
    if (running && $isunknown({s_src_tready, s_ref_ready, s_res_tvalid})) begin
      fail($sformatf("unknown handshake: src_tready %b ref_ready %b res_tvalid %b",
                     s_src_tready, s_ref_ready, s_res_tvalid));
    end

    if (s_rst_n && s_src_tvalid && s_src_tready) source_taken++;

    if (s_rst_n && s_ref_valid && s_ref_ready) begin
      if (reference_taken == 0) first_reference_cycle = cycle;
      reference_taken++;
      if (reference_taken % REGION_REFERENCE_BEATS == 0) begin
        note($sformatf("region %0d walked: %0d source and %0d reference beats taken, %0d results compared",
                       reference_taken / REGION_REFERENCE_BEATS - 1, source_taken, reference_taken,
                       results_compared));
      end
    end

    if (s_rst_n && s_res_tvalid && res_tready) begin
      if (results_compared >= RESULTS) begin
        fail($sformatf("result beyond the last: %s tlast %0d", describe(s_res_tdata), s_res_tlast));
      end else if (s_res_tdata !== result_words[results_compared][63:0]
                   || s_res_tlast !== (results_compared == RESULTS - 1)) begin
        mismatches++;
        if (mismatches <= SHOWN_MISMATCHES) begin
          fail($sformatf("result %0d, reference at beat %0d: expected %s tlast %0d, seen %s tlast %b",
                         results_compared, reference_taken, describe(result_words[results_compared][63:0]),
                         results_compared == RESULTS - 1, describe(s_res_tdata), s_res_tlast));
        end else begin
          errors++;
        end
      end
      results_compared++;
      last_result_cycle = cycle;
    end

    if (cycle > cycle_limit) begin
      note($sformatf("watchdog: %0d source beats, %0d reference beats and %0d results after %0d cycles",
                     source_taken, reference_taken, results_compared, cycle_limit));
      finish_fail("watchdog");
    end
  end

  // Drive the streams from the model's beats
  always begin
    @(posedge clk);
    #(drive_delay);
    src_tvalid = running && source_taken < source_words.size();
    if (src_tvalid) {src_tlast, src_tuser, src_tdata} = source_words[source_taken][133:0];
    ref_valid = running && reference_taken < reference_words.size();
    if (ref_valid) {ref_first, ref_tag, ref_data} = reference_words[reference_taken][516:0];
  end

  // Read one register over AXI4-Lite, sampling in the second half of ctl_clk
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit address_done;
    logic ready_sample;
    logic valid_sample;
    logic [31:0] data_sample;
    logic [1:0] response_sample;

    address_done = 1'b0;
    @(posedge ctl_clk);
    #(drive_delay);
    ctl_araddr = address;
    ctl_arvalid = 1'b1;
    ctl_rready = 1'b1;
    for (int waited = 0; waited < 100; waited++) begin
      @(negedge ctl_clk);
      ready_sample = ctl_arready;
      valid_sample = ctl_rvalid;
      data_sample = ctl_rdata;
      response_sample = ctl_rresp;
      @(posedge ctl_clk);
      #(drive_delay);
      if (ready_sample === 1'b1) begin
        address_done = 1'b1;
        ctl_arvalid = 1'b0;
      end
      if (valid_sample === 1'b1) begin
        ctl_rready = 1'b0;
        data = data_sample;
        if (!address_done) fail($sformatf("read of %02h answered before its address was taken", address));
        if (response_sample !== 2'b00) fail($sformatf("read of %02h answered %b", address, response_sample));
        return;
      end
    end
    ctl_arvalid = 1'b0;
    ctl_rready = 1'b0;
    data = 'x;
    fail($sformatf("read of %02h not answered", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
    end else begin
      note($sformatf("%s reads %08h", name, data));
    end
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
    #(drive_delay);
  endtask

  initial begin
    logic [3:0] tag;

    void'($value$plusargs("source=%s", source_path));
    void'($value$plusargs("reference=%s", reference_path));
    void'($value$plusargs("results=%s", result_path));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));

    // Load the model's beats
    read_hex(source_path, SOURCE_DIGITS, SOURCE_BEATS, source_words);
    read_hex(reference_path, REFERENCE_DIGITS, REFERENCE_BEATS, reference_words);
    read_hex(result_path, RESULT_DIGITS, RESULTS, result_words);
    if (errors > 0) finish_fail("the model's beats could not be read");
    tag = result_words[0][54:51];

    // Reset both domains, then release them at a ctl_clk rising edge
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    while (ctl_clk !== 1'b1) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    settle(16);
    note("resets released");

    // Check the build, then send the superblock
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    running = 1'b1;
    note($sformatf("sending superblock with tag %0d: %0d source and %0d reference beats",
                   tag, SOURCE_BEATS, REFERENCE_BEATS));
    while (results_compared < RESULTS) @(posedge clk);
    note($sformatf("last result %0d cycles after the first reference beat", last_result_cycle - first_reference_cycle));

    // Wait for stray beats, then check the counters
    settle(QUIET_CYCLES);
    if (source_taken != SOURCE_BEATS) fail($sformatf("%0d source beats taken, expected %0d", source_taken, SOURCE_BEATS));
    if (reference_taken != REFERENCE_BEATS) begin
      fail($sformatf("%0d reference beats taken, expected %0d", reference_taken, REFERENCE_BEATS));
    end
    expect_register(ADDRESS_STATUS, 32'h0, STATUS_FIELDS, "STATUS");
    expect_register(ADDRESS_DONE_COUNT, 32'd1, 32'hFFFF_FFFF, "DONE_COUNT");
    expect_register(ADDRESS_LAST_TAG, {28'b0, tag}, 32'hF, "LAST_TAG");

    $display("compared %0d of %0d result beats, %0d mismatching", results_compared, RESULTS, mismatches);
    if (errors > 0) finish_fail($sformatf("%0d errors", errors));
    $display("ROWS4 PASS");
    $finish;
  end

endmodule
