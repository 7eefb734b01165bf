// Shared reciprocal square root of a column norm, squared into c_k
// A norm at or below 2^-20 of the column's fed peak squared counts as zero. Otherwise
// N is normalized to X in [2^22, 2^24) with an even exponent, a 48-entry table seeds
// Y, two Newton steps of three truncated products refine it, and C = Y^2 >> 24.
// Every product, the fed peak's square first, goes through the shared scalar multiplier.
module qr_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [22:0] value,
  input  logic [13:0] scale,
  input  logic [2:0]  tag,
  input  logic [15:0] fed_peak,
  output logic [24:0] multiply_a,
  output logic [26:0] multiply_b,
  input  logic [51:0] product,
  output logic        done,
  output logic [24:0] c_value,
  output logic [13:0] c_scale,
  output logic        zero,
  output logic [2:0]  done_tag
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] THRESHOLD = 3'd1;
  localparam logic [2:0] NORMALIZE = 3'd2;
  localparam logic [2:0] SEED = 3'd3;
  localparam logic [2:0] ITERATE = 3'd4;

  function automatic logic [4:0] bit_length(logic [22:0] x);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 23; i++) begin
      if (x[i])
        length = 5'(i + 1);
    end
    return length;
  endfunction

  function automatic logic [9:0] seed(logic [5:0] index);
    logic [9:0] entry;
    case (index)
      6'd16: entry = 10'd1008;
      6'd17: entry = 10'd979;
      6'd18: entry = 10'd952;
      6'd19: entry = 10'd928;
      6'd20: entry = 10'd905;
      6'd21: entry = 10'd883;
      6'd22: entry = 10'd864;
      6'd23: entry = 10'd845;
      6'd24: entry = 10'd828;
      6'd25: entry = 10'd811;
      6'd26: entry = 10'd796;
      6'd27: entry = 10'd781;
      6'd28: entry = 10'd767;
      6'd29: entry = 10'd754;
      6'd30: entry = 10'd742;
      6'd31: entry = 10'd730;
      6'd32: entry = 10'd718;
      6'd33: entry = 10'd708;
      6'd34: entry = 10'd697;
      6'd35: entry = 10'd687;
      6'd36: entry = 10'd678;
      6'd37: entry = 10'd669;
      6'd38: entry = 10'd660;
      6'd39: entry = 10'd652;
      6'd40: entry = 10'd644;
      6'd41: entry = 10'd636;
      6'd42: entry = 10'd628;
      6'd43: entry = 10'd621;
      6'd44: entry = 10'd614;
      6'd45: entry = 10'd607;
      6'd46: entry = 10'd601;
      6'd47: entry = 10'd594;
      6'd48: entry = 10'd588;
      6'd49: entry = 10'd582;
      6'd50: entry = 10'd576;
      6'd51: entry = 10'd571;
      6'd52: entry = 10'd565;
      6'd53: entry = 10'd560;
      6'd54: entry = 10'd555;
      6'd55: entry = 10'd550;
      6'd56: entry = 10'd545;
      6'd57: entry = 10'd540;
      6'd58: entry = 10'd536;
      6'd59: entry = 10'd531;
      6'd60: entry = 10'd527;
      6'd61: entry = 10'd522;
      6'd62: entry = 10'd518;
      6'd63: entry = 10'd514;
      default: entry = 10'd0;
    endcase
    return entry;
  endfunction

  logic [2:0]  state;
  logic [22:0] norm_q;
  logic [13:0] scale_q;
  logic [2:0]  tag_q;
  logic [23:0] x_q;
  logic [13:0] shift_q;
  logic [23:0] y_q;
  logic [2:0]  product_step;
  logic [1:0]  phase;

  // normalization shift, one less when the exponent would be odd
  logic [4:0]  length;
  logic [5:0]  left_shift;
  assign length = bit_length(norm_q);
  assign left_shift = 6'd24 - 6'(length) - 6'(scale_q[0] ^ length[0]);

  // zero test against the fed peak squared: N * 2^(q + 50) <= peak^2, with both
  // shifts clamped where the outcome no longer changes
  logic signed [14:0] offset;
  logic [5:0]         norm_shift;
  logic [5:0]         limit_shift;
  logic [5:0]         limit_shift_q;
  logic [55:0]        norm_wide;
  logic [55:0]        limit_wide;
  logic               below_threshold;
  assign offset = 15'(signed'(scale_q)) + 15'sd50;
  assign norm_shift = (offset > 15'sd32) ? 6'd32 : (offset > 15'sd0) ? 6'(offset) : 6'd0;
  assign limit_shift = (offset < -15'sd24) ? 6'd24 : (offset < 15'sd0) ? 6'(-offset) : 6'd0;
  assign below_threshold = norm_wide <= limit_wide;

  // shifted sides registered at phases 1 and 2, compared at phase 3
  always_ff @(posedge clk) begin
    norm_wide <= 56'(norm_q) << norm_shift;
    limit_shift_q <= limit_shift;
    limit_wide <= 56'(product[31:0]) << limit_shift_q;
  end

  // next operands from the finished product
  logic [23:0] square;
  logic [24:0] scaled;
  logic [25:0] correction;
  logic [23:0] refined;
  assign square = product[47:24];
  assign scaled = product[46:22];
  assign correction = 26'(3 << 24) - 26'(scaled);
  assign refined = product[48:25];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start)
            state <= THRESHOLD;
        end
        THRESHOLD: begin
          if (phase == 2'd3) begin
            if (below_threshold) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= NORMALIZE;
            end
          end
        end
        NORMALIZE: begin
          state <= SEED;
        end
        SEED: begin
          state <= ITERATE;
        end
        ITERATE: begin
          if (phase == 2'd2 && product_step == 3'd6) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    multiply_a <= '0;
    multiply_b <= '0;
    case (state)
      IDLE: begin
        norm_q <= value;
        scale_q <= scale;
        tag_q <= tag;
        zero <= 1'b1;
        c_value <= '0;
        c_scale <= '0;
        done_tag <= tag;
        phase <= 2'd0;
        if (start) begin
          multiply_a <= {9'd0, fed_peak};
          multiply_b <= {11'd0, fed_peak};
        end
      end
      THRESHOLD: begin
        phase <= phase + 2'd1;
      end
      NORMALIZE: begin
        x_q <= 24'(norm_q) << left_shift;
        shift_q <= 14'(left_shift);
      end
      SEED: begin
        y_q <= {seed(x_q[23:18]), 14'd0};
        multiply_a <= {1'b0, seed(x_q[23:18]), 14'd0};
        multiply_b <= {3'b000, seed(x_q[23:18]), 14'd0};
        product_step <= 3'd0;
        phase <= 2'd0;
      end
      ITERATE: begin
        if (phase == 2'd2) begin
          phase <= 2'd0;
          product_step <= product_step + 3'd1;
          case (product_step)
            3'd0, 3'd3: begin
              multiply_a <= {1'b0, x_q};
              multiply_b <= {3'b000, square};
            end
            3'd1, 3'd4: begin
              multiply_a <= {1'b0, y_q};
              multiply_b <= {1'b0, correction};
            end
            3'd2, 3'd5: begin
              y_q <= refined;
              multiply_a <= {1'b0, refined};
              multiply_b <= {3'b000, refined};
            end
            default: begin
              c_value <= product[48:24];
              c_scale <= shift_q - scale_q - 14'd46;
              zero <= 1'b0;
              done_tag <= tag_q;
            end
          endcase
        end else begin
          phase <= phase + 2'd1;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
