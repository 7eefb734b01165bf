// Sklansky prefix adder, sum modulo 2^W
module qr_prefix_adder #(
  parameter int W = 38
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         carry_in,
  output logic [W-1:0] sum
);

  localparam int LEVELS = $clog2(W);

  logic [W-1:0] generate_bits [LEVELS+1];
  logic [W-1:0] propagate_bits [LEVELS+1];
  logic [W-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = half_sum;

  // prefix tree: at each level a bit in the upper half of its block takes the group
  // signals of the last bit of the lower half
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < W; i++) begin : g_bit
      if ((i / SPAN) % 2 == 1) begin : g_merge
        localparam int J = (i / SPAN) * SPAN - 1;
        assign generate_bits[level+1][i] = generate_bits[level][i]
                                         | (propagate_bits[level][i] & generate_bits[level][J]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][J];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  // carries into each bit
  logic [W-1:0] carry;
  assign carry[0] = carry_in;
  for (genvar i = 1; i < W; i++) begin : g_carry
    assign carry[i] = generate_bits[LEVELS][i-1] | (propagate_bits[LEVELS][i-1] & carry_in);
  end

  assign sum = half_sum ^ carry;

endmodule
