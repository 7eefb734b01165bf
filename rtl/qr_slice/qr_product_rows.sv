// Partial-product rows of a signed multiply (modified Baugh-Wooley), last row the correction
// The rows add, modulo 2^(A_W+B_W), to the exact two's-complement product.
module qr_product_rows #(
  parameter int A_W = 16,
  parameter int B_W = 16
) (
  input  logic [A_W-1:0]               a,
  input  logic [B_W-1:0]               b,
  output logic [B_W:0][A_W+B_W-1:0]    rows
);

  localparam int W = A_W + B_W;
  localparam logic [W-1:0] CORRECTION = (W'(1) << (W - 1)) + (W'(1) << (B_W - 1)) + (W'(1) << (A_W - 1));

  always_comb begin
    for (int i = 0; i < B_W; i++) begin
      rows[i] = '0;
      for (int j = 0; j < A_W; j++) begin
        if ((i == B_W - 1) != (j == A_W - 1))
          rows[i][i+j] = ~(a[j] & b[i]);
        else
          rows[i][i+j] = a[j] & b[i];
      end
    end
    rows[B_W] = CORRECTION;
  end

endmodule
