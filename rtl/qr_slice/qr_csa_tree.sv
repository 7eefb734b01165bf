// Carry-save reduction of ROWS addends to OUT_ROWS rows (two: sum and carry)
module qr_csa_tree #(
  parameter int ROWS = 3,
  parameter int W = 32,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][W-1:0]     rows,
  output logic [OUT_ROWS-1:0][W-1:0] reduced,
  output logic [W-1:0]               sum,
  output logic [W-1:0]               carry
);

  function automatic int next_count(int count);
    return (count / 3) * 2 + (count % 3);
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = next_count(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++)
      count = next_count(count);
    return count;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [W-1:0] stage [LEVELS+1][ROWS];

  for (genvar i = 0; i < ROWS; i++) begin : g_in
    assign stage[0][i] = rows[i];
  end

  // 3:2 compressors, level by level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [W-1:0] x;
      logic [W-1:0] y;
      logic [W-1:0] z;
      assign x = stage[level][3*g];
      assign y = stage[level][3*g+1];
      assign z = stage[level][3*g+2];
      assign stage[level+1][2*g] = x ^ y ^ z;
      assign stage[level+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign stage[level+1][2*GROUPS+r] = stage[level][3*GROUPS+r];
    end
    for (genvar r = rows_at(level + 1); r < ROWS; r++) begin : g_unused
      assign stage[level+1][r] = '0;
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_out
    if (r < rows_at(LEVELS)) begin : g_row
      assign reduced[r] = stage[LEVELS][r];
    end else begin : g_empty
      assign reduced[r] = '0;
    end
  end

  assign sum = reduced[0];
  if (OUT_ROWS > 1) begin : g_carry
    assign carry = reduced[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
