// Update coefficient and growth bound of one column
// The projection R times C_k is rounded to the 16-bit coefficient t. For each of
// the column's two parts the growth bound (old peak plus |t| times the pivot peak,
// the smaller term rounded up at the larger scale) gives the new block exponent,
// and with it the right shifts that the lanes apply to the old mantissa and to
// t * a_k. One two-stage multiplier serves all four products in turn.
module qr_coefficient (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  column,
  input  logic [23:0] r_re,
  input  logic [23:0] r_im,
  input  logic [13:0] r_scale,
  input  logic [24:0] c_value,
  input  logic [13:0] c_scale,
  input  logic [1:0][15:0] column_peak,
  input  logic [1:0][9:0]  column_exp,
  input  logic [1:0][15:0] pivot_peak,
  input  logic [1:0][9:0]  pivot_exp,
  output logic        done,
  output logic [2:0]  done_column,
  output logic [15:0] t_re,
  output logic [15:0] t_im,
  output logic [1:0][9:0] new_exp,
  output logic [1:0][5:0] old_shift,
  output logic [1:0][5:0] product_shift
);

  localparam logic signed [13:0] LIMIT_WIDTH = 14'sd15;

  function automatic logic [5:0] length48(logic [47:0] x);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (x[i])
        length = 6'(i + 1);
    end
    return length;
  endfunction

  function automatic logic [5:0] length33(logic [32:0] x);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 33; i++) begin
      if (x[i])
        length = 6'(i + 1);
    end
    return length;
  endfunction

  // value * 2^-right rounded up, for a non-negative value
  function automatic logic [32:0] ceil_right(logic [31:0] value, logic signed [13:0] right);
    logic [63:0] wide;
    logic [31:0] kept;
    logic [31:0] lost;
    if (right > 14'sd32) begin
      return {32'd0, value != 32'd0};
    end
    wide = {value, 32'd0} >> right;
    kept = wide[63:32];
    lost = wide[31:0];
    return 33'(kept) + 33'(lost != 32'd0);
  endfunction

  function automatic logic [5:0] clamp_shift(logic signed [13:0] amount);
    if (amount < 14'sd0)
      return 6'd0;
    else if (amount > 14'sd63)
      return 6'd63;
    else
      return 6'(amount);
  endfunction

  logic [4:0]  count;
  logic        busy;
  logic [2:0]  column_q;
  logic [23:0] r_re_q;
  logic [23:0] r_im_q;
  logic [13:0] r_scale_q;
  logic [24:0] c_value_q;
  logic [13:0] c_scale_q;
  logic [1:0][15:0] column_peak_q;
  logic [1:0][9:0]  column_exp_q;
  logic [1:0][15:0] pivot_peak_q;
  logic [1:0][9:0]  pivot_exp_q;

  logic [23:0] operand_a;
  logic [25:0] operand_b;
  logic [49:0] product;

  qr_scalar_multiply #(.A_W(24), .B_W(26)) u_multiply (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  logic [47:0] wide_re;
  logic [47:0] wide_im;
  logic [47:0] peak;
  logic [5:0]  round_amount;
  logic [13:0] t_scale;
  logic [16:0] t_magnitude;
  logic [1:0][31:0] growth;

  // round16 shift of the coefficient block
  logic [47:0] magnitude_re;
  logic [47:0] magnitude_im;
  logic [5:0]  peak_length;
  logic [5:0]  base_amount;
  logic [47:0] peak_top;
  assign magnitude_re = wide_re[47] ? 48'(-wide_re) : wide_re;
  assign magnitude_im = wide_im[47] ? 48'(-wide_im) : wide_im;
  assign peak_length = length48(peak);
  assign base_amount = (peak_length > 6'd15) ? peak_length - 6'd15 : 6'd0;
  assign peak_top = (base_amount == 6'd0) ? 48'd0 : peak >> (base_amount - 6'd1);

  // coefficient rounded half up
  logic [47:0] half;
  logic [47:0] rounded_re;
  logic [47:0] rounded_im;
  assign half = (round_amount == 6'd0) ? 48'd0 : (48'd1 << (round_amount - 6'd1));
  assign rounded_re = 48'($signed(wide_re + half) >>> round_amount);
  assign rounded_im = 48'($signed(wide_im + half) >>> round_amount);

  // growth bound per part
  logic [1:0][32:0]        bound;
  logic [1:0][13:0]        top_scale;
  logic [1:0]              keep_exp;
  logic [1:0][32:0]        bound_q;
  logic [1:0][13:0]        top_scale_q;
  logic [1:0]              keep_exp_q;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [13:0] scale1;
      logic signed [13:0] scale2;
      logic               present1;
      logic               present2;
      scale1 = 14'(signed'(column_exp_q[part])) - LIMIT_WIDTH;
      scale2 = signed'(t_scale) + 14'(signed'(pivot_exp_q[part])) - LIMIT_WIDTH;
      present1 = column_peak_q[part] != 16'd0;
      present2 = growth[part] != 32'd0;
      keep_exp[part] = !present1 && !present2;
      if (present1 && present2)
        top_scale[part] = (scale1 > scale2) ? scale1 : scale2;
      else if (present1)
        top_scale[part] = scale1;
      else
        top_scale[part] = scale2;
      bound[part] = '0;
      if (present1)
        bound[part] = bound[part] + ceil_right(32'(column_peak_q[part]), signed'(top_scale[part]) - scale1);
      if (present2)
        bound[part] = bound[part] + ceil_right(growth[part], signed'(top_scale[part]) - scale2);
    end
  end

  // smallest exponent that keeps the bound within 32766
  logic [1:0][9:0] exp_next;
  logic [1:0][5:0] old_next;
  logic [1:0][5:0] product_next;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic [5:0]         length;
      logic signed [13:0] fit;
      logic [32:0]        normalized;
      logic               sticky;
      logic signed [13:0] exponent;
      length = length33(bound_q[part]);
      fit = 14'(length) - LIMIT_WIDTH;
      if (length >= 6'd15) begin
        normalized = bound_q[part] >> (length - 6'd15);
        sticky = (bound_q[part] & ((33'd1 << (length - 6'd15)) - 33'd1)) != 33'd0;
      end else begin
        normalized = bound_q[part] << (6'd15 - length);
        sticky = 1'b0;
      end
      if (normalized == 33'd32767 || (normalized == 33'd32766 && sticky))
        fit = fit + 14'sd1;
      exponent = fit + signed'(top_scale_q[part]) + LIMIT_WIDTH;
      if (keep_exp_q[part])
        exponent = 14'(signed'(column_exp_q[part]));
      exp_next[part] = exponent[9:0];
      old_next[part] = clamp_shift(14'sd16 - 14'(signed'(column_exp_q[part])) + exponent);
      product_next[part] = clamp_shift(14'sd16 - signed'(t_scale) - 14'(signed'(pivot_exp_q[part])) + exponent);
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 5'd1;
        if (count == 5'd14) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      column_q <= column;
      r_re_q <= r_re;
      r_im_q <= r_im;
      r_scale_q <= r_scale;
      c_value_q <= c_value;
      c_scale_q <= c_scale;
      column_peak_q <= column_peak;
      column_exp_q <= column_exp;
      pivot_peak_q <= pivot_peak;
      pivot_exp_q <= pivot_exp;
      operand_a <= r_re;
      operand_b <= {1'b0, c_value};
    end

    if (busy) begin
      case (count)
        5'd0: begin
          operand_a <= r_im_q;
        end
        5'd2: begin
          wide_re <= product[47:0];
        end
        5'd3: begin
          wide_im <= product[47:0];
        end
        5'd4: begin
          peak <= (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
        end
        5'd5: begin
          round_amount <= base_amount + 6'(peak_top[15:0] == 16'hFFFF);
        end
        5'd6: begin
          t_re <= rounded_re[15:0];
          t_im <= rounded_im[15:0];
          t_scale <= r_scale_q + c_scale_q + 14'(round_amount);
        end
        5'd7: begin
          t_magnitude <= 17'(t_re[15] ? 16'(-t_re) : t_re) + 17'(t_im[15] ? 16'(-t_im) : t_im);
        end
        5'd8: begin
          operand_a <= 24'(t_magnitude);
          operand_b <= 26'(pivot_peak_q[0]);
        end
        5'd9: begin
          operand_b <= 26'(pivot_peak_q[1]);
        end
        5'd11: begin
          growth[0] <= product[31:0];
        end
        5'd12: begin
          growth[1] <= product[31:0];
        end
        5'd13: begin
          bound_q <= bound;
          top_scale_q <= top_scale;
          keep_exp_q <= keep_exp;
        end
        5'd14: begin
          new_exp <= exp_next;
          old_shift <= old_next;
          product_shift <= product_next;
          done_column <= column_q;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
