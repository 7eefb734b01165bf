// Registered signed multiplier. With LOW_W above zero the product is formed
// as two registered partial products whose sum is left to the next stage.
module norm_multiply #(
  parameter int A_W = 16,
  parameter int B_W = 25,
  parameter int LOW_W = 0
) (
  input  logic                       clk,
  input  logic signed [A_W-1:0]      a,
  input  logic signed [B_W-1:0]      b,
  output logic signed [A_W+B_W-1:0]  product
);

  if (LOW_W == 0) begin : g_whole
    logic signed [A_W+B_W-1:0] product_q;

    always_ff @(posedge clk) begin
      product_q <= a * b;
    end

    assign product = product_q;
  end else begin : g_split
    logic signed [B_W-LOW_W-1:0]     b_high;
    logic signed [LOW_W:0]           b_low;
    logic signed [A_W+B_W-LOW_W-1:0] high_q;
    logic signed [A_W+LOW_W:0]       low_q;

    assign b_high = b[B_W-1:LOW_W];
    assign b_low = {1'b0, b[LOW_W-1:0]};

    always_ff @(posedge clk) begin
      high_q <= a * b_high;
      low_q <= a * b_low;
    end

    assign product = ((A_W+B_W)'(high_q) <<< LOW_W) + (A_W+B_W)'(low_q);
  end

endmodule
