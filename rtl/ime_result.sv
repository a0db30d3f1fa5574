// Result stream

module ime_result
  import ime_pkg::*;
#(
  parameter int SOURCE_ROWS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  plane_out_t   plane_out,
  output logic [39:0]  tile_min_select,
  input  logic [199:0] tile_min_data,
  output logic [63:0]  res_tdata,
  output logic         res_tlast,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         readout_done,
  output logic         readout_sb,
  output logic         readout_busy,
  output logic         sb_done,
  output logic [3:0]   sb_done_tag,
  input  logic         abort,
  input  logic         abort_sb
);

  localparam int MINIMA = minimum_count(SOURCE_ROWS);
  localparam int REGIONS = (SOURCE_ROWS == 8) ? 16 : 32;
  localparam int TILE_ENTRIES = (SOURCE_ROWS == 8) ? 21 : 7;
  localparam int STORE = (SOURCE_ROWS == 8) ? 23 : 26;
  localparam int CONDITIONS = (SOURCE_ROWS == 8) ? 7 : 6;
  localparam int DEPTH = 4;

  localparam logic [1:0] FROM_TILE = 2'd0;
  localparam logic [1:0] FROM_SLOT = 2'd1;
  localparam logic [1:0] FROM_STORE = 2'd2;

  // Result item on its way to the stream
  typedef struct packed {
    logic       emit;
    logic       partition;
    logic [1:0] piece;
    logic [1:0] kind;
    logic [4:0] shape;
    logic [4:0] position_x;
    logic [4:0] position_y;
    logic       region_last;
    logic       superblock_last;
    logic [1:0] source;
    logic [2:0] tile;
    logic [6:0] number;
  } item_t;

  // Beat as it leaves, and what its acceptance reports
  typedef struct packed {
    logic        superblock_last;
    logic [3:0]  tag;
    logic        partition;
    logic [1:0]  kind;
    logic [4:0]  shape;
    logic [4:0]  position_y;
    logic [4:0]  position_x;
    logic [4:0]  vector_y;
    logic [5:0]  vector_x;
    logic [21:0] sad;
  } beat_t;

  // Tile entries: shape code and offset within the slice, in units of 4 pixels
  function automatic logic [14:0] tile_entry(int entry);
    int code;
    int x;
    int y;
    if (SOURCE_ROWS == 8) begin
      if (entry < 8) begin
        code = 0;
        x = entry % 4;
        y = entry / 4;
      end
      else if (entry < 12) begin
        code = 1;
        x = entry - 8;
        y = 0;
      end
      else if (entry < 16) begin
        code = 2;
        x = 2 * ((entry - 12) % 2);
        y = (entry - 12) / 2;
      end
      else if (entry < 18) begin
        code = 3;
        x = 2 * (entry - 16);
        y = 0;
      end
      else if (entry < 20) begin
        code = 4;
        x = 0;
        y = entry - 18;
      end
      else begin
        code = 5;
        x = 0;
        y = 0;
      end
    end
    else begin
      if (entry < 4) begin
        code = 0;
        x = entry;
      end
      else if (entry < 6) begin
        code = 2;
        x = 2 * (entry - 4);
      end
      else begin
        code = 4;
        x = 0;
      end
      y = 0;
    end
    return {5'(code), 5'(x), 5'(y)};
  endfunction

  // Partition squares: shape code and offset from the region origin
  function automatic logic [14:0] square_entry(int square);
    int size;
    int x;
    if (square < 4) begin
      size = 16;
      x = 4 * square;
    end
    else if (square < 6) begin
      size = 32;
      x = 8 * (square - 4);
    end
    else if (square < 7) begin
      size = 64;
      x = 0;
    end
    else begin
      size = 128;
      x = -16;
    end
    return {5'((size == 16) ? 8 : (size == 32) ? 14 : (size == 64) ? 18 : 21), 5'(x), 5'((2 * SOURCE_ROWS - size) / 4)};
  endfunction

  // Pieces of a square: quarters, then top, bottom, left and right halves
  function automatic logic [11:0] piece_source(int square, int role, int right);
    int m;
    m = (square < 4) ? square : square - 4;
    if (SOURCE_ROWS == 8) begin
      if (square < 4) begin
        case (role)
          0:       return {FROM_TILE, 3'(m), 7'd16};
          1:       return {FROM_TILE, 3'(m), 7'd17};
          2:       return {FROM_TILE, 3'(4 + m), 7'd16};
          3:       return {FROM_TILE, 3'(4 + m), 7'd17};
          4:       return {FROM_TILE, 3'(m), 7'd20};
          5:       return {FROM_TILE, 3'(4 + m), 7'd20};
          6:       return {FROM_SLOT, 3'd0, 7'(16 + 2 * m)};
          default: return {FROM_SLOT, 3'd0, 7'(17 + 2 * m)};
        endcase
      end
      if (square < 6) begin
        case (role)
          0:       return {FROM_STORE, 3'd0, 7'(4 * right + 2 * m)};
          1:       return {FROM_STORE, 3'd0, 7'(4 * right + 2 * m + 1)};
          2:       return {FROM_SLOT, 3'd0, 7'(24 + 2 * m)};
          3:       return {FROM_SLOT, 3'd0, 7'(25 + 2 * m)};
          4:       return {FROM_STORE, 3'd0, 7'(8 + 2 * right + m)};
          5:       return {FROM_SLOT, 3'd0, 7'(32 + m)};
          6:       return {FROM_SLOT, 3'd0, 7'(43 + 2 * m)};
          default: return {FROM_SLOT, 3'd0, 7'(44 + 2 * m)};
        endcase
      end
      if (square < 7) begin
        case (role)
          0:       return {FROM_STORE, 3'd0, 7'(12 + 2 * right)};
          1:       return {FROM_STORE, 3'd0, 7'(13 + 2 * right)};
          2:       return {FROM_SLOT, 3'd0, 7'd47};
          3:       return {FROM_SLOT, 3'd0, 7'd48};
          4:       return {FROM_STORE, 3'd0, 7'(16 + right)};
          5:       return {FROM_SLOT, 3'd0, 7'd49};
          6:       return {FROM_SLOT, 3'd0, 7'd54};
          default: return {FROM_SLOT, 3'd0, 7'd55};
        endcase
      end
      case (role)
        0:       return {FROM_STORE, 3'd0, 7'd18};
        1:       return {FROM_STORE, 3'd0, 7'd19};
        2:       return {FROM_STORE, 3'd0, 7'd20};
        3:       return {FROM_SLOT, 3'd0, 7'd56};
        4:       return {FROM_STORE, 3'd0, 7'd21};
        5:       return {FROM_SLOT, 3'd0, 7'd57};
        6:       return {FROM_STORE, 3'd0, 7'd22};
        default: return {FROM_SLOT, 3'd0, 7'd58};
      endcase
    end
    if (square < 4) begin
      case (role)
        0:       return {FROM_STORE, 3'd0, 7'(2 * m)};
        1:       return {FROM_STORE, 3'd0, 7'(2 * m + 1)};
        2:       return {FROM_SLOT, 3'd0, 7'(16 + 2 * m)};
        3:       return {FROM_SLOT, 3'd0, 7'(17 + 2 * m)};
        4:       return {FROM_STORE, 3'd0, 7'(8 + m)};
        5:       return {FROM_SLOT, 3'd0, 7'(24 + m)};
        6:       return {FROM_SLOT, 3'd0, 7'(46 + 2 * m)};
        default: return {FROM_SLOT, 3'd0, 7'(47 + 2 * m)};
      endcase
    end
    if (square < 6) begin
      case (role)
        0:       return {FROM_STORE, 3'd0, 7'(12 + 2 * m)};
        1:       return {FROM_STORE, 3'd0, 7'(13 + 2 * m)};
        2:       return {FROM_SLOT, 3'd0, 7'(54 + 2 * m)};
        3:       return {FROM_SLOT, 3'd0, 7'(55 + 2 * m)};
        4:       return {FROM_STORE, 3'd0, 7'(16 + m)};
        5:       return {FROM_SLOT, 3'd0, 7'(58 + m)};
        6:       return {FROM_SLOT, 3'd0, 7'(69 + 2 * m)};
        default: return {FROM_SLOT, 3'd0, 7'(70 + 2 * m)};
      endcase
    end
    if (square < 7) begin
      case (role)
        0:       return {FROM_STORE, 3'd0, 7'd18};
        1:       return {FROM_STORE, 3'd0, 7'd19};
        2:       return {FROM_SLOT, 3'd0, 7'd73};
        3:       return {FROM_SLOT, 3'd0, 7'd74};
        4:       return {FROM_STORE, 3'd0, 7'd20};
        5:       return {FROM_SLOT, 3'd0, 7'd75};
        6:       return {FROM_SLOT, 3'd0, 7'd80};
        default: return {FROM_SLOT, 3'd0, 7'd81};
      endcase
    end
    case (role)
      0:       return {FROM_STORE, 3'd0, 7'd21};
      1:       return {FROM_STORE, 3'd0, 7'd22};
      2:       return {FROM_STORE, 3'd0, 7'd23};
      3:       return {FROM_SLOT, 3'd0, 7'd82};
      4:       return {FROM_STORE, 3'd0, 7'd24};
      5:       return {FROM_SLOT, 3'd0, 7'd83};
      6:       return {FROM_STORE, 3'd0, 7'd25};
      default: return {FROM_SLOT, 3'd0, 7'd84};
    endcase
  endfunction

  // Pieces of each partition kind, as roles
  function automatic int piece_role(int kind, int piece);
    case (kind)
      0:       return (piece == 0) ? 0 : (piece == 1) ? 1 : 5;
      1:       return (piece == 0) ? 4 : (piece == 1) ? 2 : 3;
      2:       return (piece == 0) ? 0 : (piece == 1) ? 2 : 7;
      default: return (piece == 0) ? 6 : (piece == 1) ? 1 : 3;
    endcase
  endfunction

  // Store entries: the slot that each copies, and the regions in which it does
  function automatic int store_slot(int entry);
    if (SOURCE_ROWS == 8) begin
      if (entry < 8) return 24 + entry % 4;
      if (entry < 12) return 32 + entry % 2;
      if (entry < 16) return 47 + entry % 2;
      if (entry < 18) return 49;
      if (entry < 21) return 56;
      return entry + 36;
    end
    if (entry < 12) return 16 + entry;
    if (entry < 18) return 42 + entry;
    if (entry < 21) return 55 + entry;
    if (entry < 24) return 82;
    return entry + 59;
  endfunction

  function automatic int store_condition(int entry);
    if (SOURCE_ROWS == 8) begin
      if (entry < 8) return entry / 4;
      if (entry < 12) return (entry - 8) / 2;
      if (entry < 16) return 2 + (entry - 12) / 2;
      if (entry < 18) return entry - 14;
      if (entry < 21) return entry - 14;
      return entry - 16;
    end
    if (entry < 12) return 0;
    if (entry < 18) return 1;
    if (entry < 21) return 2;
    if (entry < 24) return entry - 18;
    return entry - 20;
  endfunction

  function automatic logic condition_met(int condition, logic [4:0] region);
    logic [3:0] row;
    logic       right;
    row = region_row(SOURCE_ROWS, region);
    right = region_right(SOURCE_ROWS, region);
    if (SOURCE_ROWS == 8) begin
      case (condition)
        0:       return !row[0] && !right;
        1:       return !row[0] && right;
        2:       return row[1:0] == 2'b01 && !right;
        3:       return row[1:0] == 2'b01 && right;
        4:       return row == 4'd3 && !right;
        5:       return row == 4'd3 && right;
        default: return row == 4'd7 && !right;
      endcase
    end
    case (condition)
      0:       return !row[0];
      1:       return row[1:0] == 2'b01;
      2:       return row[2:0] == 3'b011;
      3:       return row == 4'd7 && !right;
      4:       return row == 4'd7 && right;
      default: return row == 4'd15 && !right;
    endcase
  endfunction

  logic              start;
  logic              cancel;
  logic              region_clk;
  logic [4:0]        region;
  logic [3:0]        region_tag;
  logic              region_sb;
  logic              active;
  logic              issuing;
  logic [1:0]        phase;
  logic [2:0]        tile;
  logic [4:0]        entry;
  logic [6:0]        slot;
  logic [2:0]        square;
  logic [1:0]        kind;
  logic [1:0]        piece;
  logic [14:0]       tile_table [32];
  logic [14:0]       slot_table [128];
  logic [14:0]       square_table [8];
  logic [127:0]      slot_enabled;
  logic [6:0]        last_slot_table [32];
  logic [3:0]        square_count_table [32];
  logic [6:0]        final_slot;
  logic [3:0]        squares;
  logic              right;
  logic [4:0]        origin_x;
  logic [4:0]        origin_y;
  logic [11:0]       source_table [8][8][2];
  logic [14:0]       place;
  item_t             item;
  logic              item_end;
  logic              issue;
  logic [2:0]        reserved;
  logic              first_valid;
  item_t             first_item;
  logic              first_clk;
  logic              second_valid;
  item_t             second_item;
  logic              second_clk;
  logic [21:0]       store_sad [32];
  minimum_t          slot_data [128];
  minimum_t          fetch_next;
  minimum_t          fetched;
  logic [7:0]        tile_hot;
  minimum_t          piece_next;
  logic              third_valid;
  item_t             third_item;
  minimum_t          third_piece;
  logic              third_clk;
  logic [21:0]       partial;
  logic [21:0]       accumulator;
  logic              accumulator_clk;
  beat_t             beat;
  logic              push;
  logic              pop;
  beat_t             queue [DEPTH];
  logic [DEPTH-1:0]  queue_region_last;
  logic [DEPTH-1:0]  queue_clk;
  logic [1:0]        read_pointer;
  logic [1:0]        write_pointer;
  logic [2:0]        count;
  logic              keep_head;
  logic              output_free;
  logic              take;
  logic              bypass;
  logic              output_clk;
  logic              output_valid;
  logic              output_region_last;
  logic              output_last;
  beat_t             head;

  // Region to read out
  assign start = plane_out.done && !(abort && abort_sb == plane_out.sb);
  assign cancel = active && abort && abort_sb == region_sb;

  ime_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    region <= plane_out.region;
    region_tag <= plane_out.tag;
    region_sb <= plane_out.sb;
  end

  // Store of partition pieces from earlier regions
  for (genvar c = 0; c < CONDITIONS; c++) begin : g_store_group
    logic store_clk;

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      ((start && condition_met(c, plane_out.region)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    for (genvar k = 0; k < STORE; k++) begin : g_entry
      if (store_condition(k) == c) begin : g_member
        localparam int WIDTH = slot_width(SOURCE_ROWS, store_slot(k));
        logic [WIDTH-1:0] sad;

        always_ff @(posedge store_clk) begin
          sad <= plane_out.minima[store_slot(k)].sad[WIDTH-1:0];
        end

        assign store_sad[k] = 22'(sad);
      end
    end
  end

  for (genvar k = STORE; k < 32; k++) begin : g_store_unused
    assign store_sad[k] = '0;
  end

  // Tables of the readout order
  // The entries are parameters, so that simulators evaluate the table functions once at elaboration.
  for (genvar e = 0; e < 32; e++) begin : g_tile_table
    localparam logic [14:0] PLACE = (e < TILE_ENTRIES) ? tile_entry(e) : '0;
    assign tile_table[e] = PLACE;
  end

  for (genvar s = 0; s < 128; s++) begin : g_slot_table
    if (s < MINIMA) begin : g_slot
      localparam logic [14:0] PLACE = {5'(slot_shape(SOURCE_ROWS, s)), 5'(slot_x_offset(SOURCE_ROWS, s)), 5'(slot_y_offset(SOURCE_ROWS, s))};
      localparam logic [3:0] ROW_MASK = 4'(slot_row_mask(SOURCE_ROWS, s));
      localparam bit RIGHT_ONLY = slot_right_only(SOURCE_ROWS, s);
      assign slot_table[s] = PLACE;
      assign slot_enabled[s] = (region_row(SOURCE_ROWS, region) & ROW_MASK) == ROW_MASK && (!RIGHT_ONLY || region_right(SOURCE_ROWS, region));
    end
    else begin : g_none
      assign slot_table[s] = '0;
      assign slot_enabled[s] = 1'b0;
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_square_table
    localparam logic [14:0] PLACE = square_entry(q);
    assign square_table[q] = PLACE;
    for (genvar r = 0; r < 8; r++) begin : g_role
      for (genvar c = 0; c < 2; c++) begin : g_column
        localparam logic [11:0] SOURCE = piece_source(q, r, c);
        assign source_table[q][r][c] = SOURCE;
      end
    end
  end

  for (genvar r = 0; r < 32; r++) begin : g_region_table
    localparam logic [6:0] LAST = (r < REGIONS) ? 7'(last_slot(SOURCE_ROWS, r)) : '0;
    localparam logic [3:0] SQUARES = (r < REGIONS) ? 4'(square_count(SOURCE_ROWS, r)) : '0;
    assign last_slot_table[r] = LAST;
    assign square_count_table[r] = SQUARES;
  end

  assign final_slot = last_slot_table[region];
  assign squares = square_count_table[region];
  assign right = region_right(SOURCE_ROWS, region);
  assign origin_x = right ? 5'd16 : 5'd0;
  assign origin_y = (SOURCE_ROWS == 8) ? {region_row(SOURCE_ROWS, region)[2:0], 2'b00} : {region_row(SOURCE_ROWS, region), 1'b0};

  // Next item in result order
  always_comb begin
    item = '0;
    item_end = 1'b0;
    case (phase)
      2'd0: begin
        place = tile_table[entry];
        item.emit = 1'b1;
        item.source = FROM_TILE;
        item.tile = tile;
        item.number = 7'(entry);
        item.shape = place[14:10];
        item.position_x = origin_x + 5'({tile[1:0], 2'b00}) + place[9:5];
        item.position_y = origin_y + ((SOURCE_ROWS == 8) ? 5'({tile[2], 1'b0}) : 5'(tile[2])) + place[4:0];
      end
      2'd1: begin
        place = slot_table[slot];
        item.emit = slot_enabled[slot];
        item.source = FROM_SLOT;
        item.number = slot;
        item.shape = place[14:10];
        item.position_x = origin_x + place[9:5];
        item.position_y = origin_y + place[4:0];
        item_end = slot == final_slot && squares == 4'd0;
      end
      default: begin
        place = square_table[square];
        item.emit = piece == 2'd2;
        item.partition = 1'b1;
        item.piece = piece;
        item.kind = kind;
        {item.source, item.tile, item.number} = source_table[square][piece_role(int'(kind), int'(piece))][right];
        item.shape = place[14:10];
        item.position_x = origin_x + place[9:5];
        item.position_y = origin_y + place[4:0];
        item_end = piece == 2'd2 && kind == 2'd3 && 4'(square) == squares - 4'd1;
      end
    endcase
    item.region_last = item_end;
    item.superblock_last = item_end && region == 5'(REGIONS - 1);
  end

  assign issue = issuing && !cancel && (!item.emit || reserved <= 3'(DEPTH));

  // Walk the result order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
      phase <= 2'd0;
      tile <= 3'd0;
      entry <= 5'd0;
      slot <= 7'd0;
      square <= 3'd0;
      kind <= 2'd0;
      piece <= 2'd0;
    end
    else if (start) begin
      active <= 1'b1;
      issuing <= 1'b1;
      phase <= 2'd0;
      tile <= 3'd0;
      entry <= 5'd0;
    end
    else if (cancel) begin
      active <= 1'b0;
      issuing <= 1'b0;
    end
    else begin
      if (pop && output_region_last) begin
        active <= 1'b0;
      end
      if (issue) begin
        case (phase)
          2'd0: begin
            if (entry == 5'(TILE_ENTRIES - 1)) begin
              entry <= 5'd0;
              tile <= tile + 3'd1;
              if (tile == 3'd7) begin
                phase <= 2'd1;
                slot <= 7'd0;
              end
            end
            else begin
              entry <= entry + 5'd1;
            end
          end
          2'd1: begin
            if (slot == final_slot) begin
              phase <= 2'd2;
              square <= 3'd0;
              kind <= 2'd0;
              piece <= 2'd0;
              if (squares == 4'd0) begin
                issuing <= 1'b0;
              end
            end
            else begin
              slot <= slot + 7'd1;
            end
          end
          default: begin
            if (piece == 2'd2) begin
              piece <= 2'd0;
              kind <= kind + 2'd1;
              if (kind == 2'd3) begin
                square <= square + 3'd1;
                if (4'(square) == squares - 4'd1) begin
                  issuing <= 1'b0;
                end
              end
            end
            else begin
              piece <= piece + 2'd1;
            end
          end
        endcase
      end
    end
  end

  // Beats issued and not yet accepted, which the queue and output register always have room for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end
    else if (cancel) begin
      reserved <= 3'(keep_head);
    end
    else begin
      reserved <= reserved + 3'(issue && item.emit) - 3'(pop);
    end
  end

  // Entry to read, one cycle ahead of its item
  // Each tile has a select register of its own, because one register cannot reach all eight tiles across the spine
  // in a cycle.
  for (genvar n = 0; n < 8; n++) begin : g_tile_select
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_min_select[5*n +: 5] <= 5'd0;
      end
      else if (issue && item.source == FROM_TILE && item.tile == 3'(n)) begin
        tile_min_select[5*n +: 5] <= 5'(item.number);
      end
    end
  end

  // Issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end
    else begin
      first_valid <= issue;
      second_valid <= first_valid && !cancel;
      third_valid <= second_valid && !cancel;
    end
  end

  ime_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_item <= item;
  end

  // Fetch slot and store entries while the tiles read theirs
  for (genvar s = 0; s < 128; s++) begin : g_slot_data
    if (s < MINIMA) begin : g_slot
      assign slot_data[s] = plane_out.minima[s];
    end
    else begin : g_none
      assign slot_data[s] = '0;
    end
  end

  always_comb begin
    case (first_item.source)
      FROM_SLOT: begin
        fetch_next = slot_data[first_item.number];
      end
      FROM_STORE: begin
        fetch_next.sad = store_sad[5'(first_item.number)];
        fetch_next.index = 10'd0;
      end
      default: begin
        fetch_next = '0;
      end
    endcase
  end

  ime_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_item <= first_item;
    fetched <= fetch_next;
    for (int n = 0; n < 8; n++) begin
      tile_hot[n] <= first_item.source == FROM_TILE && first_item.tile == 3'(n);
    end
  end

  // Add the tile data, which arrives late, through a one-hot select
  always_comb begin
    piece_next = fetched;
    for (int n = 0; n < 8; n++) begin
      if (tile_hot[n]) begin
        piece_next.sad = piece_next.sad | 22'(tile_min_data[25*n +: 15]);
        piece_next.index = piece_next.index | tile_min_data[25*n+15 +: 10];
      end
    end
  end

  // Fetch stage
  ime_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    third_item <= second_item;
    third_piece <= piece_next;
  end

  // Sum the pieces of a partition
  assign partial = ((third_item.piece == 2'd0) ? 22'd0 : accumulator) + third_piece.sad;

  ime_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      ((third_valid && third_item.partition) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator <= partial;
  end

  // Form the beat, with the vector from the walk index
  always_comb begin
    beat.superblock_last = third_item.superblock_last;
    beat.tag = region_tag;
    beat.partition = third_item.partition;
    beat.kind = third_item.kind;
    beat.shape = third_item.shape;
    beat.position_y = third_item.position_y;
    beat.position_x = third_item.position_x;
    if (third_item.partition) begin
      beat.sad = partial;
      beat.vector_y = 5'd0;
      beat.vector_x = 6'd0;
    end
    else begin
      beat.sad = third_piece.sad;
      beat.vector_y = {~third_piece.index[9], ~third_piece.index[9], third_piece.index[8:6]};
      beat.vector_x = third_piece.index[6] ? {third_piece.index[5], ~third_piece.index[4:0]} : {~third_piece.index[5], third_piece.index[4:0]};
    end
  end

  assign push = third_valid && third_item.emit && !cancel;

  // Result queue behind the output register
  assign pop = res_tvalid && res_tready;
  assign output_free = !output_valid || pop;
  assign take = output_free && count != 3'd0;
  assign bypass = output_free && count == 3'd0 && push;
  assign keep_head = output_valid && !pop;

  for (genvar q = 0; q < DEPTH; q++) begin : g_queue
    beat_t stored;

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && !bypass && write_pointer == 2'(q)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[q])
    );

    always_ff @(posedge queue_clk[q]) begin
      stored <= beat;
    end

    assign queue[q] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      count <= 3'd0;
      queue_region_last <= '0;
    end
    else if (cancel) begin
      count <= 3'd0;
      queue_region_last <= '0;
    end
    else begin
      read_pointer <= read_pointer + 2'(take);
      count <= count + 3'(push && !bypass) - 3'(take);
      for (int q = 0; q < DEPTH; q++) begin
        if (push && !bypass && write_pointer == 2'(q)) begin
          queue_region_last[q] <= third_item.region_last;
        end
      end
    end
  end

  assign write_pointer = read_pointer + count[1:0];

  // Output register, so that the stream ports leave flops
  ime_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take | bypass | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    head <= (count == 3'd0) ? beat : queue[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_region_last <= 1'b0;
      output_last <= 1'b0;
    end
    else if (cancel) begin
      output_valid <= keep_head;
      output_region_last <= 1'b0;
    end
    else if (output_free) begin
      output_valid <= take || bypass;
      output_region_last <= (count == 3'd0) ? push && third_item.region_last : queue_region_last[read_pointer];
      output_last <= (count == 3'd0) ? push && beat.superblock_last : queue[read_pointer].superblock_last;
    end
  end

  assign res_tvalid = output_valid;
  assign res_tlast = output_last;
  assign res_tdata = {9'd0, head.tag, head.partition, head.kind, head.shape, head.position_y, head.position_x, head.vector_y, head.vector_x, head.sad};

  // Events of accepted beats, registered to keep the ready input off long paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_done <= 1'b0;
      sb_done <= 1'b0;
      readout_sb <= 1'b0;
      sb_done_tag <= 4'd0;
    end
    else begin
      readout_done <= pop && output_region_last;
      sb_done <= pop && output_last;
      if (pop) begin
        readout_sb <= region_sb;
        sb_done_tag <= head.tag;
      end
    end
  end

  assign readout_busy = active;

endmodule
