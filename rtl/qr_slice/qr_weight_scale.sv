// Term scales of one weight column before its product pass
// A first sweep over k = l .. n-1 forms G = C_k * conj(a_reg_k[l]) and finds the
// column's product scale, a second forms G again and rounds each term at that scale,
// and a third sums the output bound, which gives the output shift and exponent. Reads
// wait for a grant, so the unit runs beside the previous column's product pass.
module qr_weight_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  output logic [24:0] multiply_a,
  output logic [26:0] multiply_b,
  input  logic [51:0] product,
  output logic        done,
  output logic [7:0][31:0] term,
  output logic [7:0][3:0]  lift,
  output logic [5:0]  round_shift,
  output logic [20:0] round_start,
  output logic [7:0]  exponent
);

  localparam int DEPTH = 9;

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


  function automatic logic [16:0] term_magnitude_of(logic [2:0] k);
    logic [15:0] re;
    logic [15:0] im;
    re = term[k][31:16];
    im = term[k][15:0];
    return 17'(re[15] ? 16'(-re) : re) + 17'(im[15] ? 16'(-im) : im);
  endfunction

  // sweeps: 0 scale, 1 terms, 2 bound
  logic [1:0]  sweep;
  logic        issuing;
  logic        waiting;
  logic        cooldown;
  logic [2:0]  issue_k;
  logic [2:0]  layer_q;
  logic [3:0]  layers_q;
  logic        granted;
  logic        bound_issue;
  logic [DEPTH:1]      stage_valid;
  logic [DEPTH:1][2:0] stage_k;
  logic [3:0]  bound_valid;
  logic        last_k;

  assign last_k = 4'(issue_k) == layers_q - 4'd1;
  assign read_valid = issuing && sweep != 2'd2 && !cooldown;
  assign granted = read_valid && read_grant;
  assign bound_issue = issuing && sweep == 2'd2;

  // a_reg_k[l] is element l % 2 of row pair l / 2
  assign read_macro = layer_q[1];
  assign read_address = 7'(issue_k) * 7'd10 + 7'(layer_q[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      waiting <= 1'b0;
      cooldown <= 1'b0;
      done <= 1'b0;
      stage_valid <= '0;
      bound_valid <= '0;
    end else begin
      done <= 1'b0;
      cooldown <= granted;
      stage_valid <= {stage_valid[DEPTH-1:1], granted};
      bound_valid <= {bound_valid[2:0], bound_issue};
      if (start) begin
        issuing <= 1'b1;
        sweep <= 2'd0;
      end else if ((granted || bound_issue) && last_k) begin
        issuing <= 1'b0;
        waiting <= 1'b1;
      end else if (waiting && stage_valid == '0 && bound_valid == '0 && !granted) begin
        waiting <= 1'b0;
        if (sweep == 2'd2) begin
          done <= 1'b1;
        end else begin
          sweep <= sweep + 2'd1;
          issuing <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      layer_q <= layer;
      layers_q <= layers;
      issue_k <= layer;
    end else if (granted || bound_issue) begin
      issue_k <= last_k ? layer_q : issue_k + 3'd1;
    end
    stage_k <= {stage_k[DEPTH-1:1], issue_k};
  end

  // stage 2: the read element, real part to the multiplier; stage 3: imaginary part
  logic [15:0] element_im;
  logic [31:0] read_element;
  assign read_element = read_words[layer_q[1]][32*layer_q[0] +: 32];

  logic [15:0] lifted_peak;
  assign lifted_peak = vec_peak[issue_k] << lift_of(vec_peak[issue_k]);

  always_ff @(posedge clk) begin
    multiply_a <= '0;
    multiply_b <= '0;
    if (stage_valid[2]) begin
      multiply_a <= {{9{read_element[31]}}, read_element[31:16]};
      multiply_b <= {2'b00, c_value[stage_k[2]]};
      element_im <= read_element[15:0];
    end else if (stage_valid[3]) begin
      multiply_a <= {{9{element_im[15]}}, element_im};
      multiply_b <= {2'b00, c_value[stage_k[3]]};
    end else if (bound_issue) begin
      multiply_a <= 25'(term_magnitude_of(issue_k));
      multiply_b <= 27'(lifted_peak);
    end
  end


  // stages 5 and 6: G, with the conjugate taken on the imaginary part
  logic [41:0] g_re;
  logic [41:0] g_im;
  always_ff @(posedge clk) begin
    if (stage_valid[5])
      g_re <= product[41:0];
    if (stage_valid[6])
      g_im <= 42'(-product[41:0]);
  end

  // the term's own scale, and its rounding shift in the second sweep, a stage ahead of use
  logic signed [13:0] phi;
  logic [2:0]  phi_k;
  logic signed [13:0] phi6;
  logic signed [13:0] column_scale;
  logic signed [13:0] amount6;
  logic signed [13:0] amount7;
  assign phi_k = stage_k[5];
  assign phi = signed'(c_scale[phi_k]) + 14'(signed'(reg_exp[phi_k])) + 14'(signed'(vec_exp[phi_k]))
             - 14'(lift_of(vec_peak[phi_k])) - 14'sd30;

  always_ff @(posedge clk) begin
    phi6 <= phi;
    amount6 <= column_scale - phi;
    amount7 <= amount6;
  end

  // first sweep: product scale of the column
  logic [41:0] magnitude_re;
  logic [41:0] magnitude_im;
  logic        s7_term;
  logic [41:0] s8_peak;
  logic        s8_term;
  logic signed [13:0] s7_phi;
  logic signed [13:0] s8_phi;
  logic        column_any;
  logic [5:0]  peak_length;
  logic [5:0]  base_amount;
  logic [41:0] peak_top;

  assign magnitude_re = g_re[41] ? 42'(-g_re) : g_re;
  assign magnitude_im = g_im[41] ? 42'(-g_im) : g_im;
  assign s7_term = (g_re != 42'd0 || g_im != 42'd0) && vec_peak[stage_k[7]] != 16'd0;
  assign peak_length = bit_length(s8_peak);
  assign base_amount = (peak_length > 6'd15) ? peak_length - 6'd15 : 6'd0;
  assign peak_top = (base_amount == 6'd0) ? 42'd0 : s8_peak >> (base_amount - 6'd1);

  always_ff @(posedge clk) begin
    s7_phi <= phi6;
    s8_peak <= (magnitude_re > magnitude_im) ? magnitude_re : magnitude_im;
    s8_term <= s7_term;
    s8_phi <= s7_phi;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      column_any <= 1'b0;
      column_scale <= '0;
    end else if (sweep == 2'd0 && stage_valid[8] && s8_term) begin
      column_any <= 1'b1;
      if (!column_any || s8_phi + 14'(base_amount + 6'(peak_top[15:0] == 16'hFFFF)) > column_scale)
        column_scale <= s8_phi + 14'(base_amount + 6'(peak_top[15:0] == 16'hFFFF));
    end
  end

  // second sweep: each term rounded half up at the column scale, the real part from
  // stage 6 and the imaginary part from stage 7, which two reads never occupy at once;
  // the half is added in the first cycle and the shift taken in the next
  logic        round_second;
  logic [2:0]  round_k;
  logic [41:0] round_in;
  logic signed [13:0] round_amount;
  logic [43:0] round_half;
  logic [43:0] round_sum;
  logic [5:0]  round_shift_q;
  logic        round_zero;
  logic [15:0] rounded;
  assign round_second = stage_valid[7];
  assign round_k = round_second ? stage_k[7] : stage_k[6];
  assign round_in = round_second ? g_im : g_re;
  assign round_amount = round_second ? amount7 : amount6;
  assign round_half = (round_amount <= 14'sd0 || round_amount > 14'sd43) ? 44'd0 : (44'd1 << (round_amount - 14'sd1));

  always_ff @(posedge clk) begin
    round_sum <= {{2{round_in[41]}}, round_in} + round_half;
    round_shift_q <= (round_amount > 14'sd43) ? 6'd44 : (round_amount < 14'sd0) ? 6'd0 : 6'(round_amount);
    round_zero <= vec_peak[round_k] == 16'd0;
  end

  assign rounded = round_zero ? 16'd0 : 16'($signed(round_sum) >>> round_shift_q);

  for (genvar k = 0; k < 8; k++) begin : g_term
    qr_gated_register #(.W(20)) u_real (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (sweep == 2'd1 && stage_valid[7] && stage_k[7] == 3'(k)),
      .d       ({rounded, lift_of(vec_peak[stage_k[7]])}),
      .q       ({term[k][31:16], lift[k]})
    );

    qr_gated_register #(.W(16)) u_imaginary (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (sweep == 2'd1 && stage_valid[8] && stage_k[8] == 3'(k)),
      .d       (rounded),
      .q       (term[k][15:0])
    );
  end

  // third sweep: output bound
  logic [34:0] bound;
  always_ff @(posedge clk) begin
    if (start)
      bound <= '0;
    else if (bound_valid[2])
      bound <= bound + 35'(product[33:0]);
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
  end

  // The bound settles two cycles before the end of the sweep, so its shift is taken a cycle early.
  logic signed [13:0] output_shift_q;
  logic               bound_zero;
  always_ff @(posedge clk) begin
    output_shift_q <= output_shift;
    bound_zero <= bound == 35'd0;
  end

  assign column_exponent = column_scale + output_shift_q + 14'sd15;

  always_ff @(posedge clk) begin
    if (waiting && sweep == 2'd2 && stage_valid == '0 && bound_valid == '0) begin
      if (bound_zero) begin
        round_shift <= 6'd20;
        round_start <= '0;
        exponent <= 8'd0;
      end else begin
        round_shift <= 6'(output_shift_q + 14'sd20);
        round_start <= (output_shift_q > 14'sd0) ? (21'd1 << (output_shift_q - 14'sd1)) : 21'd0;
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
