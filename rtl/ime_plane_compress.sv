// Carry-save reduction of a set of words

module ime_plane_compress
  import ime_pkg::*;
#(
  parameter int INPUTS  = 12,
  parameter int OUTPUTS = 3
) (
  input  logic [INPUTS-1:0][21:0]  operand,
  output logic [OUTPUTS-1:0][21:0] result
);

  function automatic int level_size(int level);
    int size;
    size = INPUTS;
    for (int l = 0; l < level; l++) begin
      size = 2 * (size / 3) + size % 3;
    end
    return size;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (level_size(level) > OUTPUTS) begin
      level = level + 1;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int SIZE = level_size(l);
    logic [SIZE-1:0][21:0] row;
    if (l == 0) begin : g_input
      assign row = operand;
    end
    else begin : g_reduce
      localparam int PREVIOUS = level_size(l - 1);
      for (genvar g = 0; g < PREVIOUS / 3; g++) begin : g_group
        assign {row[2*g+1], row[2*g]} = carry_save(g_level[l-1].row[3*g], g_level[l-1].row[3*g+1], g_level[l-1].row[3*g+2]);
      end
      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign row[2*(PREVIOUS/3)+r] = g_level[l-1].row[3*(PREVIOUS/3)+r];
      end
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_result
    if (o < level_size(LEVELS)) begin : g_row
      assign result[o] = g_level[LEVELS].row[o];
    end
    else begin : g_zero
      assign result[o] = '0;
    end
  end

endmodule
