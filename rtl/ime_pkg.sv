// Shared types and tables of the top

package ime_pkg;

  // Source rows of the hardened tile; the 4-row build defines IME_SOURCE_ROWS
`ifdef IME_SOURCE_ROWS
  localparam int TILE_SOURCE_ROWS = `IME_SOURCE_ROWS;
`else
  localparam int TILE_SOURCE_ROWS = 8;
`endif

  // Candidate and its token
  typedef struct packed {
    logic [9:0] index;
    logic       first;
    logic       last;
    logic [4:0] region;
    logic [3:0] tag;
    logic       sb;
  } candidate_t;

  typedef struct packed {
    logic       valid;
    candidate_t candidate;
  } token_t;

  // Region sums of the merge, named by width at the region height H
  typedef struct packed {
    token_t            token;
    logic [15:0][13:0] w4;
    logic [7:0][14:0]  w8;
    logic [3:0][15:0]  w16;
    logic [3:0][15:0]  w32_half;
    logic [1:0][16:0]  w32;
  } merge_out_t;

  // Snapshot entry
  typedef struct packed {
    logic [9:0]  index;
    logic [21:0] sad;
  } minimum_t;

  localparam int MAX_MINIMA = 86;

  // Snapshot of the top and the region that it holds
  typedef struct packed {
    logic                      done;
    logic [4:0]                region;
    logic [3:0]                tag;
    logic                      sb;
    minimum_t [MAX_MINIMA-1:0] minima;
  } plane_out_t;

  // Shape codes as log2 of width and height
  function automatic int shape_width_log(int code);
    case (code)
      0, 1, 6:                  return 2;
      2, 3, 7, 12:              return 3;
      4, 5, 8, 13, 16:          return 4;
      9, 10, 14, 17:            return 5;
      11, 15, 18, 20:           return 6;
      default:                  return 7;
    endcase
  endfunction

  function automatic int shape_height_log(int code);
    case (code)
      0, 2, 4:                  return 2;
      1, 3, 5, 9:               return 3;
      6, 7, 8, 10, 11:          return 4;
      12, 13, 14, 15:           return 5;
      16, 17, 18, 19:           return 6;
      default:                  return 7;
    endcase
  endfunction

  // Running minima of the top, in result order
  function automatic int minimum_count(int rows);
    return (rows == 8) ? 60 : 86;
  endfunction

  function automatic int region_minimum_count(int rows);
    return (rows == 8) ? 35 : 30;
  endfunction

  function automatic int slot_shape(int rows, int slot);
    if (rows == 8) begin
      if (slot < 16) return 6;
      if (slot < 24) return 7;
      if (slot < 28) return 8;
      if (slot < 32) return 9;
      if (slot < 34) return 10;
      if (slot < 35) return 11;
      if (slot < 43) return 12;
      if (slot < 47) return 13;
      if (slot < 49) return 14;
      if (slot < 50) return 15;
      if (slot < 54) return 16;
      if (slot < 56) return 17;
      if (slot < 57) return 18;
      return slot - 38;
    end
    if (slot < 16) return 1;
    if (slot < 24) return 3;
    if (slot < 28) return 5;
    if (slot < 30) return 9;
    if (slot < 46) return 6;
    if (slot < 54) return 7;
    if (slot < 58) return 8;
    if (slot < 60) return 10;
    if (slot < 61) return 11;
    if (slot < 69) return 12;
    if (slot < 73) return 13;
    if (slot < 75) return 14;
    if (slot < 76) return 15;
    if (slot < 80) return 16;
    if (slot < 82) return 17;
    if (slot < 83) return 18;
    return slot - 64;
  endfunction

  // Instance number of a slot within its shape
  function automatic int slot_instance(int rows, int slot);
    int first;
    first = slot;
    while (first > 0 && slot_shape(rows, first - 1) == slot_shape(rows, slot)) begin
      first = first - 1;
    end
    return slot - first;
  endfunction

  function automatic int slot_width(int rows, int slot);
    return shape_width_log(slot_shape(rows, slot)) + shape_height_log(slot_shape(rows, slot)) + 8;
  endfunction

  // Pipeline stage of the plane at which a slot takes its candidates
  function automatic int slot_stage(int rows, int slot);
    int code;
    code = slot_shape(rows, slot);
    // The plane adds the two halves of the 64x16 sum in its first stage
    if (rows == 8 && code == 11) return 1;
    if (slot < region_minimum_count(rows)) return 0;
    if (code == 12 || code == 13 || code == 18) return 3;
    if (rows == 4 && (code == 6 || code == 7 || code == 8)) return 3;
    return 4;
  endfunction

  // Offsets of a slot's instance from the region origin, in units of 4 pixels
  function automatic int slot_x_offset(int rows, int slot);
    int code;
    code = slot_shape(rows, slot);
    if (shape_width_log(code) == 7) return -16;
    if (rows == 8 && code == 9) return 8 * (slot_instance(rows, slot) % 2);
    return slot_instance(rows, slot) << (shape_width_log(code) - 2);
  endfunction

  function automatic int slot_y_offset(int rows, int slot);
    int code;
    code = slot_shape(rows, slot);
    if (rows == 8 && code == 9) return 2 * (slot_instance(rows, slot) / 2);
    return (2 * rows - (1 << shape_height_log(code))) / 4;
  endfunction

  // Region row and column in walk order
  function automatic logic [3:0] region_row(int rows, logic [4:0] region);
    return (rows == 8) ? {1'b0, region[3:1]} : region[3:0];
  endfunction

  function automatic logic region_right(int rows, logic [4:0] region);
    return (rows == 8) ? region[0] : region[4];
  endfunction

  // Regions in which a slot takes candidates
  // The region row must have every bit of the mask set, and a shape 128 pixels wide must also be in the right column.
  function automatic int slot_row_mask(int rows, int slot);
    if (slot < region_minimum_count(rows)) return 0;
    return (1 << shape_height_log(slot_shape(rows, slot))) / (2 * rows) - 1;
  endfunction

  function automatic bit slot_right_only(int rows, int slot);
    return slot >= region_minimum_count(rows) && shape_width_log(slot_shape(rows, slot)) == 7;
  endfunction

  function automatic logic slot_active(int rows, int slot, logic [4:0] region);
    logic [3:0] mask;
    mask = 4'(slot_row_mask(rows, slot));
    return (region_row(rows, region) & mask) == mask && (!slot_right_only(rows, slot) || region_right(rows, region));
  endfunction

  // Last slot of the region that takes candidates
  function automatic int last_slot(int rows, int region);
    int last;
    last = 0;
    for (int s = 0; s < minimum_count(rows); s++) begin
      if (slot_active(rows, s, 5'(region))) last = s;
    end
    return last;
  endfunction

  // Partition squares of sizes 16, 32, 64 and 128 that complete in a region, always a prefix of that list
  function automatic int square_count(int rows, int region);
    int row;
    int count;
    row = int'(region_row(rows, 5'(region)));
    count = 0;
    for (int size = 16; size <= 64; size = size * 2) begin
      if ((row + 1) % (size / (2 * rows)) == 0) count = count + 64 / size;
    end
    if ((row + 1) % (128 / (2 * rows)) == 0 && region_right(rows, 5'(region))) count = count + 1;
    return count;
  endfunction

  // Carry-save addition of three words
  function automatic logic [1:0][21:0] carry_save(logic [21:0] a, logic [21:0] b, logic [21:0] c);
    logic [1:0][21:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

endpackage
