// Tile testbench

module ime_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ime_tb_pkg::next_random;

  localparam int ROWS = 8;
  localparam int ENTRIES = 21;
  localparam int REGIONS = 4;
  localparam int CANDIDATES = 64;
  localparam logic [1:0] STEP_HOLD = 2'd0;
  localparam logic [1:0] STEP_LEFT = 2'd1;
  localparam logic [1:0] STEP_RIGHT = 2'd2;
  localparam logic [1:0] STEP_UP = 2'd3;

  // Entries in the result order of group 1: code, x and y in pixels
  localparam int ENTRY_WIDTH[ENTRIES] = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 8, 8, 8, 8, 8, 8, 16, 16, 16};
  localparam int ENTRY_HEIGHT[ENTRIES] = '{4, 4, 4, 4, 4, 4, 4, 4, 8, 8, 8, 8, 4, 4, 4, 4, 8, 8, 4, 4, 8};
  localparam int ENTRY_X[ENTRIES] = '{0, 4, 8, 12, 0, 4, 8, 12, 0, 4, 8, 12, 0, 8, 0, 8, 0, 8, 0, 0, 0};
  localparam int ENTRY_Y[ENTRIES] = '{0, 0, 0, 0, 4, 4, 4, 4, 0, 0, 0, 0, 0, 0, 4, 4, 0, 0, 0, 4, 0};

  // Clock and ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 0.7407;
  longint cycle = 0;
  int errors = 0;
  int seed = 1;
  int unsigned random_state;

  logic [127:0] src_pixels = '0;
  logic src_write = 1'b0;
  logic [2:0] src_row = '0;
  logic src_swap = 1'b0;
  logic [127:0] ref_pixels = '0;
  logic [1:0] ref_step = STEP_HOLD;
  logic cand_valid = 1'b0;
  logic [9:0] cand_index = '0;
  logic cand_first = 1'b0;
  logic cand_last = 1'b0;
  logic [51:0] sum_col;
  logic [4:0] min_select = '0;
  logic [24:0] min_data;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  ime_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_pixels (src_pixels),
    .src_write  (src_write),
    .src_row    (src_row),
    .src_swap   (src_swap),
    .ref_pixels (ref_pixels),
    .ref_step   (ref_step),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .sum_col    (sum_col),
    .min_select (min_select),
    .min_data   (min_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("[cycle %0d] ERROR: %s", cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle > 20000) begin
      fail("watchdog: still running after 20,000 cycles");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Inputs change a quarter cycle after an edge
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Model: shadow and active slices, window, running minima and snapshot
  logic [7:0] shadow[ROWS][16];
  logic [7:0] active[ROWS][16];
  logic [7:0] window[ROWS][16];
  int minimum_sad[ENTRIES];
  int minimum_index[ENTRIES];
  int snapshot_sad[ENTRIES];
  int snapshot_index[ENTRIES];
  bit snapshot_known = 1'b0;
  logic [51:0] expected_sum[$];
  longint expected_cycle[$];

  function automatic logic [127:0] random_pixels();
    logic [127:0] pixels;
    for (int word = 0; word < 4; word++) pixels[32 * word +: 32] = next_random(random_state);
    return pixels;
  endfunction

  function automatic int distance(int y, int x);
    return (active[y][x] > window[y][x]) ? int'(active[y][x] - window[y][x]) : int'(window[y][x] - active[y][x]);
  endfunction

  function automatic int entry_sad(int entry);
    int sum;
    sum = 0;
    for (int y = ENTRY_Y[entry]; y < ENTRY_Y[entry] + ENTRY_HEIGHT[entry]; y++) begin
      for (int x = ENTRY_X[entry]; x < ENTRY_X[entry] + ENTRY_WIDTH[entry]; x++) sum += distance(y, x);
    end
    return sum;
  endfunction

  function automatic logic [51:0] column_sums();
    logic [51:0] sums;
    int sum;
    for (int column = 0; column < 4; column++) begin
      sum = 0;
      for (int y = 0; y < ROWS; y++) begin
        for (int x = 4 * column; x < 4 * column + 4; x++) sum += distance(y, x);
      end
      sums[13 * column +: 13] = 13'(sum);
    end
    return sums;
  endfunction

  // Write one shadow row, with a swap in the same cycle if asked
  task automatic write_row(int row, bit swap);
    logic [127:0] pixels = random_pixels();
    src_pixels = pixels;
    src_row = 3'(row);
    src_write = 1'b1;
    src_swap = swap;
    next_cycle();
    if (swap) begin
      for (int y = 0; y < ROWS; y++) active[y] = shadow[y];
    end
    for (int x = 0; x < 16; x++) shadow[row][x] = pixels[8 * x +: 8];
    src_write = 1'b0;
    src_swap = 1'b0;
    src_pixels = random_pixels();
  endtask

  task automatic swap_slice();
    src_swap = 1'b1;
    next_cycle();
    for (int y = 0; y < ROWS; y++) active[y] = shadow[y];
    src_swap = 1'b0;
  endtask

  // One window step, with or without a candidate
  task automatic step(logic [1:0] direction, bit valid, int index, bit first, bit last);
    logic [127:0] pixels = random_pixels();
    logic [7:0] moved[ROWS][16];
    ref_pixels = pixels;
    ref_step = direction;
    cand_valid = valid;
    cand_index = 10'(index);
    cand_first = first;
    cand_last = last;
    next_cycle();

    moved = window;
    for (int y = 0; y < ROWS; y++) begin
      for (int x = 0; x < 16; x++) begin
        case (direction)
          STEP_RIGHT: moved[y][x] = (x == 15) ? pixels[8 * y +: 8] : window[y][x + 1];
          STEP_LEFT: moved[y][x] = (x == 0) ? pixels[8 * y +: 8] : window[y][x - 1];
          STEP_UP: moved[y][x] = (y == ROWS - 1) ? pixels[8 * x +: 8] : window[y + 1][x];
          default: moved[y][x] = window[y][x];
        endcase
      end
    end
    window = moved;

    // Expect the column sums after three more edges, then update the minima
    if (valid) begin
      expected_sum.push_back(column_sums());
      expected_cycle.push_back(cycle + 3);
      for (int entry = 0; entry < ENTRIES; entry++) begin
        int sad = entry_sad(entry);
        if (first || sad < minimum_sad[entry]) begin
          minimum_sad[entry] = sad;
          minimum_index[entry] = index;
        end
      end
      if (last) begin
        snapshot_sad = minimum_sad;
        snapshot_index = minimum_index;
      end
    end
    ref_step = STEP_HOLD;
    cand_valid = 1'b0;
    cand_first = 1'b0;
    cand_last = 1'b0;
  endtask

  // Column sums, sampled in the middle of the cycle after their edge
  logic [51:0] sum_wanted;

  always @(negedge clk) begin
    if (expected_cycle.size() > 0 && cycle == expected_cycle[0]) begin
      sum_wanted = expected_sum.pop_front();
      void'(expected_cycle.pop_front());
      if (sum_col !== sum_wanted) fail($sformatf("sum_col %013h, expected %013h", sum_col, sum_wanted));
    end
  end

  // A region: fill, then candidates on random steps with bubbles between them
  task automatic walk_region(int region);
    int index = 0;
    $display("[cycle %0d] region %0d", cycle, region);
    for (int column = 0; column < 15; column++) step(STEP_RIGHT, 1'b0, 0, 1'b0, 1'b0);
    step(STEP_RIGHT, 1'b1, index, 1'b1, 1'b0);
    for (index = 1; index < CANDIDATES; index++) begin
      int choice = next_random(random_state) % 8;
      if (choice == 0) step(STEP_HOLD, 1'b0, 0, 1'b0, 1'b0);
      if (choice == 1) step(STEP_UP, 1'b0, 0, 1'b0, 1'b0);
      step((choice < 4) ? STEP_UP : (choice < 6) ? STEP_LEFT : STEP_RIGHT, 1'b1, index, 1'b0,
           index == CANDIDATES - 1);
    end
    snapshot_known = 1'b1;
  endtask

  // Read every snapshot entry; min_data holds the entry that min_select named before the edge
  task automatic read_snapshot(string what);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [24:0] want = {10'(snapshot_index[entry]), 15'(snapshot_sad[entry])};
      min_select = 5'(entry);
      next_cycle();
      if (min_data !== want) begin
        fail($sformatf("%s: entry %0d reads index %0d sad %0d, expected index %0d sad %0d", what, entry,
                       min_data[24:15], min_data[14:0], want[24:15], want[14:0]));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ seed;
    $display("tile bench, seed %0d", seed);
    for (int y = 0; y < ROWS; y++) begin
      for (int x = 0; x < 16; x++) begin
        shadow[y][x] = 8'hFF;
        window[y][x] = 8'hFF;
      end
    end

    // Reset
    #(period_ns / 4.0);
    repeat (4) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // Region 0: rows written last to first, row 7 first of all
    for (int row = ROWS - 1; row >= 0; row--) write_row(row, 1'b0);
    swap_slice();
    walk_region(0);
    repeat (4) next_cycle();

    // Region 1: rows in a shuffled order with one rewritten, and the snapshot read during the walk
    for (int row = 0; row < ROWS; row++) write_row((3 * row + 5) % ROWS, 1'b0);
    write_row(7, 1'b0);
    write_row(2, 1'b0);
    swap_slice();
    fork
      read_snapshot("region 0");
    join_none
    walk_region(1);
    repeat (4) next_cycle();
    read_snapshot("region 1");

    // Region 2: a swap that meets the write of row 3 takes the old row 3
    for (int row = 0; row < ROWS; row++) write_row(row, 1'b0);
    write_row(3, 1'b1);
    walk_region(2);
    repeat (4) next_cycle();
    read_snapshot("region 2");

    // Region 3: the new row 3 with rows 0 to 6 written after row 7
    write_row(7, 1'b0);
    for (int row = 0; row < ROWS - 1; row++) if (row != 3) write_row(row, 1'b0);
    swap_slice();
    walk_region(3);
    repeat (4) next_cycle();
    read_snapshot("region 3");

    repeat (4) next_cycle();
    if (expected_cycle.size() != 0) fail($sformatf("%0d column sums not checked", expected_cycle.size()));
    $display("[cycle %0d] %0d regions walked, %0d errors", cycle, REGIONS, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
