// Tile testbench

module ime_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ime_tb_pkg::next_random;
  import ime_tb_pkg::pixel_lfsr;
  import ime_tb_pkg::superblock;
  import ime_tb_pkg::CONTENT_LFSR;
  import ime_tb_pkg::walk_dx;
  import ime_tb_pkg::walk_dy;
  import ime_tb_pkg::region_x0;
  import ime_tb_pkg::region_y0;

  localparam int ROWS = 8;
  localparam int ENTRIES = 21;
  localparam int REGIONS = 16;
  localparam int CANDIDATES = 1024;
  localparam int REGION_CYCLES = 1054;
  localparam int RESULTS = 3741;
  localparam int START_RESET = 16;
  localparam logic [1:0] STEP_HOLD = 2'd0;
  localparam logic [1:0] STEP_LEFT = 2'd1;
  localparam logic [1:0] STEP_RIGHT = 2'd2;
  localparam logic [1:0] STEP_UP = 2'd3;

  // Entries in the result order of group 1: shape code, x and y in pixels
  localparam int ENTRY_CODE[ENTRIES] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 4, 4, 5};
  localparam int ENTRY_X[ENTRIES] = '{0, 4, 8, 12, 0, 4, 8, 12, 0, 4, 8, 12, 0, 8, 0, 8, 0, 8, 0, 0, 0};
  localparam int ENTRY_Y[ENTRIES] = '{0, 0, 0, 0, 4, 4, 4, 4, 0, 0, 0, 0, 0, 0, 4, 4, 0, 0, 0, 4, 0};

  // Clock and ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 0.7407;
  longint cycle = 0;
  longint cycle_limit = 20000;
  int errors = 0;
  int seed = 1;
  int scan_fault = -1;
  string test = "random";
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
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: still running after %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Functional runs only: the constraints drop the scan paths because scan_en is 0 here
  always @(posedge clk) begin
    scan_held: assert (scan_en == 1'b0) else $error("scan_en is 1 in a functional cycle");
  end

  // Inputs change a quarter cycle after an edge
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
    if (scan_fault >= 0 && cycle == longint'(scan_fault)) scan_en = 1'b1;
    else scan_en = 1'b0;
  endtask

  function automatic int random_below(int limit);
    return int'(next_random(random_state) % limit);
  endfunction

  function automatic logic [127:0] random_pixels(logic [7:0] mask);
    logic [127:0] pixels;
    for (int word = 0; word < 4; word++) pixels[32 * word +: 32] = next_random(random_state);
    return pixels & {16{mask}};
  endfunction

  // Model every register of the tile, clocked with it
  logic [7:0] shadow[ROWS][16];
  logic [7:0] active[ROWS][16];
  logic [7:0] window[ROWS][16];
  logic [7:0] difference[ROWS][16];
  logic [11:0] atom[2][4];
  logic [14:0] shape[ENTRIES];
  logic [14:0] minimum_sad[ENTRIES];
  logic [9:0] minimum_index[ENTRIES];
  logic [14:0] snapshot_sad[ENTRIES];
  logic [9:0] snapshot_index[ENTRIES];
  logic [24:0] data_model = '0;
  logic [4:0] select_model = '0;
  bit token_valid, token_first, token_last;
  bit difference_valid, difference_first, difference_last;
  bit atom_valid, atom_first, atom_last;
  bit shape_valid, shape_first, shape_last;
  logic [9:0] token_index, difference_index, atom_index, shape_index;
  int reset_edges = 0;
  bit checking = 1'b0;
  int snapshots = 0;
  longint cycles_compared = 0;
  int case_compared = 0;

  // Reference model's case for the first superblock of the full run
  bit case_known = 1'b0;
  logic [63:0] case_words[RESULTS];
  int case_sad[REGIONS][ENTRIES];
  int case_index[REGIONS][ENTRIES];

  function automatic logic [51:0] model_sums();
    return {shape[11][12:0], shape[10][12:0], shape[9][12:0], shape[8][12:0]};
  endfunction

  task automatic model_edge();
    bit reset = !rst_n;
    logic [7:0] moved[ROWS][16];

    // Read out the snapshot as it stood before the edge
    data_model <= (min_select < 5'(ENTRIES)) ? {snapshot_index[min_select], snapshot_sad[min_select]} : '0;
    select_model <= min_select;

    // Update the running minima and the snapshot
    for (int entry = 0; entry < ENTRIES; entry++) begin
      bit take = shape_valid && (shape_first || shape[entry] < minimum_sad[entry]);
      if ((shape_valid && shape_last) || reset) begin
        snapshot_sad[entry] = take ? shape[entry] : minimum_sad[entry];
        snapshot_index[entry] = take ? shape_index : minimum_index[entry];
      end
      if (take || reset) begin
        minimum_sad[entry] = shape[entry];
        minimum_index[entry] = shape_index;
      end
    end
    if (shape_valid && shape_last && !reset) begin
      if (case_known && snapshots < REGIONS) compare_case(snapshots);
      snapshots++;
    end

    // Add up the shape sums
    if (atom_valid || reset) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 4; column++) shape[4 * row + column] = 15'(atom[row][column]);
        for (int half = 0; half < 2; half++) begin
          shape[12 + 2 * row + half] = 15'(atom[row][2 * half]) + 15'(atom[row][2 * half + 1]);
        end
        shape[18 + row] = 15'(atom[row][0]) + 15'(atom[row][1]) + 15'(atom[row][2]) + 15'(atom[row][3]);
      end
      for (int column = 0; column < 4; column++) shape[8 + column] = 15'(atom[0][column]) + 15'(atom[1][column]);
      shape[16] = shape[8] + shape[9];
      shape[17] = shape[10] + shape[11];
      shape[20] = shape[16] + shape[17];
      shape_index = atom_index;
      shape_first = !reset && atom_first;
      shape_last = !reset && atom_last;
    end
    shape_valid = !reset && atom_valid;

    // Add up the atoms
    if (difference_valid || reset) begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 4; column++) begin
          int sum = 0;
          for (int y = 4 * row; y < 4 * row + 4; y++) begin
            for (int x = 4 * column; x < 4 * column + 4; x++) sum += int'(difference[y][x]);
          end
          atom[row][column] = 12'(sum);
        end
      end
      atom_index = difference_index;
      atom_first = !reset && difference_first;
      atom_last = !reset && difference_last;
    end
    atom_valid = !reset && difference_valid;

    // Take the absolute differences of the active slice and the window
    if (token_valid || reset) begin
      for (int y = 0; y < ROWS; y++) begin
        for (int x = 0; x < 16; x++) begin
          difference[y][x] = (active[y][x] > window[y][x]) ? active[y][x] - window[y][x] : window[y][x] - active[y][x];
        end
      end
      difference_index = token_index;
      difference_first = !reset && token_first;
      difference_last = !reset && token_last;
    end
    difference_valid = !reset && token_valid;

    // Load the candidate token
    if (cand_valid || reset) begin
      token_index = cand_index;
      token_first = !reset && cand_first;
      token_last = !reset && cand_last;
    end
    token_valid = !reset && cand_valid;

    // Step the window; in reset a hold moves it as up does
    if (ref_step != STEP_HOLD || reset) begin
      for (int y = 0; y < ROWS; y++) begin
        for (int x = 0; x < 16; x++) begin
          case (ref_step)
            STEP_LEFT: moved[y][x] = (x == 0) ? ref_pixels[8 * y +: 8] : window[y][x - 1];
            STEP_RIGHT: moved[y][x] = (x == 15) ? ref_pixels[8 * y +: 8] : window[y][x + 1];
            default: moved[y][x] = (y == ROWS - 1) ? ref_pixels[8 * x +: 8] : window[y + 1][x];
          endcase
        end
      end
      window = moved;
    end

    // Swap, then write the shadow rows; in reset every row takes src_pixels
    if (src_swap || reset) active = shadow;
    for (int y = 0; y < ROWS; y++) begin
      if (reset || (src_write && src_row == 3'(y))) begin
        for (int x = 0; x < 16; x++) shadow[y][x] = src_pixels[8 * x +: 8];
      end
    end

    // Start comparing once the start reset has loaded every register
    if (reset) reset_edges++;
    if (reset_edges >= START_RESET) checking = 1'b1;
  endtask

  always @(posedge clk) model_edge();

  // Compare both outputs in the middle of every cycle
  always @(negedge clk) begin
    if (checking) begin
      logic [51:0] sums;
      sums = model_sums();
      cycles_compared++;
      if (sum_col !== sums) fail($sformatf("sum_col %013h, expected %013h", sum_col, sums));
      if (min_data !== data_model) begin
        fail($sformatf("min_select %0d: min_data index %0d sad %0d, expected index %0d sad %0d", select_model,
                       min_data[24:15], min_data[14:0], data_model[24:15], data_model[14:0]));
      end
    end
  end

  // Load tile 0's results from the reference model's case
  task automatic load_case();
    $readmemh("tests/cases/lfsr_seed1_r8.hex", case_words);
    for (int region = 0; region < REGIONS; region++) begin
      for (int entry = 0; entry < ENTRIES; entry++) case_sad[region][entry] = -1;
    end
    for (int result = 0; result < RESULTS; result++) begin
      logic [63:0] word = case_words[result];
      int code = int'(word[47:43]);
      int x = 4 * int'(word[37:33]);
      int y = 4 * int'(word[42:38]);
      int dx = int'($signed(word[27:22]));
      int dy = int'($signed(word[32:28]));
      int walk_row = dy + 8;
      int position = (walk_row % 2 == 0) ? dx + 32 : 31 - dx;
      if (word[50] || code > 5 || x % 64 >= 16 || y % 16 >= 8) continue;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (ENTRY_CODE[entry] == code && ENTRY_X[entry] == x % 64 && ENTRY_Y[entry] == y % 16) begin
          case_sad[2 * (y / 16) + x / 64][entry] = int'(word[21:0]);
          case_index[2 * (y / 16) + x / 64][entry] = 64 * walk_row + position;
        end
      end
    end
    for (int region = 0; region < REGIONS; region++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (case_sad[region][entry] < 0) fail($sformatf("case: no result for region %0d entry %0d", region, entry));
      end
    end
    case_known = 1'b1;
  endtask

  function automatic void compare_case(int region);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      case_compared++;
      if (int'(snapshot_sad[entry]) != case_sad[region][entry] || int'(snapshot_index[entry]) != case_index[region][entry]) begin
        fail($sformatf("region %0d entry %0d: snapshot index %0d sad %0d, reference model index %0d sad %0d", region,
                       entry, snapshot_index[entry], snapshot_sad[entry], case_index[region][entry],
                       case_sad[region][entry]));
      end
    end
  endfunction

  // Drop every request and hold the data inputs
  task automatic quiet();
    src_write = 1'b0;
    src_swap = 1'b0;
    ref_step = STEP_HOLD;
    cand_valid = 1'b0;
    cand_first = 1'b0;
    cand_last = 1'b0;
  endtask

  // Hold reset for some cycles with random inputs, which the tile partly loads
  task automatic reset_pulse(int length);
    rst_n = 1'b0;
    repeat (length) begin
      src_pixels = random_pixels(8'hFF);
      src_write = random_below(2) == 0;
      src_row = 3'(random_below(8));
      src_swap = random_below(2) == 0;
      ref_pixels = random_pixels(8'hFF);
      ref_step = 2'(random_below(4));
      cand_valid = random_below(2) == 0;
      cand_index = 10'(random_below(1024));
      cand_first = random_below(2) == 0;
      cand_last = random_below(2) == 0;
      min_select = 5'(random_below(32));
      next_cycle();
    end
    rst_n = 1'b1;
    quiet();
  endtask

  // Reset long enough to load every register
  task automatic start_up();
    $display("[cycle %0d] start reset, %0d cycles", cycle, START_RESET + 1);
    #(period_ns / 4.0);
    repeat (START_RESET + 1) begin
      src_pixels = random_pixels(8'hFF);
      ref_pixels = random_pixels(8'hFF);
      cand_index = 10'(random_below(1024));
      next_cycle();
    end
    rst_n = 1'b1;
    src_pixels = '0;
    ref_pixels = '0;
    cand_index = '0;
  endtask

  // Walk tile 0 of a superblock in the top's order of steps, candidates, writes and reads
  function automatic logic [127:0] column_pixels(superblock block, int x, int y);
    logic [127:0] pixels;
    for (int p = 0; p < 16; p++) pixels[8 * p +: 8] = block.reference_pixel(x, y + p);
    return pixels;
  endfunction

  function automatic logic [127:0] row_pixels(superblock block, int x, int y);
    logic [127:0] pixels;
    for (int p = 0; p < 16; p++) pixels[8 * p +: 8] = block.reference_pixel(x + p, y);
    return pixels;
  endfunction

  function automatic logic [127:0] source_row(superblock block, int region, int row);
    logic [127:0] pixels;
    for (int p = 0; p < 16; p++) pixels[8 * p +: 8] = block.source[(region_y0(region) + row) * 128 + region_x0(region) + p];
    return pixels;
  endfunction

  // Drive one cycle of a region walk: the swap at offset 0, rows of the next region, reads of the last snapshot
  task automatic walk_cycle(superblock block, int region, int offset, superblock next_block, int next_region,
                            bit read);
    int x0 = region_x0(region);
    int y0 = region_y0(region);
    quiet();

    src_swap = offset == 0;
    if (next_block != null && offset >= 2 && offset < 34 && offset % 4 == 2) begin
      src_write = 1'b1;
      src_row = 3'(offset / 4);
      src_pixels = source_row(next_block, next_region, offset / 4);
    end
    if (read && offset >= 8 && offset < 8 + ENTRIES) min_select = 5'(offset - 8);

    if (offset < 16) begin
      ref_step = STEP_RIGHT;
      ref_pixels = column_pixels(block, x0 - 32 + offset, y0 - 8);
      if (offset == 15) begin
        cand_valid = 1'b1;
        cand_index = '0;
        cand_first = 1'b1;
      end
    end else begin
      int walk_row = (offset - 16) / 65;
      int position = (offset - 16) % 65;
      if (position < 63) begin
        int k = 64 * walk_row + position + 1;
        ref_step = (walk_row % 2 == 0) ? STEP_RIGHT : STEP_LEFT;
        ref_pixels = column_pixels(block, x0 + walk_dx(k) + ((walk_row % 2 == 0) ? 15 : 0), y0 + walk_dy(k));
        cand_valid = 1'b1;
        cand_index = 10'(k);
        cand_last = k == CANDIDATES - 1;
      end else begin
        int k = 64 * (walk_row + 1);
        ref_pixels = row_pixels(block, x0 + walk_dx(k), y0 + walk_dy(k) + ROWS - 1);
        if (position == 64) begin
          ref_step = STEP_UP;
          cand_valid = 1'b1;
          cand_index = 10'(k);
        end
      end
    end
    next_cycle();
  endtask

  // Idle after a superblock, reading the last snapshot as a walk does and writing the next
  // superblock's first region before it starts
  task automatic idle_cycle(int read_offset, int write_offset, superblock next_block);
    quiet();
    if (next_block != null && write_offset >= 2 && write_offset < 34 && write_offset % 4 == 2) begin
      src_write = 1'b1;
      src_row = 3'(write_offset / 4);
      src_pixels = source_row(next_block, 0, write_offset / 4);
    end
    if (read_offset >= 8 && read_offset < 8 + ENTRIES) min_select = 5'(read_offset - 8);
    next_cycle();
  endtask

  task automatic load_first_region(superblock block);
    for (int row = 0; row < ROWS; row++) begin
      quiet();
      src_write = 1'b1;
      src_row = 3'(row);
      src_pixels = source_row(block, 0, row);
      next_cycle();
    end
    quiet();
    next_cycle();
  endtask

  // Walk a whole superblock, writing the next block's first region during the last one
  task automatic walk_superblock(superblock block, superblock next_block, bit read_first);
    for (int region = 0; region < REGIONS; region++) begin
      superblock rows_from = (region < REGIONS - 1) ? block : next_block;
      int rows_region = (region < REGIONS - 1) ? region + 1 : 0;
      for (int offset = 0; offset < REGION_CYCLES; offset++) begin
        walk_cycle(block, region, offset, rows_from, rows_region, region > 0 || read_first);
      end
    end
    $display("[cycle %0d] superblock walked, %0d snapshots so far", cycle, snapshots);
  endtask

  // Test: two superblocks back to back, power window on the second
  task automatic run_full();
    pixel_lfsr generator = new(1);
    superblock first_block = new(0, 4'd0);
    superblock second_block = new(1, 4'd1);
    first_block.draw(CONTENT_LFSR, generator, 8'hFF);
    second_block.draw(CONTENT_LFSR, generator, 8'hFF);
    load_case();
    $display("[cycle %0d] full: two superblocks back to back, one candidate a cycle", cycle);
    load_first_region(first_block);
    walk_superblock(first_block, second_block, 1'b0);
    $display("FIGURE full_start_ns %0d", longint'($realtime));
    walk_superblock(second_block, first_block, 1'b1);
    $display("FIGURE full_end_ns %0d", longint'($realtime));
    for (int offset = 0; offset < 40; offset++) idle_cycle(offset, -1, null);
    if (snapshots != 2 * REGIONS) fail($sformatf("%0d region snapshots, expected %0d", snapshots, 2 * REGIONS));
    if (case_compared != REGIONS * ENTRIES) fail($sformatf("%0d entries compared with the case", case_compared));
    $display("[cycle %0d] full: %0d snapshot entries compared with the reference model's case", cycle, case_compared);
  endtask

  // Test: a superblock and an idle gap as long, twice, window over both periods
  task automatic run_half();
    pixel_lfsr generator = new(5);
    superblock first_block = new(0, 4'd2);
    superblock second_block = new(1, 4'd3);
    first_block.draw(CONTENT_LFSR, generator, 8'hFF);
    second_block.draw(CONTENT_LFSR, generator, 8'hFF);
    $display("[cycle %0d] half: a superblock, an idle gap as long, twice", cycle);
    load_first_region(first_block);
    $display("FIGURE half_start_ns %0d", longint'($realtime));
    walk_superblock(first_block, null, 1'b0);
    for (int offset = 0; offset < REGIONS * REGION_CYCLES; offset++) begin
      idle_cycle(offset, offset - (REGIONS * REGION_CYCLES - 40), second_block);
    end
    walk_superblock(second_block, null, 1'b0);
    for (int offset = 0; offset < REGIONS * REGION_CYCLES; offset++) begin
      idle_cycle(offset, offset - (REGIONS * REGION_CYCLES - 40), first_block);
    end
    $display("FIGURE half_end_ns %0d", longint'($realtime));
    if (snapshots != 2 * REGIONS) fail($sformatf("%0d region snapshots, expected %0d", snapshots, 2 * REGIONS));
  endtask

  // Test: clock running, every input held
  task automatic run_idle();
    quiet();
    repeat (8) next_cycle();
    $display("[cycle %0d] idle: 4,000 cycles with every input held", cycle);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (4000) next_cycle();
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // Random traffic: regions of random length on random steps with bubbles, stray writes and swaps,
  // first and last marks sometimes missing or doubled, every min_select code, resets if asked
  task automatic run_random(int cycles, int reset_odds);
    int length = 0;
    int left = 0;
    int index = 0;
    int resets = 0;
    logic [7:0] mask = 8'hFF;
    $display("[cycle %0d] %s: %0d cycles of random traffic", cycle, test, cycles);
    repeat (cycles) begin
      if (reset_odds > 0 && random_below(reset_odds) == 0) begin
        reset_pulse(1 + random_below(8));
        resets++;
        if (random_below(2) == 0) begin
          repeat (1 + random_below(3)) begin
            quiet();
            min_select = 5'(random_below(32));
            next_cycle();
          end
          reset_pulse(1 + random_below(8));
          resets++;
        end
        left = 0;
        continue;
      end

      // Start a region with a new length, first index and pixel mask
      if (left == 0) begin
        length = 1 + random_below(96);
        left = length;
        index = random_below(1024);
        case (random_below(4))
          0: mask = 8'h01;
          1: mask = 8'h0F;
          default: mask = 8'hFF;
        endcase
      end

      // Drive every input, candidate marks included, with a candidate three cycles in four
      quiet();
      src_pixels = random_pixels(mask);
      src_write = random_below(6) == 0;
      src_row = 3'(random_below(8));
      src_swap = random_below(40) == 0;
      ref_pixels = random_pixels(mask);
      ref_step = 2'(random_below(4));
      cand_index = 10'(random_below(1024));
      cand_first = random_below(8) == 0;
      cand_last = random_below(8) == 0;
      min_select = 5'(random_below(32));
      if (random_below(4) != 0) begin
        cand_valid = 1'b1;
        cand_index = 10'(index);
        cand_first = (left == length) ? random_below(16) != 0 : random_below(64) == 0;
        cand_last = (left == 1) ? random_below(16) != 0 : random_below(64) == 0;
        index = (index + 1) % 1024;
        left--;
      end
      next_cycle();
    end
    $display("[cycle %0d] %s: %0d resets, %0d region snapshots", cycle, test, resets, snapshots);
  endtask

  // Shadow rows in orders that the top never uses, and a swap that meets a write
  task automatic write_row(int row, bit swap);
    quiet();
    src_pixels = random_pixels(8'hFF);
    src_row = 3'(row);
    src_write = 1'b1;
    src_swap = swap;
    next_cycle();
    quiet();
  endtask

  task automatic short_region(int candidates, logic [7:0] mask);
    for (int column = 0; column < 16; column++) begin
      quiet();
      ref_step = STEP_RIGHT;
      ref_pixels = random_pixels(mask);
      cand_valid = column == 15;
      cand_index = '0;
      cand_first = column == 15;
      min_select = 5'(column);
      next_cycle();
    end
    for (int index = 1; index < candidates; index++) begin
      int choice = random_below(8);
      quiet();
      ref_pixels = random_pixels(mask);
      if (choice < 2) begin
        ref_step = (choice == 0) ? STEP_HOLD : STEP_UP;
        next_cycle();
        quiet();
        ref_pixels = random_pixels(mask);
      end
      ref_step = (choice < 4) ? STEP_UP : (choice < 6) ? STEP_LEFT : STEP_RIGHT;
      cand_valid = 1'b1;
      cand_index = 10'(index);
      cand_last = index == candidates - 1;
      min_select = 5'(index % 32);
      next_cycle();
    end
    quiet();
  endtask

  task automatic read_all();
    for (int code = 0; code < 32; code++) begin
      quiet();
      min_select = 5'(code);
      next_cycle();
    end
  endtask

  task automatic run_order();
    $display("[cycle %0d] order: rows written last to first", cycle);
    for (int row = ROWS - 1; row >= 0; row--) write_row(row, 1'b0);
    write_row(0, 1'b1);
    short_region(64, 8'hFF);
    repeat (6) next_cycle();
    read_all();

    $display("[cycle %0d] order: shuffled rows, one rewritten, read during the walk", cycle);
    for (int row = 0; row < ROWS; row++) write_row((3 * row + 5) % ROWS, 1'b0);
    write_row(7, 1'b0);
    write_row(2, 1'b0);
    src_swap = 1'b1;
    next_cycle();
    short_region(64, 8'hFF);
    repeat (6) next_cycle();
    read_all();

    $display("[cycle %0d] order: a swap that meets the write of row 3", cycle);
    for (int row = 0; row < ROWS; row++) write_row(row, 1'b0);
    write_row(3, 1'b1);
    short_region(64, 8'hFF);
    repeat (6) next_cycle();
    read_all();
  endtask

  // Test: widest sums, then one-bit pixels for equal sums
  task automatic run_extremes();
    $display("[cycle %0d] extremes: all-0 source against an all-255 window", cycle);
    for (int row = 0; row < ROWS; row++) begin
      quiet();
      src_pixels = '0;
      src_row = 3'(row);
      src_write = 1'b1;
      next_cycle();
    end
    quiet();
    src_swap = 1'b1;
    next_cycle();
    for (int column = 0; column < 16; column++) begin
      quiet();
      ref_step = STEP_RIGHT;
      ref_pixels = '1;
      next_cycle();
    end
    for (int index = 0; index < 64; index++) begin
      quiet();
      ref_step = (index % 2 == 0) ? STEP_UP : STEP_LEFT;
      ref_pixels = '1;
      cand_valid = 1'b1;
      cand_index = 10'(1023 - index);
      cand_first = index == 0;
      cand_last = index == 63;
      next_cycle();
    end
    quiet();
    repeat (6) next_cycle();
    read_all();
    if (sum_col !== {4{13'd8160}}) fail($sformatf("widest column sums read %013h", sum_col));

    $display("[cycle %0d] extremes: one-bit pixels", cycle);
    for (int region = 0; region < 4; region++) begin
      for (int row = 0; row < ROWS; row++) begin
        quiet();
        src_pixels = random_pixels(8'h01);
        src_row = 3'(row);
        src_write = 1'b1;
        next_cycle();
      end
      quiet();
      src_swap = 1'b1;
      next_cycle();
      short_region(96, 8'h01);
      repeat (6) next_cycle();
      read_all();
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scan_fault=%d", scan_fault));
    random_state = 32'h2545_F491 ^ seed;
    $display("tile bench: test %s, seed %0d, clk period %0.4f ns", test, seed, period_ns);
    if (scan_fault >= 0) $display("scan_en is driven to 1 at cycle %0d", scan_fault);

    start_up();
    case (test)
      "full": begin
        cycle_limit = 36000;
        run_full();
      end
      "half": begin
        cycle_limit = 70000;
        run_half();
      end
      "idle": begin
        cycle_limit = 6000;
        run_idle();
      end
      "random": begin
        cycle_limit = 30000;
        run_random(20000, 0);
      end
      "reset": begin
        cycle_limit = 30000;
        run_random(16000, 120);
      end
      "order": begin
        cycle_limit = 6000;
        run_order();
      end
      "extremes": begin
        cycle_limit = 6000;
        run_extremes();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    quiet();
    repeat (6) next_cycle();
    $display("[cycle %0d] %0d cycles compared, %0d region snapshots, %0d errors", cycle, cycles_compared, snapshots, errors);
    if (cycles_compared == 0) fail("no cycle was compared");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
