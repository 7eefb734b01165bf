// One lane of the normalizer, two 16 x 25 multipliers. The power pass
// squares I and Q of one weight, the scaled pass forms one column-scaled
// component u and its square, and the output pass scales I and Q of one
// weight by the job's factor of their column.
module norm_lane (
  input  logic               clk,

  input  logic               square_mode,
  input  logic               output_mode,

  input  logic signed [15:0] first,
  input  logic signed [15:0] second,
  input  logic [23:0]        factor,
  input  logic [5:0]         shift,

  output logic [31:0]        square_sum,
  output logic [30:0]        scaled_square,
  output logic [31:0]        weight
);

  logic signed [15:0] first_a_q;
  logic signed [24:0] first_b_q;
  logic signed [15:0] second_a_q;
  logic signed [24:0] second_b_q;
  logic [5:0]         shift_q;
  logic [5:0]         shift_d;
  logic signed [15:0] first_weight_q;
  logic signed [15:0] second_weight_q;
  logic [31:0]        square_sum_q;

  logic signed [24:0] factor_b;
  logic signed [40:0] first_product;
  logic signed [40:0] second_product;
  logic signed [40:0] first_rounded;
  logic signed [40:0] second_rounded;

  // Round half up of x / 2^a through floor(floor(x / 2^(a-1)) + 1) / 2
  function automatic logic signed [40:0] round_shift(input logic signed [40:0] value, input logic [5:0] amount);
    logic signed [40:0] floored;
    if (amount == 6'd0) begin
      return value;
    end
    floored = value >>> (amount - 6'd1);
    return (floored + 41'sd1) >>> 1;
  endfunction

  // Operands. In the scaled pass the second multiplier squares the rounded
  // u of the first, two stages later.
  assign factor_b = $signed({1'b0, factor});

  always_ff @(posedge clk) begin
    first_a_q <= first;
    first_b_q <= square_mode ? 25'(first) : factor_b;
    shift_q <= shift;
    shift_d <= shift_q;
    if (square_mode || output_mode) begin
      second_a_q <= second;
      second_b_q <= square_mode ? 25'(second) : factor_b;
    end else begin
      second_a_q <= first_rounded[15:0];
      second_b_q <= 25'($signed(first_rounded[15:0]));
    end
  end

  norm_multiply #(
    .A_W (16),
    .B_W (25)
  ) u_first_multiply (
    .clk     (clk),
    .a       (first_a_q),
    .b       (first_b_q),
    .product (first_product)
  );

  norm_multiply #(
    .A_W (16),
    .B_W (25)
  ) u_second_multiply (
    .clk     (clk),
    .a       (second_a_q),
    .b       (second_b_q),
    .product (second_product)
  );

  // Both roundings land on the output ulp, so 16 bits hold the result.
  assign first_rounded = round_shift(first_product, shift_d);
  assign second_rounded = round_shift(second_product, shift_d);

  always_ff @(posedge clk) begin
    first_weight_q <= first_rounded[15:0];
    second_weight_q <= second_rounded[15:0];
    square_sum_q <= 32'(first_product) + 32'(second_product);
  end

  assign square_sum = square_sum_q;
  assign scaled_square = 31'(second_product);
  assign weight = {first_weight_q, second_weight_q};

endmodule
