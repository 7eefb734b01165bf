// Reciprocal square root and ratio core. Two ratios run interleaved on one
// multiplier, so each operation finds the product of its previous one ready
// when its turn comes. For each input X (2^22 to 2^24 - 1) and numerator A it
// forms Y = 1/sqrt(X 2^-22) from a table and two Newton steps, then rounds
// A * Y to a 24-bit factor and reports the rounding shift. While idle it
// also rounds plain products, one a cycle, for the job factors.
module norm_rsqrt (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [23:0] x_first,
  input  logic [15:0] numerator_first,
  input  logic [23:0] x_second,
  input  logic [15:0] numerator_second,

  input  logic        product_valid,
  input  logic [23:0] product_a,
  input  logic [23:0] product_b,
  output logic [23:0] product_mantissa,
  output logic [4:0]  product_amount,

  output logic        done,
  output logic [23:0] factor_first,
  output logic [4:0]  amount_first,
  output logic [23:0] factor_second,
  output logic [4:0]  amount_second
);

  localparam logic [25:0] THREE = 26'd3 << 24;

  logic        busy_q;
  logic [3:0]  step_q;
  logic        done_q;
  logic [23:0] x_q [2];
  logic [15:0] numerator_q [2];
  logic [24:0] y_q [2];
  logic [26:0] operand_a_q;
  logic [26:0] operand_b_q;
  logic [23:0] product_mantissa_q;
  logic [4:0]  product_amount_q;

  logic [3:0]  next_step;
  logic        next_context;
  logic [2:0]  next_operation;
  logic signed [53:0] product;
  logic [24:0] product_square;
  logic [25:0] product_newton;
  logic [24:0] product_y;
  logic [23:0] rounded;
  logic [4:0]  amount;

  function automatic logic [9:0] table_entry(input logic [5:0] index);
    logic [9:0] entry;
    unique case (index)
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

  // Step s issues operation s/2 of ratio s%2. The product of step s-1,
  // which belongs to the ratio of step s+1, gives the operands of step s+1.
  assign next_step = step_q + 4'd1;
  assign next_context = next_step[0];
  assign next_operation = next_step[3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= 4'd0;
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q & (step_q == 4'd15);
      if (start) begin
        busy_q <= 1'b1;
        step_q <= 4'd0;
      end else if (busy_q) begin
        busy_q <= step_q != 4'd15;
        step_q <= next_step;
      end
    end
  end

  norm_multiply #(
    .A_W   (27),
    .B_W   (27),
    .LOW_W (13)
  ) u_multiply (
    .clk     (clk),
    .a       (operand_a_q),
    .b       (operand_b_q),
    .product (product)
  );

  assign product_square = 25'(product >>> 24);
  assign product_newton = THREE - 26'(product >>> 22);
  assign product_y = 25'(product >>> 25);

  // Context registers; y starts from the table and is replaced once
  always_ff @(posedge clk) begin
    if (start) begin
      x_q[0] <= x_first;
      x_q[1] <= x_second;
      numerator_q[0] <= numerator_first;
      numerator_q[1] <= numerator_second;
      y_q[0] <= {1'b0, table_entry(x_first[23:18]), 14'd0};
      y_q[1] <= {1'b0, table_entry(x_second[23:18]), 14'd0};
    end else if (busy_q && next_operation == 3'd3) begin
      y_q[next_context] <= product_y;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      operand_a_q <= 27'({1'b0, table_entry(x_first[23:18]), 14'd0});
      operand_b_q <= 27'({1'b0, table_entry(x_first[23:18]), 14'd0});
    end else if (busy_q) begin
      unique case (next_operation)
        3'd0: begin
          operand_a_q <= 27'(y_q[next_context]);
          operand_b_q <= 27'(y_q[next_context]);
        end
        3'd1, 3'd4: begin
          operand_a_q <= 27'(x_q[next_context]);
          operand_b_q <= 27'(product_square);
        end
        3'd2, 3'd5: begin
          operand_a_q <= 27'(y_q[next_context]);
          operand_b_q <= 27'(product_newton);
        end
        3'd3: begin
          operand_a_q <= 27'(product_y);
          operand_b_q <= 27'(product_y);
        end
        default: begin
          operand_a_q <= 27'(numerator_q[next_context]);
          operand_b_q <= 27'(product_y);
        end
      endcase
    end else if (product_valid) begin
      operand_a_q <= 27'(product_a);
      operand_b_q <= 27'(product_b);
    end
  end

  // A * Y or a plain product rounded to 24 bits
  norm_round #(
    .WIDTH (48)
  ) u_round (
    .value    (48'(product)),
    .mantissa (rounded),
    .amount   (amount)
  );

  always_ff @(posedge clk) begin
    if (busy_q && step_q == 4'd13) begin
      factor_first <= rounded;
      amount_first <= amount;
    end
    if (busy_q && step_q == 4'd14) begin
      factor_second <= rounded;
      amount_second <= amount;
    end
    product_mantissa_q <= rounded;
    product_amount_q <= amount;
  end

  assign done = done_q;
  assign product_mantissa = product_mantissa_q;
  assign product_amount = product_amount_q;

endmodule
