// Carry-save reduction of ROWS addends to two rows (sum and carry)
module qr_csa_tree #(
  parameter int ROWS = 3,
  parameter int W = 32
) (
  input  logic [ROWS-1:0][W-1:0] rows,
  output logic [W-1:0]           sum,
  output logic [W-1:0]           carry
);

  function automatic int next_count(int count);
    return (count / 3) * 2 + (count % 3);
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (count > 2) begin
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

  if (ROWS == 1) begin : g_single
    assign sum = stage[LEVELS][0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = stage[LEVELS][0];
    assign carry = stage[LEVELS][1];
  end

endmodule
