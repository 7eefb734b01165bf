// Update coefficient and growth bound of one column
// The projection R times C_k is rounded to the 16-bit coefficient t. For each part of
// the column the growth bound (old peak plus |t| times the pivot peak, the smaller
// term rounded up at the larger scale) gives the new block exponent and the right
// shifts that the lanes apply to the old mantissa and to t * a_k. Products go through
// the shared scalar multiplier, and components and parts take turns on one path.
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
  output logic [24:0] multiply_a,
  output logic [26:0] multiply_b,
  input  logic [51:0] product,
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
  logic [23:0] r_im_q;
  logic [13:0] r_scale_q;
  logic [24:0] c_value_q;
  logic [13:0] c_scale_q;
  logic [1:0][15:0] column_peak_q;
  logic [1:0][9:0]  column_exp_q;
  logic [1:0][15:0] pivot_peak_q;
  logic [1:0][9:0]  pivot_exp_q;

  logic [47:0] wide_re;
  logic [47:0] wide_im;
  logic [47:0] peak;
  logic [5:0]  round_amount;
  logic [13:0] t_scale;
  logic [16:0] t_magnitude;
  logic [1:0][31:0] growth;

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
        if (count == 5'd17) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // multiplier operands, zero while unused: R * C at the start and count 0, |t| * peaks
  // at counts 9 and 10; each product is back three cycles later
  always_ff @(posedge clk) begin
    multiply_a <= '0;
    multiply_b <= '0;
    if (start && !busy) begin
      multiply_a <= {r_re[23], r_re};
      multiply_b <= {2'b00, c_value};
    end else if (busy) begin
      case (count)
        5'd0: begin
          multiply_a <= {r_im_q[23], r_im_q};
          multiply_b <= {2'b00, c_value_q};
        end
        5'd9: begin
          multiply_a <= 25'(t_magnitude);
          multiply_b <= 27'(pivot_peak_q[0]);
        end
        5'd10: begin
          multiply_a <= 25'(t_magnitude);
          multiply_b <= 27'(pivot_peak_q[1]);
        end
        default: begin
        end
      endcase
    end
  end

  // round16 shift of the coefficient block
  logic [47:0] magnitude_re;
  logic [47:0] magnitude_im;
  logic [5:0]  peak_length;
  logic [5:0]  base_amount;
  logic [47:0] peak_top;
  logic [47:0] product_magnitude;
  assign product_magnitude = product[47] ? 48'(-product[47:0]) : product[47:0];
  assign peak_length = length48(peak);
  assign base_amount = (peak_length > 6'd15) ? peak_length - 6'd15 : 6'd0;
  assign peak_top = (base_amount == 6'd0) ? 48'd0 : peak >> (base_amount - 6'd1);

  // coefficient rounded half up, one component a cycle
  logic [47:0] half;
  logic [47:0] round_in;
  logic [47:0] rounded;
  logic [5:0]  final_amount;
  assign final_amount = base_amount + 6'(peak_top[15:0] == 16'hFFFF);
  assign round_in = (count == 5'd7) ? wide_im : wide_re;
  assign rounded = 48'($signed(round_in + half) >>> round_amount);

  // growth bound, one part a cycle in four stages: terms (counts 13 and 14), order
  // (14 and 15), bound (15 and 16) and exponent (16 and 17)
  logic               select_part;
  logic               part;
  logic               bound_part;
  logic signed [13:0] scale1;
  logic signed [13:0] scale2;
  logic               present1;
  logic               present2;
  logic [31:0]        term1;
  logic [31:0]        term2;

  assign select_part = count == 5'd14;

  always_ff @(posedge clk) begin
    part <= select_part;
    scale1 <= 14'(signed'(column_exp_q[select_part])) - LIMIT_WIDTH;
    scale2 <= signed'(t_scale) + 14'(signed'(pivot_exp_q[select_part])) - LIMIT_WIDTH;
    term1 <= 32'(column_peak_q[select_part]);
    term2 <= growth[select_part];
  end

  assign present1 = term1 != 32'd0;
  assign present2 = term2 != 32'd0;
  logic               second_larger;
  logic signed [13:0] distance;

  // order of the two terms
  logic               order_part;
  logic signed [13:0] order_top;
  logic [5:0]         order_distance;
  logic               order_far;
  logic [31:0]        smaller;
  logic [31:0]        larger;
  logic               order_keep;

  assign second_larger = present2 && (!present1 || scale2 > scale1);
  assign distance = second_larger ? scale2 - scale1 : scale1 - scale2;

  always_ff @(posedge clk) begin
    order_part <= part;
    order_top <= second_larger ? scale2 : scale1;
    order_distance <= (distance > 14'sd32) ? 6'd32 : 6'(distance);
    order_far <= distance > 14'sd32;
    smaller <= second_larger ? (present1 ? term1 : 32'd0) : (present2 ? term2 : 32'd0);
    larger <= second_larger ? term2 : term1;
    order_keep <= !present1 && !present2;
  end

  // smaller term rounded up at the larger scale, plus the larger
  logic [63:0]        smaller_wide;
  logic [32:0]        smaller_ceiling;
  logic [32:0]        bound;

  always_comb begin
    smaller_wide = {smaller, 32'd0} >> order_distance;
    if (order_far)
      smaller_ceiling = {32'd0, smaller != 32'd0};
    else
      smaller_ceiling = 33'(smaller_wide[63:32]) + 33'(smaller_wide[31:0] != 32'd0);
    bound = 33'(larger) + smaller_ceiling;
  end

  logic [32:0]        bound_q;
  logic signed [13:0] top_scale_q;
  logic               keep_exp_q;
  logic signed [13:0] old_base;
  logic signed [13:0] product_base;

  // smallest exponent that keeps the bound within 32766
  logic [5:0]         length;
  logic signed [13:0] fit;
  logic [32:0]        normalized;
  logic               sticky;
  logic signed [13:0] exponent;

  always_comb begin
    length = length33(bound_q);
    fit = 14'(length) - LIMIT_WIDTH;
    if (length >= 6'd15) begin
      normalized = bound_q >> (length - 6'd15);
      sticky = (bound_q & ((33'd1 << (length - 6'd15)) - 33'd1)) != 33'd0;
    end else begin
      normalized = bound_q << (6'd15 - length);
      sticky = 1'b0;
    end
    if (normalized == 33'd32767 || (normalized == 33'd32766 && sticky))
      fit = fit + 14'sd1;
    exponent = fit + top_scale_q + LIMIT_WIDTH;
    if (keep_exp_q)
      exponent = 14'(signed'(column_exp_q[bound_part]));
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      column_q <= column;
      r_im_q <= r_im;
      r_scale_q <= r_scale;
      c_value_q <= c_value;
      c_scale_q <= c_scale;
      column_peak_q <= column_peak;
      column_exp_q <= column_exp;
      pivot_peak_q <= pivot_peak;
      pivot_exp_q <= pivot_exp;
    end

    if (busy) begin
      case (count)
        5'd2: begin
          wide_re <= product[47:0];
          magnitude_re <= product_magnitude;
        end
        5'd3: begin
          wide_im <= product[47:0];
          magnitude_im <= product_magnitude;
        end
        5'd4: begin
          peak <= (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
        end
        5'd5: begin
          round_amount <= final_amount;
          half <= (final_amount == 6'd0) ? 48'd0 : (48'd1 << (final_amount - 6'd1));
        end
        5'd6: begin
          t_re <= rounded[15:0];
        end
        5'd7: begin
          t_im <= rounded[15:0];
          t_scale <= r_scale_q + c_scale_q + 14'(round_amount);
        end
        5'd8: begin
          t_magnitude <= 17'(t_re[15] ? 16'(-t_re) : t_re) + 17'(t_im[15] ? 16'(-t_im) : t_im);
        end
        5'd12: begin
          growth[0] <= product[31:0];
        end
        5'd13: begin
          growth[1] <= product[31:0];
        end
        default: begin
        end
      endcase
      if (count == 5'd15 || count == 5'd16) begin
        bound_q <= bound;
        top_scale_q <= order_top;
        keep_exp_q <= order_keep;
        bound_part <= order_part;
        old_base <= 14'sd16 - 14'(signed'(column_exp_q[order_part]));
        product_base <= 14'sd16 - signed'(t_scale) - 14'(signed'(pivot_exp_q[order_part]));
      end
      if (count == 5'd16 || count == 5'd17) begin
        new_exp[bound_part] <= exponent[9:0];
        old_shift[bound_part] <= clamp_shift(old_base + exponent);
        product_shift[bound_part] <= clamp_shift(product_base + exponent);
        done_column <= column_q;
      end
    end
  end

endmodule
