// Adds the vector-row and regularization-row sums of a pass at one scale
// The result scale puts the larger part just under 2^22, so each component lies
// in 24 bits. A part that is zero does not take part in choosing the scale. For a
// norm only the real parts are used. The inputs are read again in the third cycle,
// so they must hold until then (the sequencer's sums change only with the next pass).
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

  // A right shift of 63 leaves only the sign, which is the floor of any larger shift.
  function automatic logic [23:0] align(logic [37:0] x, logic signed [14:0] amount);
    logic [59:0] wide;
    logic [5:0]  right;
    wide = {x, 22'd0};
    if (amount > 15'sd22)
      right = 6'd0;
    else if (amount < -15'sd41)
      right = 6'd63;
    else
      right = 6'(15'sd22 - amount);
    return 24'($signed(wide) >>> right);
  endfunction

  // stage 0: magnitudes
  logic        s0_valid;
  logic [37:0] s0_vec_size;
  logic [37:0] s0_reg_size;
  logic [6:0]  s0_tag;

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
    s0_tag <= tag;
    s0_vec_size <= magnitude(vec_re) | magnitude(vec_im_used);
    s0_reg_size <= magnitude(reg_re) | magnitude(reg_im_used);
  end

  // stage 1: part sizes
  logic        s1_valid;
  logic [5:0]  s1_vec_length;
  logic [5:0]  s1_reg_length;
  logic [6:0]  s1_tag;
  logic [6:0]  s2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge clk) begin
    s1_tag <= s0_tag;
    s2_tag <= s1_tag;
    done_tag <= s2_tag;
    s1_vec_length <= bit_length(s0_vec_size);
    s1_reg_length <= bit_length(s0_reg_size);
  end

  // stage 2: common scale and alignment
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

  logic               s2_valid;
  logic [23:0]        s2_vec_re;
  logic [23:0]        s2_vec_im;
  logic [23:0]        s2_reg_re;
  logic [23:0]        s2_reg_im;
  logic [13:0]        s2_target;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_vec_re <= align(vec_re, 15'(vec_scale) - target);
    s2_vec_im <= align(vec_im_used, 15'(vec_scale) - target);
    s2_reg_re <= align(reg_re, 15'(reg_scale) - target);
    s2_reg_im <= align(reg_im_used, 15'(reg_scale) - target);
    s2_target <= 14'(target);
  end

  // stage 3: sum
  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= s2_valid;
  end

  always_ff @(posedge clk) begin
    result_re <= s2_vec_re + s2_reg_re;
    result_im <= s2_vec_im + s2_reg_im;
    result_scale <= s2_target;
  end

endmodule
