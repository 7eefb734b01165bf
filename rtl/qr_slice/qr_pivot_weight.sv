// Weighted pivot b = round16(lambda * a_k) over the regularization rows
// The eight products are formed twice, once for the block peak and once for the
// rounding, so no wide copy of them is kept.
module qr_pivot_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0][31:0] pivot,
  input  logic [7:0][15:0] lambda,
  input  logic [9:0]  pivot_exp,
  output logic        ready,
  output logic [7:0][31:0] weighted,
  output logic [13:0] weighted_scale
);

  function automatic logic [5:0] length32(logic [31:0] x);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (x[i])
        length = 6'(i + 1);
    end
    return length;
  endfunction

  logic        busy;
  logic [4:0]  count;
  logic [2:0]  row;
  logic [4:0]  second_row;
  logic [16:0] operand_lambda;
  logic [15:0] operand_re;
  logic [15:0] operand_im;
  logic [32:0] product_re;
  logic [32:0] product_im;
  logic [9:0]  pivot_exp_q;

  qr_scalar_multiply #(.A_W(17), .B_W(16)) u_multiply_re (
    .clk     (clk),
    .a       (operand_lambda),
    .b       (operand_re),
    .product (product_re)
  );

  qr_scalar_multiply #(.A_W(17), .B_W(16)) u_multiply_im (
    .clk     (clk),
    .a       (operand_lambda),
    .b       (operand_im),
    .product (product_im)
  );

  // operand feed, rows 0..7 at counts 0..7 and again at counts 10..17
  assign second_row = count - 5'd10;
  assign row = (count < 5'd8) ? count[2:0] : second_row[2:0];

  always_ff @(posedge clk) begin
    operand_lambda <= {1'b0, lambda[row]};
    operand_re <= pivot[row][31:16];
    operand_im <= pivot[row][15:0];
  end

  // products of the first round come out at counts 3..10, of the second at 13..20
  logic [31:0] magnitude_re;
  logic [31:0] magnitude_im;
  logic [31:0] larger;
  logic [31:0] peak;
  logic [5:0]  peak_length;
  logic [5:0]  base_amount;
  logic [31:0] peak_top;
  logic [5:0]  amount;
  logic [32:0] half;
  logic [32:0] rounded_re;
  logic [32:0] rounded_im;

  assign magnitude_re = product_re[31] ? 32'(-product_re[31:0]) : product_re[31:0];
  assign magnitude_im = product_im[31] ? 32'(-product_im[31:0]) : product_im[31:0];
  assign larger = (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
  assign peak_length = length32(peak);
  assign base_amount = (peak_length > 6'd15) ? peak_length - 6'd15 : 6'd0;
  assign peak_top = (base_amount == 6'd0) ? 32'd0 : peak >> (base_amount - 6'd1);
  assign half = (amount == 6'd0) ? 33'd0 : (33'd1 << (amount - 6'd1));
  assign rounded_re = 33'($signed(product_re + half) >>> amount);
  assign rounded_im = 33'($signed(product_im + half) >>> amount);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ready <= 1'b0;
      count <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        ready <= 1'b0;
        count <= '0;
      end else if (busy) begin
        count <= count + 5'd1;
        if (count == 5'd20) begin
          busy <= 1'b0;
          ready <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      peak <= '0;
      pivot_exp_q <= pivot_exp;
    end else if (busy) begin
      if (count >= 5'd3 && count <= 5'd10 && larger > peak)
        peak <= larger;
      if (count == 5'd11)
        amount <= base_amount + 6'(peak_top[15:0] == 16'hFFFF);
      if (count >= 5'd13) begin
        weighted[count[2:0] - 3'd5] <= {rounded_re[15:0], rounded_im[15:0]};
      end
      if (count == 5'd12)
        weighted_scale <= 14'(amount) + 14'(signed'(pivot_exp_q)) - 14'sd27;
    end
  end

endmodule
