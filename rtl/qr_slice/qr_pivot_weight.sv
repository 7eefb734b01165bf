// Weighted pivot b = round16(lambda * a_k) over the regularization rows
// Because lambda is unsigned, the block peak is the largest lambda_l times the larger
// of |I| and |Q| of row l, which takes eight products. The sixteen products of the
// components follow and are rounded as they arrive. All go through the shared
// scalar multiplier, so no wide copy of them is kept.
module qr_pivot_weight (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0][31:0] pivot,
  input  logic [7:0][15:0] lambda,
  input  logic [9:0]  pivot_exp,
  output logic [24:0] multiply_a,
  output logic [26:0] multiply_b,
  input  logic [51:0] product,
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

  function automatic logic [15:0] magnitude(logic [15:0] x);
    return x[15] ? 16'(-x) : x;
  endfunction

  logic        busy;
  logic [4:0]  count;
  logic [9:0]  pivot_exp_q;

  // peak products at counts 0..7, component products at 10..25 (I then Q of each row),
  // rounded components written at counts 14..29
  logic [4:0]  component;
  logic [2:0]  row;
  logic [15:0] row_re;
  logic [15:0] row_im;
  logic [15:0] row_peak;
  assign component = count - 5'd10;
  assign row = (count < 5'd8) ? count[2:0] : component[3:1];
  assign row_re = pivot[row][31:16];
  assign row_im = pivot[row][15:0];
  assign row_peak = (magnitude(row_re) > magnitude(row_im)) ? magnitude(row_re) : magnitude(row_im);

  always_ff @(posedge clk) begin
    multiply_a <= '0;
    multiply_b <= '0;
    if (busy && count < 5'd8) begin
      multiply_a <= 25'(row_peak);
      multiply_b <= 27'(lambda[row]);
    end else if (busy && count >= 5'd10 && count <= 5'd25) begin
      multiply_a <= component[0] ? {{9{row_im[15]}}, row_im} : {{9{row_re[15]}}, row_re};
      multiply_b <= 27'(lambda[row]);
    end
  end

  // block peak and shift
  logic [31:0] peak;
  logic [5:0]  peak_length;
  logic [5:0]  base_amount;
  logic [31:0] peak_top;
  logic [5:0]  amount;
  logic [32:0] half;
  logic [32:0] rounded;
  logic [4:0]  arrived;
  assign peak_length = length32(peak);
  assign base_amount = (peak_length > 6'd15) ? peak_length - 6'd15 : 6'd0;
  assign peak_top = (base_amount == 6'd0) ? 32'd0 : peak >> (base_amount - 6'd1);

  // the half is added as a product arrives and the shift taken a cycle later
  logic [32:0] rounding_sum;
  always_ff @(posedge clk) begin
    rounding_sum <= product[32:0] + half;
  end

  assign rounded = 33'($signed(rounding_sum) >>> amount);
  assign arrived = count - 5'd14;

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
        if (count == 5'd29) begin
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
      if (count >= 5'd3 && count <= 5'd10 && product[31:0] > peak)
        peak <= product[31:0];
      if (count == 5'd11)
        amount <= base_amount + 6'(peak_top[15:0] == 16'hFFFF);
      if (count == 5'd12) begin
        weighted_scale <= 14'(amount) + 14'(signed'(pivot_exp_q)) - 14'sd27;
        half <= (amount == 6'd0) ? 33'd0 : (33'd1 << (amount - 6'd1));
      end
    end
  end

  for (genvar half_word = 0; half_word < 16; half_word++) begin : g_weighted
    qr_gated_register #(.W(16)) u_half (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (busy && count >= 5'd14 && arrived[3:0] == 4'(half_word)),
      .d       (rounded[15:0]),
      .q       (weighted[half_word / 2][16 * (1 - half_word % 2) +: 16])
    );
  end

endmodule
