// Signed multiply reduced to carry-save form (modified Baugh-Wooley rows)
// The two outputs add, modulo 2^(A_W+B_W), to the exact two's-complement product.
module qr_multiply_rows #(
  parameter int A_W = 16,
  parameter int B_W = 16
) (
  input  logic [A_W-1:0]     a,
  input  logic [B_W-1:0]     b,
  output logic [A_W+B_W-1:0] sum,
  output logic [A_W+B_W-1:0] carry
);

  logic [B_W:0][A_W+B_W-1:0] rows;

  qr_product_rows #(.A_W(A_W), .B_W(B_W)) u_rows (
    .a    (a),
    .b    (b),
    .rows (rows)
  );

  qr_csa_tree #(.ROWS(B_W + 1), .W(A_W + B_W)) u_tree (
    .rows    (rows),
    .reduced (),
    .sum   (sum),
    .carry (carry)
  );

endmodule
