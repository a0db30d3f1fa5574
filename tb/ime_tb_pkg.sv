// Testbench package: stimulus and expected results

package ime_tb_pkg;

  localparam int ROWS = 8;
  localparam int HEIGHT = 2 * ROWS;
  localparam int REGIONS = 16;
  localparam int SOURCE_BEATS = 1024;
  localparam int REGION_REFERENCE_BEATS = 1054;
  localparam int REFERENCE_BEATS = REGIONS * REGION_REFERENCE_BEATS;
  localparam int CANDIDATES = 1024;
  localparam int SHAPES = 22;
  localparam int INSTANCES = 3401;
  localparam int RESULTS = 3741;
  localparam int CYCLE_BOUND = 17500;

  // Reference area: x from -32 to 158, y from -8 to 134
  localparam int REFERENCE_LEFT = 32;
  localparam int REFERENCE_TOP = 8;
  localparam int REFERENCE_WIDTH = 191;
  localparam int REFERENCE_HEIGHT = 143;
  localparam int REFERENCE_PIXELS = REFERENCE_WIDTH * REFERENCE_HEIGHT;

  // Shape codes 0 to 21
  localparam int SHAPE_WIDTH[SHAPES] = '{4, 4, 8, 8, 16, 16, 4, 8, 16, 32, 32,
                                         64, 8, 16, 32, 64, 16, 32, 64, 128, 64, 128};
  localparam int SHAPE_HEIGHT[SHAPES] = '{4, 8, 4, 8, 4, 8, 16, 16, 16, 8, 16,
                                          16, 32, 32, 32, 32, 64, 64, 64, 64, 128, 128};

  // Each shape is the sum of two instances of a smaller one, side by side or stacked
  localparam int HALF_CODE[SHAPES] = '{0, 0, 0, 2, 2, 4, 1, 3, 5, 5, 9,
                                       10, 7, 8, 10, 11, 13, 14, 15, 18, 18, 19};
  localparam bit HALF_BESIDE[SHAPES] = '{0, 0, 1, 0, 1, 0, 0, 0, 0, 1, 0,
                                         1, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0};

  // Partition squares and their pieces: quarter, wide half, tall half
  localparam int SQUARE_CODE[4] = '{8, 14, 18, 21};
  localparam int QUARTER_CODE[4] = '{3, 8, 14, 18};
  localparam int WIDE_CODE[4] = '{5, 10, 15, 19};
  localparam int TALL_CODE[4] = '{7, 13, 17, 20};

  typedef enum int {
    CONTENT_LFSR,
    CONTENT_EXTREME
  } content_t;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   user;
    logic         last;
    logic [15:0]  block;
    logic [15:0]  index;
    logic [15:0]  pause;
  } source_item_t;

  typedef struct packed {
    logic [511:0] data;
    logic         first;
    logic [3:0]   tag;
    logic [15:0]  block;
    logic [15:0]  index;
    logic [15:0]  pause;
  } reference_item_t;

  // Bench randomness, independent of the simulator's generator
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int instance_base(int code);
    int base = 0;
    for (int other = 0; other < code; other++) begin
      base += (128 / SHAPE_WIDTH[other]) * (128 / SHAPE_HEIGHT[other]);
    end
    return base;
  endfunction

  // Walk index to vector
  function automatic int walk_dx(int k);
    int row = k / 64;
    int position = k % 64;
    return (row % 2 == 0) ? position - 32 : 31 - position;
  endfunction

  function automatic int walk_dy(int k);
    return k / 64 - 8;
  endfunction

  function automatic int region_x0(int region);
    return 64 * (region % 2);
  endfunction

  function automatic int region_y0(int region);
    return HEIGHT * (region / 2);
  endfunction

  // Last region in walk order that an instance overlaps
  function automatic int completion_region(int code, int x, int y);
    int right = x + SHAPE_WIDTH[code] - 1;
    int bottom = y + SHAPE_HEIGHT[code] - 1;
    return 2 * (bottom / HEIGHT) + right / 64;
  endfunction

  function automatic logic [63:0] result_word(int sad, int dx, int dy, int x, int y, int code,
                                              int kind, bit partition, logic [3:0] tag);
    logic [63:0] word = '0;
    word[21:0] = sad[21:0];
    word[27:22] = dx[5:0];
    word[32:28] = dy[4:0];
    word[37:33] = x[6:2];
    word[42:38] = y[6:2];
    word[47:43] = code[4:0];
    word[49:48] = kind[1:0];
    word[50] = partition;
    word[54:51] = tag;
    return word;
  endfunction

  function automatic string describe_result(logic [63:0] word);
    int dx = int'($signed(word[27:22]));
    int dy = int'($signed(word[32:28]));
    return $sformatf("%016h (sad %0d mv %0d,%0d pos %0d,%0d shape %0d kind %0d partition %0d tag %0d)",
                     word, word[21:0], dx, dy, 4 * word[37:33], 4 * word[42:38], word[47:43],
                     word[49:48], word[50], word[54:51]);
  endfunction

  // Pixel generator. The 16-bit Fibonacci LFSR runs on x^16 + x^14 + x^13 + x^11 + 1, a
  // primitive polynomial in the sense of "Optimal Design of VLSI Structures with BIST and
  // Reduced Pseudo-Exhaustive Testing", section 2.2.1 Primitive Polynomials, so every nonzero
  // seed runs through all 65,535 states. It matches the reference model bit for bit.
  class pixel_lfsr;
    logic [15:0] state;

    function new(int seed);
      state = seed[15:0];
      if (state == 0) state = 16'h0001;
    endfunction

    function logic [7:0] pixel(logic [7:0] mask);
      for (int shift = 0; shift < 8; shift++) begin
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
      return state[7:0] & mask;
    endfunction
  endclass

  // One superblock: its pixels, streams and expected results. Its long loops carry
  // unroll_disable, because Verilator would otherwise unroll them into C++ that takes
  // far too long to compile.
  class superblock;
    int number;
    logic [3:0] tag;
    string name;
    bit aborts;
    bit computed;
    bit finished;
    int results_seen;
    int last_result_cycle;
    logic [7:0] source[16384];
    logic [7:0] reference[REFERENCE_PIXELS];
    logic [63:0] results[RESULTS];
    int region_start[REGIONS + 1];
    int base[SHAPES];
    int best[INSTANCES];
    int winner[INSTANCES];

    function new(int number, logic [3:0] tag);
      this.number = number;
      this.tag = tag;
      this.name = $sformatf("superblock %0d (tag %0d)", number, tag);
    endfunction

    // Source raster, then reference raster, from the run's generator
    function void draw(content_t content, pixel_lfsr generator, logic [7:0] mask);
      for (int index = 0; index < 16384; index++) begin
        /*verilator unroll_disable*/
        source[index] = (content == CONTENT_LFSR) ? generator.pixel(mask) : 8'd0;
      end
      for (int index = 0; index < REFERENCE_PIXELS; index++) begin
        /*verilator unroll_disable*/
        reference[index] = (content == CONTENT_LFSR) ? generator.pixel(mask) : 8'd255;
      end
    endfunction

    function logic [7:0] reference_pixel(int x, int y);
      return reference[(y + REFERENCE_TOP) * REFERENCE_WIDTH + x + REFERENCE_LEFT];
    endfunction

    function source_item_t source_item(int index);
      source_item_t item;
      int region = index / 64;
      int beat = index % 64;
      int row = region_y0(region) + beat / 4;
      int column = region_x0(region) + 16 * (beat % 4);
      for (int p = 0; p < 16; p++) begin
        item.data[8 * p +: 8] = source[row * 128 + column + p];
      end
      item.user = {tag, index == 0};
      item.last = (index == SOURCE_BEATS - 1);
      item.block = number[15:0];
      item.index = index[15:0];
      item.pause = '0;
      return item;
    endfunction

    // Column beat: lane c holds x + 16c, pixel p at y + p. Row beat: pixel p at (x + 16c + p, y)
    function reference_item_t reference_item(int index);
      reference_item_t item;
      int region = index / REGION_REFERENCE_BEATS;
      int beat = index % REGION_REFERENCE_BEATS;
      int x0 = region_x0(region);
      int y0 = region_y0(region);
      int x;
      int y;
      bit row_beat = 0;

      if (beat < 16) begin
        x = x0 - 32 + beat;
        y = y0 - 8;
      end else begin
        int step = beat - 16;
        int walk_row = step / 65;
        int position = step % 65;
        if (position < 63) begin
          int k = 64 * walk_row + position + 1;
          x = x0 + walk_dx(k) + ((walk_row % 2 == 0) ? 15 : 0);
          y = y0 + walk_dy(k);
        end else begin
          int k = 64 * (walk_row + 1);
          row_beat = 1;
          x = x0 + walk_dx(k);
          y = y0 + walk_dy(k) + ((position == 63) ? ROWS - 1 : 2 * ROWS - 1);
        end
      end

      for (int lane = 0; lane < 4; lane++) begin
        /*verilator unroll_disable*/
        for (int p = 0; p < 16; p++) begin
          item.data[128 * lane + 8 * p +: 8] = row_beat ? reference_pixel(x + 16 * lane + p, y)
                                                        : reference_pixel(x + 16 * lane, y + p);
        end
      end
      item.first = (index == 0);
      item.tag = tag;
      item.block = number[15:0];
      item.index = index[15:0];
      item.pause = '0;
      return item;
    endfunction

    // Smallest SAD and earliest winning walk index of every instance, then the result beats
    function void compute();
      int sums[INSTANCES];
      int count;

      for (int code = 0; code < SHAPES; code++) base[code] = instance_base(code);

      for (int k = 0; k < CANDIDATES; k++) begin
        int dx = walk_dx(k);
        int dy = walk_dy(k);

        // Sum 4x4 atoms
        for (int ay = 0; ay < 32; ay++) begin
          /*verilator unroll_disable*/
          for (int ax = 0; ax < 32; ax++) begin
            int sum = 0;
            /*verilator unroll_disable*/
            for (int b = 0; b < 4; b++) begin
              int source_at = (4 * ay + b) * 128 + 4 * ax;
              int reference_at = (4 * ay + b + dy + REFERENCE_TOP) * REFERENCE_WIDTH
                                 + 4 * ax + dx + REFERENCE_LEFT;
              for (int a = 0; a < 4; a++) begin
                int difference = int'(source[source_at + a]) - int'(reference[reference_at + a]);
                sum += (difference < 0) ? -difference : difference;
              end
            end
            sums[32 * ay + ax] = sum;
          end
        end

        // Build larger shapes from halves
        for (int code = 1; code < SHAPES; code++) begin
          int across = 128 / SHAPE_WIDTH[code];
          int down = 128 / SHAPE_HEIGHT[code];
          int half = HALF_CODE[code];
          int half_across = 128 / SHAPE_WIDTH[half];
          /*verilator unroll_disable*/
          for (int iy = 0; iy < down; iy++) begin
            /*verilator unroll_disable*/
            for (int ix = 0; ix < across; ix++) begin
              int first_half;
              int second_half;
              /*verilator unroll_disable*/
              if (HALF_BESIDE[code]) begin
                first_half = base[half] + iy * half_across + 2 * ix;
                second_half = first_half + 1;
              end else begin
                first_half = base[half] + 2 * iy * half_across + ix;
                second_half = first_half + half_across;
              end
              sums[base[code] + iy * across + ix] = sums[first_half] + sums[second_half];
            end
          end
        end

        // Keep the running minima; a later candidate wins only when strictly smaller
        for (int i = 0; i < INSTANCES; i++) begin
          /*verilator unroll_disable*/
          if (k == 0 || sums[i] < best[i]) begin
            best[i] = sums[i];
            winner[i] = k;
          end
        end
      end

      // Order the results
      count = 0;
      for (int region = 0; region < REGIONS; region++) begin
        int x0 = region_x0(region);
        int y0 = region_y0(region);
        /*verilator unroll_disable*/
        region_start[region] = count;

        // Group 1: inside one tile slice
        for (int tile = 0; tile < 8; tile++) begin
          int slice_x = x0 + 16 * (tile % 4);
          int slice_y = y0 + ROWS * (tile / 4);
          /*verilator unroll_disable*/
          for (int code = 0; code <= 5; code++) begin
            /*verilator unroll_disable*/
            for (int y = slice_y; y < slice_y + ROWS; y += SHAPE_HEIGHT[code]) begin
              /*verilator unroll_disable*/
              for (int x = slice_x; x < slice_x + 16; x += SHAPE_WIDTH[code]) begin
                /*verilator unroll_disable*/
                results[count++] = shape_result(code, x, y);
              end
            end
          end
        end

        // Group 2: inside the region
        for (int code = 6; code <= 11; code++) begin
          /*verilator unroll_disable*/
          for (int y = y0; y < y0 + HEIGHT; y += SHAPE_HEIGHT[code]) begin
            /*verilator unroll_disable*/
            for (int x = x0; x < x0 + 64; x += SHAPE_WIDTH[code]) begin
              /*verilator unroll_disable*/
              results[count++] = shape_result(code, x, y);
            end
          end
        end

        // Group 3: spanning regions, completing here
        for (int code = 12; code < SHAPES; code++) begin
          /*verilator unroll_disable*/
          for (int y = 0; y < 128; y += SHAPE_HEIGHT[code]) begin
            /*verilator unroll_disable*/
            for (int x = 0; x < 128; x += SHAPE_WIDTH[code]) begin
              /*verilator unroll_disable*/
              if (completion_region(code, x, y) == region) begin
                results[count++] = shape_result(code, x, y);
              end
            end
          end
        end

        // Group 4: partitions of squares completing here
        for (int square = 0; square < 4; square++) begin
          int code = SQUARE_CODE[square];
          int size = SHAPE_WIDTH[code];
          int half = size / 2;
          /*verilator unroll_disable*/
          for (int y = 0; y < 128; y += size) begin
            /*verilator unroll_disable*/
            for (int x = 0; x < 128; x += size) begin
              /*verilator unroll_disable*/
              if (completion_region(code, x, y) == region) begin
                int quarter_tl = piece(QUARTER_CODE[square], x, y);
                int quarter_tr = piece(QUARTER_CODE[square], x + half, y);
                int quarter_bl = piece(QUARTER_CODE[square], x, y + half);
                int quarter_br = piece(QUARTER_CODE[square], x + half, y + half);
                int top = piece(WIDE_CODE[square], x, y);
                int bottom = piece(WIDE_CODE[square], x, y + half);
                int left = piece(TALL_CODE[square], x, y);
                int right = piece(TALL_CODE[square], x + half, y);
                results[count++] = result_word(quarter_tl + quarter_tr + bottom, 0, 0, x, y, code, 0, 1, tag);
                results[count++] = result_word(top + quarter_bl + quarter_br, 0, 0, x, y, code, 1, 1, tag);
                results[count++] = result_word(quarter_tl + quarter_bl + right, 0, 0, x, y, code, 2, 1, tag);
                results[count++] = result_word(left + quarter_tr + quarter_br, 0, 0, x, y, code, 3, 1, tag);
              end
            end
          end
        end
      end
      region_start[REGIONS] = count;
      computed = 1'b1;
      if (count != RESULTS) $fatal(1, "result order holds %0d entries, not %0d", count, RESULTS);
    endfunction

    // Same pixels under another number and tag, with the results if they are computed
    function superblock copy(int number, logic [3:0] tag);
      superblock twin = new(number, tag);
      twin.source = source;
      twin.reference = reference;
      if (computed) begin
        twin.base = base;
        twin.best = best;
        twin.winner = winner;
        twin.region_start = region_start;
        for (int index = 0; index < RESULTS; index++) begin
          /*verilator unroll_disable*/
          twin.results[index] = results[index];
          twin.results[index][54:51] = tag;
        end
        twin.computed = 1'b1;
      end
      return twin;
    endfunction

    function int piece(int code, int x, int y);
      return best[base[code] + (y / SHAPE_HEIGHT[code]) * (128 / SHAPE_WIDTH[code]) + x / SHAPE_WIDTH[code]];
    endfunction

    function logic [63:0] shape_result(int code, int x, int y);
      int i = base[code] + (y / SHAPE_HEIGHT[code]) * (128 / SHAPE_WIDTH[code]) + x / SHAPE_WIDTH[code];
      return result_word(best[i], walk_dx(winner[i]), walk_dy(winner[i]), x, y, code, 0, 0, tag);
    endfunction

    function int region_of_result(int index);
      for (int region = 0; region < REGIONS; region++) begin
        /*verilator unroll_disable*/
        if (index < region_start[region + 1]) return region;
      end
      return REGIONS;
    endfunction
  endclass

endpackage
