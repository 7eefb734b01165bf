// Two-stage signed multiply for the scalar units: carry-save rows, then the carry add
module qr_scalar_multiply #(
  parameter int A_W = 24,
  parameter int B_W = 26
) (
  input  logic                 clk,
  input  logic [A_W-1:0]       a,
  input  logic [B_W-1:0]       b,
  output logic [A_W+B_W-1:0]   product
);

  logic [A_W+B_W-1:0] row_sum;
  logic [A_W+B_W-1:0] row_carry;
  logic [A_W+B_W-1:0] row_sum_q;
  logic [A_W+B_W-1:0] row_carry_q;
  logic [A_W+B_W-1:0] total;

  qr_multiply_rows #(.A_W(A_W), .B_W(B_W)) u_rows (
    .a     (a),
    .b     (b),
    .sum   (row_sum),
    .carry (row_carry)
  );

  always_ff @(posedge clk) begin
    row_sum_q <= row_sum;
    row_carry_q <= row_carry;
  end

  qr_prefix_adder #(.W(A_W + B_W)) u_add (
    .a        (row_sum_q),
    .b        (row_carry_q),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
