// Term scales of one weight column before its product pass
// A first sweep over k = l .. n-1 forms G = C_k * conj(a_reg_k[l]) and finds the
// column's product scale from the largest rounded term. A second sweep forms G
// again, rounds every term to 16 bits at that scale and sums the output bound,
// which gives the column's output shift and exponent. Reads wait for a grant, so the
// unit can run beside the previous column's product pass.
module qr_weight_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  layer,
  input  logic [3:0]  layers,
  input  logic [7:0][24:0] c_value,
  input  logic [7:0][13:0] c_scale,
  input  logic [7:0][9:0]  reg_exp,
  input  logic [7:0][9:0]  vec_exp,
  input  logic [7:0][15:0] vec_peak,
  output logic        read_valid,
  output logic        read_macro,
  output logic [6:0]  read_address,
  input  logic        read_grant,
  input  logic [1:0][63:0] read_words,
  output logic        done,
  output logic [7:0][31:0] term,
  output logic [7:0][3:0]  lift,
  output logic [5:0]  round_shift,
  output logic [20:0] round_start,
  output logic [7:0]  exponent
);

  localparam int READ_LATENCY = 2;
  localparam logic [3:0] FIRST_DRAIN = 4'd3;
  localparam logic [3:0] SECOND_DRAIN = 4'd11;

  function automatic logic [5:0] bit_length(logic [41:0] x);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 42; i++) begin
      if (x[i])
        length = 6'(i + 1);
    end
    return length;
  endfunction

  function automatic logic [3:0] lift_of(logic [15:0] peak);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (peak[i])
        length = 5'(i + 1);
    end
    return (length >= 5'd15) ? 4'd0 : 4'(5'd15 - length);
  endfunction

  // round half up of a 42-bit value by a non-negative amount
  function automatic logic [15:0] round_term(logic [41:0] x, logic signed [13:0] amount);
    logic [43:0] wide;
    logic [43:0] half;
    if (amount > 14'sd43)
      return 16'd0;
    wide = {{2{x[41]}}, x};
    half = (amount == 14'sd0) ? 44'd0 : (44'd1 << (amount - 14'sd1));
    return 16'($signed(wide + half) >>> amount);
  endfunction

  // sweep control
  logic        second;
  logic        issuing;
  logic [2:0]  issue_k;
  logic [2:0]  layer_q;
  logic [3:0]  layers_q;
  logic        finishing;
  logic [3:0]  drain;
  logic        granted;
  logic [3:0]  drain_end;

  // per-stage valid and k
  logic [READ_LATENCY:0] read_pending;
  logic [READ_LATENCY:0][2:0] read_k;
  logic        s2_valid;
  logic [2:0]  s2_k;
  logic        s3_valid;
  logic [2:0]  s3_k;
  logic        s4_valid;
  logic [2:0]  s4_k;
  logic        s5_valid;
  logic [2:0]  s5_k;
  logic        s6_valid;
  logic        s7_valid;
  logic        s8_valid;
  logic        s9_valid;
  logic [9:0]  sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      finishing <= 1'b0;
      second <= 1'b0;
      done <= 1'b0;
      read_pending <= '0;
      sweep <= '0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else begin
      done <= 1'b0;
      read_pending <= {read_pending[READ_LATENCY-1:0], granted};
      sweep <= {sweep[8:0], second};
      s2_valid <= read_pending[READ_LATENCY-1];
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
      if (start) begin
        issuing <= 1'b1;
        second <= 1'b0;
        finishing <= 1'b0;
      end else if (granted && 4'(issue_k) == layers_q - 4'd1) begin
        issuing <= 1'b0;
        finishing <= 1'b1;
      end else if (finishing && drain == drain_end) begin
        finishing <= 1'b0;
        if (!second) begin
          second <= 1'b1;
          issuing <= 1'b1;
        end else begin
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      layer_q <= layer;
      layers_q <= layers;
      issue_k <= layer;
    end else if (granted) begin
      issue_k <= issue_k + 3'd1;
    end else if (finishing && drain == drain_end) begin
      issue_k <= layer_q;
    end
    if (!finishing)
      drain <= '0;
    else
      drain <= drain + 4'd1;
  end

  // a_reg_k[l] is element l % 2 of row pair l / 2
  assign drain_end = second ? SECOND_DRAIN : FIRST_DRAIN;
  assign read_valid = issuing;
  assign granted = issuing && read_grant;
  assign read_macro = layer_q[1];
  assign read_address = 7'(issue_k) * 7'd10 + 7'(layer_q[2]);

  logic [31:0] read_element;
  assign read_element = read_words[layer_q[1]][32*layer_q[0] +: 32];

  always_ff @(posedge clk) begin
    read_k <= {read_k[READ_LATENCY-1:0], issue_k};
  end

  // stage 2: operands
  logic [25:0] operand_c;
  logic [15:0] operand_re;
  logic [15:0] operand_im;
  logic signed [13:0] s2_phi;

  always_ff @(posedge clk) begin
    s2_k <= read_k[READ_LATENCY-1];
    operand_c <= {1'b0, c_value[read_k[READ_LATENCY-1]]};
    operand_re <= read_element[31:16];
    operand_im <= read_element[15:0];
  end

  // stages 3 and 4: products
  logic [41:0] product_re;
  logic [41:0] product_im;

  qr_scalar_multiply #(.A_W(26), .B_W(16)) u_multiply_re (
    .clk     (clk),
    .a       (operand_c),
    .b       (operand_re),
    .product (product_re)
  );

  qr_scalar_multiply #(.A_W(26), .B_W(16)) u_multiply_im (
    .clk     (clk),
    .a       (operand_c),
    .b       (operand_im),
    .product (product_im)
  );

  always_ff @(posedge clk) begin
    s3_k <= s2_k;
    s4_k <= s3_k;
  end

  // stage 5: G and the term's own scale
  logic [41:0] g_re;
  logic [41:0] g_im;
  logic signed [13:0] s5_phi;
  logic [3:0]  s5_lift;
  logic [15:0] s5_peak;

  always_ff @(posedge clk) begin
    s5_k <= s4_k;
    g_re <= product_re;
    g_im <= 42'(-product_im);
    s5_lift <= lift_of(vec_peak[s4_k]);
    s5_peak <= vec_peak[s4_k];
    s5_phi <= signed'(c_scale[s4_k]) + 14'(signed'(reg_exp[s4_k])) + 14'(signed'(vec_exp[s4_k]))
            - 14'(lift_of(vec_peak[s4_k])) - 14'sd30;
  end

  // first sweep: product scale of the column
  logic [41:0] magnitude_re;
  logic [41:0] magnitude_im;
  logic        s5_term;
  assign magnitude_re = g_re[41] ? 42'(-g_re) : g_re;
  assign magnitude_im = g_im[41] ? 42'(-g_im) : g_im;
  assign s5_term = (g_re != 42'd0 || g_im != 42'd0) && s5_peak != 16'd0;

  logic [41:0] s6_peak;
  logic        s6_term;
  logic signed [13:0] s6_phi;
  logic [5:0]  s7_amount;
  logic        s7_term;
  logic signed [13:0] s7_phi;
  logic signed [13:0] column_scale;
  logic        column_any;

  logic [5:0]  peak_length;
  logic [5:0]  base_amount;
  logic [41:0] peak_top;
  assign peak_length = bit_length(s6_peak);
  assign base_amount = (peak_length > 6'd15) ? peak_length - 6'd15 : 6'd0;
  assign peak_top = (base_amount == 6'd0) ? 42'd0 : s6_peak >> (base_amount - 6'd1);

  always_ff @(posedge clk) begin
    s6_peak <= (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
    s6_term <= s5_term;
    s6_phi <= s5_phi;
    s7_amount <= base_amount + 6'(peak_top[15:0] == 16'hFFFF);
    s7_term <= s6_term;
    s7_phi <= s6_phi;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      column_any <= 1'b0;
      column_scale <= '0;
    end else if (!sweep[7] && s7_valid && s7_term) begin
      column_any <= 1'b1;
      if (!column_any || s7_phi + 14'(s7_amount) > column_scale)
        column_scale <= s7_phi + 14'(s7_amount);
    end
  end

  // second sweep: terms rounded at the column scale, and the output bound
  logic [15:0] s6_g_re;
  logic [15:0] s6_g_im;
  logic [15:0] s6_lifted_peak;
  logic [2:0]  s6_k;
  logic [3:0]  s6_lift;

  always_ff @(posedge clk) begin
    s6_k <= s5_k;
    s6_lift <= s5_lift;
    s6_lifted_peak <= s5_peak << s5_lift;
    if (s5_term) begin
      s6_g_re <= round_term(g_re, column_scale - s5_phi);
      s6_g_im <= round_term(g_im, column_scale - s5_phi);
    end else begin
      s6_g_re <= '0;
      s6_g_im <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep[6] && s6_valid) begin
      term[s6_k] <= {s6_g_re, s6_g_im};
      lift[s6_k] <= s6_lift;
    end
  end

  logic [16:0] bound_operand;
  logic [16:0] peak_operand;
  logic [33:0] bound_product;
  logic [34:0] bound;

  always_ff @(posedge clk) begin
    bound_operand <= 17'(s6_g_re[15] ? 16'(-s6_g_re) : s6_g_re) + 17'(s6_g_im[15] ? 16'(-s6_g_im) : s6_g_im);
    peak_operand <= {1'b0, s6_lifted_peak};
  end

  qr_scalar_multiply #(.A_W(17), .B_W(17)) u_multiply_bound (
    .clk     (clk),
    .a       (bound_operand),
    .b       (peak_operand),
    .product (bound_product)
  );

  always_ff @(posedge clk) begin
    if (start)
      bound <= '0;
    else if (sweep[9] && s9_valid)
      bound <= bound + 35'(bound_product);
  end

  // output shift and exponent
  logic [5:0]  bound_length;
  logic signed [13:0] shift_base;
  logic [34:0] bound_top;
  logic        bound_sticky;
  logic signed [13:0] output_shift;
  logic signed [13:0] column_exponent;

  always_comb begin
    bound_length = 6'd0;
    for (int i = 0; i < 35; i++) begin
      if (bound[i])
        bound_length = 6'(i + 1);
    end
    shift_base = 14'(bound_length) - 14'sd15;
    if (bound_length > 6'd15) begin
      bound_top = bound >> (bound_length - 6'd15);
      bound_sticky = (bound & ((35'd1 << (bound_length - 6'd15)) - 35'd1)) != 35'd0;
    end else begin
      bound_top = '0;
      bound_sticky = 1'b0;
    end
    output_shift = shift_base + 14'(bound_top == 35'h7FFF && bound_sticky);
    column_exponent = column_scale + output_shift + 14'sd15;
  end

  always_ff @(posedge clk) begin
    if (second && finishing && drain == SECOND_DRAIN) begin
      if (bound == 35'd0) begin
        round_shift <= 6'd15;
        round_start <= '0;
        exponent <= 8'd0;
      end else begin
        round_shift <= 6'(output_shift + 14'sd15);
        round_start <= (output_shift > 14'sd0) ? (21'd1 << (output_shift - 14'sd1)) : 21'd0;
        if (column_exponent > 14'sd127)
          exponent <= 8'd127;
        else if (column_exponent < -14'sd128)
          exponent <= 8'h80;
        else
          exponent <= column_exponent[7:0];
      end
    end
  end

endmodule
