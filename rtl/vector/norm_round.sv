// Rounds an unsigned product to a 24-bit mantissa: shift by bitlen - 24,
// round half up, and shift once more if the rounding carried into bit 24.
module norm_round #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] value,
  output logic [23:0]      mantissa,
  output logic [4:0]       amount
);

  logic [6:0]       length;
  logic [4:0]       first_amount;
  logic [WIDTH-1:0] floored;
  logic [24:0]      rounded;

  always_comb begin
    length = 7'd0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (value[bit_index]) begin
        length = 7'(bit_index + 1);
      end
    end
  end

  assign first_amount = (length > 7'd24) ? 5'(length - 7'd24) : 5'd0;
  assign floored = value >> (first_amount - 5'd1);
  assign rounded = (first_amount == 5'd0) ? value[24:0] : 25'((floored + WIDTH'(1)) >> 1);
  assign mantissa = rounded[24] ? 24'h800000 : rounded[23:0];
  assign amount = first_amount + {4'd0, rounded[24]};

endmodule
