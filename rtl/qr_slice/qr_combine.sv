// Adds the vector-row and regularization-row sums of a pass at one scale
// The result scale puts the larger part just under 2^22, so each component lies
// in 24 bits. A part that is zero does not take part in choosing the scale. For a
// norm only the real parts are used. The four parts then pass one a cycle through one
// aligner, so the inputs must hold until done (the sums change only with the next pass).
module qr_combine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               norm,
  input  logic [37:0]        vec_re,
  input  logic [37:0]        vec_im,
  input  logic signed [13:0] vec_scale,
  input  logic [37:0]        reg_re,
  input  logic [37:0]        reg_im,
  input  logic signed [13:0] reg_scale,
  input  logic [6:0]         tag,
  output logic               done,
  output logic [6:0]         done_tag,
  output logic [23:0]        result_re,
  output logic [23:0]        result_im,
  output logic [13:0]        result_scale
);

  function automatic logic [5:0] bit_length(logic [37:0] x);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 38; i++) begin
      if (x[i])
        length = 6'(i + 1);
    end
    return length;
  endfunction

  function automatic logic [37:0] magnitude(logic [37:0] x);
    return x[37] ? 38'(-x) : x;
  endfunction

  // Right shift that puts a part at the target scale; 63 leaves only the sign, which
  // is the floor of any larger shift, and a part that is zero never needs a left shift.
  function automatic logic [5:0] right_shift(logic signed [14:0] amount);
    if (amount > 15'sd22)
      return 6'd0;
    else if (amount < -15'sd41)
      return 6'd63;
    else
      return 6'(15'sd22 - amount);
  endfunction

  // stage 0: magnitudes
  logic        s0_valid;
  logic [37:0] s0_vec_size;
  logic [37:0] s0_reg_size;

  logic [37:0] vec_im_used;
  logic [37:0] reg_im_used;
  assign vec_im_used = norm ? 38'd0 : vec_im;
  assign reg_im_used = norm ? 38'd0 : reg_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s0_valid <= 1'b0;
    else
      s0_valid <= start;
  end

  // The leading one of the larger magnitude is the leading one of their OR.
  always_ff @(posedge clk) begin
    s0_vec_size <= magnitude(vec_re) | magnitude(vec_im_used);
    s0_reg_size <= magnitude(reg_re) | magnitude(reg_im_used);
  end

  // stage 1: part sizes
  logic        s1_valid;
  logic [5:0]  s1_vec_length;
  logic [5:0]  s1_reg_length;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge clk) begin
    s1_vec_length <= bit_length(s0_vec_size);
    s1_reg_length <= bit_length(s0_reg_size);
  end

  // stage 2: common scale, then one part a cycle through one aligner
  logic signed [14:0] vec_top;
  logic signed [14:0] reg_top;
  logic signed [14:0] top;
  logic signed [14:0] target;
  assign vec_top = 15'(vec_scale) + 15'(s1_vec_length);
  assign reg_top = 15'(reg_scale) + 15'(s1_reg_length);

  always_comb begin
    if (s1_vec_length == 6'd0)
      top = reg_top;
    else if (s1_reg_length == 6'd0)
      top = vec_top;
    else if (vec_top > reg_top)
      top = vec_top;
    else
      top = reg_top;
    if (s1_vec_length == 6'd0 && s1_reg_length == 6'd0)
      target = 15'sd0;
    else
      target = top - 15'sd22;
  end

  logic        busy;
  logic [1:0]  phase;
  logic [5:0]  vec_right;
  logic [5:0]  reg_right;
  logic [13:0] target_q;
  logic [6:0]  tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && phase == 2'd3;
      if (s1_valid)
        busy <= 1'b1;
      else if (phase == 2'd3)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      tag_q <= tag;
    if (s1_valid) begin
      phase <= 2'd0;
      vec_right <= right_shift(15'(vec_scale) - target);
      reg_right <= right_shift(15'(reg_scale) - target);
      target_q <= 14'(target);
    end else if (busy) begin
      phase <= phase + 2'd1;
    end
  end

  // real parts at phases 0 and 1, imaginary parts at 2 and 3
  logic [37:0] part_value;
  logic [23:0] aligned;
  always_comb begin
    case (phase)
      2'd0: part_value = vec_re;
      2'd1: part_value = reg_re;
      2'd2: part_value = vec_im_used;
      default: part_value = reg_im_used;
    endcase
  end
  assign aligned = 24'($signed({part_value, 22'd0}) >>> (phase[0] ? reg_right : vec_right));

  always_ff @(posedge clk) begin
    if (busy) begin
      case (phase)
        2'd0: result_re <= aligned;
        2'd1: result_re <= result_re + aligned;
        2'd2: result_im <= aligned;
        default: result_im <= result_im + aligned;
      endcase
    end
    result_scale <= target_q;
    done_tag <= tag_q;
  end

endmodule
