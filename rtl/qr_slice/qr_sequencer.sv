// Sequencer of the computing bank: modified Gram-Schmidt steps, then the weight product
// Each step projects the pivot on the last column, on itself (its norm) and on the
// other later columns, running up to four columns ahead of the updates, which go from
// 7 down to k + 1 so that the last one refills the projection buffer with the next
// pivot. Passes issue back to back, one row pair a cycle. The product then runs one
// weight column at a time and writes each port pair into the slot that it has just read.
module qr_sequencer
  import bfw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  load_done,
  input  logic                  load_done_bank,
  input  logic [7:0][1:0][15:0] feed_peak,

  output logic                  compute_bank,
  output logic [1:0]            compute_wen,
  output logic [1:0][6:0]       compute_waddr,
  output logic [1:0][63:0]      compute_wdata,
  output logic [1:0]            compute_ren,
  output logic [1:0][6:0]       compute_raddr,
  input  logic [1:0][63:0]      compute_rdata,

  output logic                  result_done,
  output logic                  result_bank
);

  localparam logic [6:0] LAMBDA_ADDR = 7'd80;
  localparam logic [6:0] HEADER_ADDR = 7'd81;

  // pass kinds
  localparam logic [2:0] PASS_LOAD = 3'd0;
  localparam logic [2:0] PASS_PROJECT = 3'd1;
  localparam logic [2:0] PASS_UPDATE = 3'd2;
  localparam logic [2:0] PASS_PRODUCT = 3'd3;
  localparam logic [2:0] PASS_ZERO = 3'd4;

  localparam logic [1:0] LANE_PROJECT = 2'd0;
  localparam logic [1:0] LANE_UPDATE = 2'd1;
  localparam logic [1:0] LANE_PRODUCT = 2'd2;

  // column parts
  localparam int REG = 0;
  localparam int VEC = 1;

  // sequencer states
  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_HEADER = 4'd1;
  localparam logic [3:0] S_LOAD = 4'd2;
  localparam logic [3:0] S_STEP = 4'd3;
  localparam logic [3:0] S_LAST_NORM = 4'd4;
  localparam logic [3:0] S_SCALE = 4'd5;
  localparam logic [3:0] S_SCALE_WAIT = 4'd6;
  localparam logic [3:0] S_PRODUCT = 4'd7;
  localparam logic [3:0] S_DRAIN = 4'd8;
  localparam logic [3:0] S_WRITE_HEADER = 4'd9;
  localparam logic [3:0] S_GAP = 4'd10;

  // projections ahead of updates within a step
  localparam logic [2:0] LEAD = 3'd4;

  function automatic logic [6:0] word_address(logic [2:0] column, logic [4:0] row_pair);
    return 7'(column) * 7'd10 + 7'(row_pair[4:1]);
  endfunction

  // job state
  logic [3:0]            state;
  logic [1:0]            loaded;
  logic                  bank_q;
  logic [3:0]            header_count;
  logic [4:0]            job;
  logic [4:0]            subband;
  logic [3:0]            layers;
  logic [7:0][15:0]      lambda;
  logic [7:0][1:0][9:0]  column_exp;
  logic [7:0][1:0][15:0] column_peak;
  logic [7:0][15:0]      fed_peak;
  logic [7:0][24:0]      c_value;
  logic [7:0][13:0]      c_scale;
  logic [7:0]            c_done;
  logic [7:0]            zero_flag;
  logic [7:0][7:0]       weight_exp;

  // step plan
  logic [2:0]            step;
  logic                  step_norm;
  logic [2:0]            project_next;
  logic [2:0]            update_next;
  logic [2:0]            layer;

  // projection buffer, one 64-bit word per row pair
  logic [19:0][63:0]     pivot;

  // current pass
  logic                  pass_active;
  logic [2:0]            pass_kind;
  logic [2:0]            pass_column;
  logic [2:0]            pass_pivot;
  logic                  pass_norm;
  logic                  pass_refill;
  logic [1:0]            pass_entry;
  logic [4:0]            element;
  logic [3:0]            pair;
  logic [2:0]            term_k;

  // weighted pivot
  logic                  weight_start;
  logic                  weight_start_q;
  logic                  weight_wait;
  logic                  weight_ready;
  logic [7:0][31:0]      weighted;
  logic [13:0]           weighted_scale;
  logic                  weighted_ok;
  logic [7:0][31:0]      pivot_reg_rows;

  // update coefficients, indexed by the low column bits
  logic [3:0]            entry_valid;
  logic [3:0][2:0]       entry_column;
  logic [3:0][15:0]      entry_t_re;
  logic [3:0][15:0]      entry_t_im;
  logic [3:0][1:0][5:0]  entry_old_shift;
  logic [3:0][1:0][5:0]  entry_product_shift;

  // ---------------------------------------------------------------------------
  // shared scalar multiplier
  // The reciprocal square root, the coefficients and the pivot weighting of a step
  // follow one another, and the weight scales run only after the last step, so at
  // most one unit drives its operands in a cycle and the others hold theirs at zero.

  logic [24:0] rsqrt_multiply_a;
  logic [26:0] rsqrt_multiply_b;
  logic [24:0] coefficient_multiply_a;
  logic [26:0] coefficient_multiply_b;
  logic [24:0] weight_multiply_a;
  logic [26:0] weight_multiply_b;
  logic [24:0] scale_multiply_a;
  logic [26:0] scale_multiply_b;
  logic [51:0] scalar_product;

  qr_scalar_multiply #(.A_W(25), .B_W(27)) u_scalar_multiply (
    .clk     (clk),
    .a       (rsqrt_multiply_a | coefficient_multiply_a | weight_multiply_a | scale_multiply_a),
    .b       (rsqrt_multiply_b | coefficient_multiply_b | weight_multiply_b | scale_multiply_b),
    .product (scalar_product)
  );

  // ---------------------------------------------------------------------------
  // element issue

  logic [4:0] row_pair;
  logic [2:0] read_column;
  logic [3:0] product_pair;
  logic       element_ok;
  logic       issue_now;
  logic       issue_last;
  logic       issue_read;
  logic       issue_first;
  logic       issue_part_last;
  logic       issue_part;
  logic [6:0] issue_waddr;
  logic       issue_wmacro;

  always_comb begin
    product_pair = pass_column[0] ? (pair ^ 4'd1) : pair;
    read_column = pass_column;
    row_pair = element;
    issue_first = 1'b0;
    issue_part_last = 1'b0;
    issue_part = 1'b1;
    issue_last = 1'b0;
    issue_read = 1'b1;
    issue_waddr = word_address(pass_column, element);
    issue_wmacro = element[0];
    case (pass_kind)
      PASS_PROJECT: begin
        row_pair = (element < 5'd16) ? element + 5'd4 : element - 5'd16;
        issue_first = (element == 5'd0) || (element == 5'd16);
        issue_part_last = (element == 5'd15) || (element == 5'd19);
        issue_part = element < 5'd16;
        issue_last = element == 5'd19;
      end
      PASS_LOAD, PASS_UPDATE: begin
        issue_part = element >= 5'd4;
        issue_last = element == 5'd19;
      end
      PASS_PRODUCT: begin
        row_pair = 5'd4 + 5'(product_pair);
        read_column = term_k;
        issue_first = term_k == pass_column;
        issue_part_last = 4'(term_k) == layers - 4'd1;
        issue_last = issue_part_last && pair == 4'd15;
        issue_waddr = word_address(pass_column, 5'd4 + 5'(pair));
        issue_wmacro = pair[0];
      end
      default: begin
        issue_read = 1'b0;
        issue_last = pair == 4'd15;
        issue_waddr = word_address(pass_column, 5'd4 + 5'(pair));
        issue_wmacro = pair[0];
      end
    endcase
  end

  assign element_ok = !(pass_kind == PASS_PROJECT && element >= 5'd16 && !weighted_ok);
  assign issue_now = pass_active && element_ok;

  // ---------------------------------------------------------------------------
  // next pass of a step

  logic       next_valid;
  logic [2:0] next_kind;
  logic [2:0] next_column;
  logic       next_norm;
  logic       next_refill;
  logic       next_ready;
  logic       take_next;

  always_comb begin
    next_valid = 1'b0;
    next_kind = PASS_PROJECT;
    next_column = step;
    next_norm = 1'b0;
    next_refill = 1'b0;
    next_ready = 1'b1;
    if (state == S_STEP) begin
      next_valid = 1'b1;
      if (step_norm && (4'(project_next) != layers - 4'd1 || project_next == step)) begin
        next_norm = 1'b1;
      end else if (project_next > step && update_next - project_next < LEAD) begin
        next_column = project_next;
      end else begin
        next_kind = PASS_UPDATE;
        next_column = update_next;
        next_refill = update_next == step + 3'd1;
      end
      if (next_kind == PASS_UPDATE)
        next_ready = entry_valid[next_column[1:0]] && entry_column[next_column[1:0]] == next_column;
    end
  end

  assign take_next = next_valid && next_ready && (!pass_active || (issue_now && issue_last));

  // ---------------------------------------------------------------------------
  // issue pipeline, one stage a cycle, aligned with the lanes at stage 7

  localparam int DEPTH = 7;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [4:0] row_pair;
    logic       macro;
    logic       first;
    logic       part_last;
    logic       part;
    logic       pass_last;
    logic [2:0] column;
    logic [2:0] pivot_k;
    logic [2:0] term_k;
    logic       norm;
    logic       refill;
    logic [1:0] entry;
    logic [6:0] waddr;
    logic       wmacro;
  } issue_t;

  issue_t stage [1:DEPTH];
  issue_t issued;

  always_comb begin
    issued.valid = issue_now;
    issued.kind = pass_kind;
    issued.row_pair = row_pair;
    issued.macro = row_pair[0];
    issued.first = issue_first;
    issued.part_last = issue_part_last;
    issued.part = issue_part;
    issued.pass_last = issue_last;
    issued.column = pass_column;
    issued.pivot_k = pass_pivot;
    issued.term_k = term_k;
    issued.norm = pass_norm;
    issued.refill = pass_refill;
    issued.entry = pass_entry;
    issued.waddr = issue_waddr;
    issued.wmacro = issue_wmacro;
  end

  always_ff @(posedge clk) begin
    stage[1] <= issued;
    for (int d = 2; d <= DEPTH; d++)
      stage[d] <= stage[d-1];
    if (!rst_n) begin
      for (int d = 1; d <= DEPTH; d++)
        stage[d].valid <= 1'b0;
    end
  end


  // ---------------------------------------------------------------------------
  // bank reads

  logic                  scale_start;
  logic [2:0]            scale_layer;
  logic                  scale_done;
  logic                  scale_ready;
  logic                  scale_read_valid;
  logic                  scale_read_macro;
  logic [6:0]            scale_read_address;
  logic                  scale_read_grant;
  logic [7:0][31:0]      scale_term;
  logic [7:0][3:0]       scale_lift;
  logic [5:0]            scale_round_shift;
  logic [20:0]           scale_round_start;
  logic [7:0]            scale_exponent;
  logic [7:0][31:0]      term;
  logic [7:0][3:0]       lift;
  logic [5:0]            round_shift;
  logic [20:0]           round_start;

  // The weight scale of the next column reads beside a product pass, on the macro
  // that the pass leaves free in that cycle.
  assign scale_read_grant = scale_read_valid && !(issue_now && issue_read && row_pair[0] == scale_read_macro);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_ren <= 2'b00;
    end else begin
      compute_ren <= 2'b00;
      if (issue_now && issue_read) begin
        compute_ren[row_pair[0]] <= 1'b1;
        compute_raddr[row_pair[0]] <= word_address(read_column, row_pair);
      end
      if (scale_read_grant) begin
        compute_ren[scale_read_macro] <= 1'b1;
        compute_raddr[scale_read_macro] <= scale_read_address;
      end
      if (state == S_HEADER && header_count == 4'd0) begin
        compute_ren <= 2'b11;
        compute_raddr[0] <= LAMBDA_ADDR;
        compute_raddr[1] <= LAMBDA_ADDR;
      end else if (state == S_HEADER && header_count == 4'd1) begin
        compute_ren[0] <= 1'b1;
        compute_raddr[0] <= HEADER_ADDR;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // lanes

  logic [1:0]       lane_sum_valid;
  logic [1:0]       lane_sum_part;
  logic [1:0][37:0] lane_sum_re;
  logic [1:0][37:0] lane_sum_im;
  logic [1:0]       lane_result_valid;
  logic [1:0][15:0] lane_result_re;
  logic [1:0][15:0] lane_result_im;

  logic [63:0] read_word;
  assign read_word = compute_rdata[stage[2].macro];

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    logic [1:0]  op;
    logic [31:0] element_in;
    logic [31:0] pivot_element;
    logic [31:0] u;
    logic [31:0] v;
    logic [5:0]  old_shift;
    logic [5:0]  product_shift;
    logic [20:0] start_value;
    logic [3:0]  lift_amount;

    assign element_in = read_word[32*lane +: 32];
    assign pivot_element = pivot[stage[2].row_pair][32*lane +: 32];
    assign lift_amount = lift[stage[2].term_k];

    always_comb begin
      op = LANE_PROJECT;
      u = pivot_element;
      v = element_in;
      old_shift = '0;
      product_shift = '0;
      start_value = '0;
      case (stage[2].kind)
        PASS_PROJECT: begin
          if (stage[2].row_pair < 5'd4)
            u = weighted[{stage[2].row_pair[1:0], 1'(lane)}];
        end
        // The first pivot passes through the lanes as an update by zero at its own exponent.
        PASS_LOAD: begin
          op = LANE_UPDATE;
          u = '0;
          old_shift = 6'd16;
          product_shift = 6'd63;
        end
        PASS_UPDATE: begin
          op = LANE_UPDATE;
          u = {entry_t_re[stage[2].entry], entry_t_im[stage[2].entry]};
          v = pivot_element;
          old_shift = entry_old_shift[stage[2].entry][stage[2].part];
          product_shift = entry_product_shift[stage[2].entry][stage[2].part];
        end
        default: begin
          op = LANE_PRODUCT;
          u = term[stage[2].term_k];
          v = {16'(element_in[31:16] << lift_amount), 16'(element_in[15:0] << lift_amount)};
          product_shift = round_shift;
          start_value = round_start;
        end
      endcase
    end

    qr_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .in_valid         (stage[2].valid && stage[2].kind != PASS_ZERO),
      .in_op            (op),
      .in_first         (stage[2].first),
      .in_last          (stage[2].part_last),
      .in_part          (stage[2].part),
      .in_u_re          (u[31:16]),
      .in_u_im          (u[15:0]),
      .in_v_re          (v[31:16]),
      .in_v_im          (v[15:0]),
      .in_old_re        (element_in[31:16]),
      .in_old_im        (element_in[15:0]),
      .in_old_shift     (old_shift),
      .in_product_shift (product_shift),
      .in_start         (start_value),
      .sum_valid        (lane_sum_valid[lane]),
      .sum_part         (lane_sum_part[lane]),
      .sum_re           (lane_sum_re[lane]),
      .sum_im           (lane_sum_im[lane]),
      .result_valid     (lane_result_valid[lane]),
      .result_re        (lane_result_re[lane]),
      .result_im        (lane_result_im[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // projection buffer, filled from the lanes at stage 7

  logic [63:0] result_word;
  assign result_word = {lane_result_re[1], lane_result_im[1], lane_result_re[0], lane_result_im[0]};

  for (genvar row = 0; row < 20; row++) begin : g_pivot
    logic refill_row;
    logic row_clk;

    assign refill_row = stage[DEPTH].valid && stage[DEPTH].refill && stage[DEPTH].row_pair == 5'(row);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (refill_row | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      pivot[row] <= result_word;
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_pivot_row
    assign pivot_reg_rows[row] = pivot[row / 2][32*(row % 2) +: 32];
  end

  // weighting starts once the pivot's regularization rows are in the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_start <= 1'b0;
      weight_start_q <= 1'b0;
      weight_wait <= 1'b0;
    end else begin
      weight_start <= stage[DEPTH].valid && stage[DEPTH].refill && stage[DEPTH].row_pair == 5'd3;
      weight_start_q <= weight_start;
      if (take_next && next_refill)
        weight_wait <= 1'b1;
      else if (state == S_HEADER)
        weight_wait <= 1'b1;
      else if (weight_start_q)
        weight_wait <= 1'b0;
    end
  end

  assign weighted_ok = weight_ready && !weight_wait;

  qr_pivot_weight u_pivot_weight (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (weight_start),
    .pivot          (pivot_reg_rows),
    .lambda         (lambda),
    .pivot_exp      (column_exp[step][REG]),
    .ready          (weight_ready),
    .multiply_a     (weight_multiply_a),
    .multiply_b     (weight_multiply_b),
    .product        (scalar_product),
    .weighted       (weighted),
    .weighted_scale (weighted_scale)
  );

  // ---------------------------------------------------------------------------
  // bank writes at stage 7

  logic        write_header;
  logic [63:0] header_low;
  logic [63:0] header_high;
  logic        stage_write;

  assign stage_write = stage[DEPTH].valid
                    && (stage[DEPTH].kind == PASS_UPDATE || stage[DEPTH].kind == PASS_ZERO
                        || (stage[DEPTH].kind == PASS_PRODUCT && stage[DEPTH].part_last));

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      compute_wen[m] = write_header || (stage_write && stage[DEPTH].wmacro == m[0]);
      compute_waddr[m] = write_header ? HEADER_ADDR : stage[DEPTH].waddr;
    end
    if (write_header) begin
      compute_wdata[0] = header_low;
      compute_wdata[1] = header_high;
    end else if (stage[DEPTH].kind == PASS_ZERO) begin
      compute_wdata[0] = '0;
      compute_wdata[1] = '0;
    end else begin
      compute_wdata[0] = result_word;
      compute_wdata[1] = result_word;
    end
  end

  // peaks of the written column: magnitudes a cycle after the write, their largest a
  // cycle later
  logic [3:0][15:0] written_magnitude;
  logic [15:0]      written_peak;
  logic [15:0]      largest_magnitude;

  always_comb begin
    largest_magnitude = '0;
    for (int i = 0; i < 4; i++) begin
      if (written_magnitude[i] > largest_magnitude)
        largest_magnitude = written_magnitude[i];
    end
  end
  logic [1:0]       peak_valid;
  logic [1:0]       peak_first;
  logic [1:0]       peak_part;
  logic [1:0]       peak_last;
  logic [1:0][2:0]  peak_column;
  logic [1:0][15:0] running_peak;
  logic [1:0][15:0] final_peak;

  always_ff @(posedge clk) begin
    if (!rst_n)
      peak_valid <= 2'b00;
    else
      peak_valid <= {peak_valid[0], stage[DEPTH].valid && stage[DEPTH].kind == PASS_UPDATE};
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      written_magnitude[2*lane] <= lane_result_re[lane][15] ? 16'(-lane_result_re[lane]) : lane_result_re[lane];
      written_magnitude[2*lane+1] <= lane_result_im[lane][15] ? 16'(-lane_result_im[lane]) : lane_result_im[lane];
    end
    written_peak <= largest_magnitude;
    peak_first <= {peak_first[0], stage[DEPTH].row_pair == 5'd0};
    peak_part <= {peak_part[0], stage[DEPTH].part};
    peak_last <= {peak_last[0], stage[DEPTH].pass_last};
    peak_column <= {peak_column[0], stage[DEPTH].column};
  end

  always_comb begin
    final_peak = running_peak;
    if (written_peak > running_peak[peak_part[1]])
      final_peak[peak_part[1]] = written_peak;
  end

  always_ff @(posedge clk) begin
    if (peak_valid[1]) begin
      if (peak_first[1]) begin
        running_peak[REG] <= written_peak;
        running_peak[VEC] <= '0;
      end else begin
        running_peak <= final_peak;
      end
    end
  end

  // nothing left in flight
  logic pipeline_busy;
  always_comb begin
    pipeline_busy = 1'b0;
    for (int d = 1; d <= DEPTH; d++)
      pipeline_busy = pipeline_busy | stage[d].valid;
    pipeline_busy = pipeline_busy | (peak_valid != 2'b00);
  end

  // ---------------------------------------------------------------------------
  // projection sums

  logic [37:0] vec_sum_re;
  logic [37:0] vec_sum_im;
  logic [37:0] reg_sum_re;
  logic [37:0] reg_sum_im;
  logic        combine_start;
  logic [13:0] combine_vec_scale;
  logic [13:0] combine_reg_scale;
  logic        combine_done;
  logic [23:0] combine_re;
  logic [23:0] combine_im;
  logic [13:0] combine_scale;
  logic [2:0]  combine_column;
  logic [2:0]  combine_pivot;
  logic        combine_norm;

  // the two lanes' part sums, added a cycle before the combine starts
  always_ff @(posedge clk) begin
    if (lane_sum_valid[0] && lane_sum_part[0]) begin
      vec_sum_re <= lane_sum_re[0] + lane_sum_re[1];
      vec_sum_im <= lane_sum_im[0] + lane_sum_im[1];
    end
    if (lane_sum_valid[0] && !lane_sum_part[0]) begin
      reg_sum_re <= lane_sum_re[0] + lane_sum_re[1];
      reg_sum_im <= lane_sum_im[0] + lane_sum_im[1];
      combine_column <= stage[DEPTH].column;
      combine_pivot <= stage[DEPTH].pivot_k;
      combine_norm <= stage[DEPTH].norm;
      combine_vec_scale <= 14'(signed'(column_exp[stage[DEPTH].pivot_k][VEC]))
                         + 14'(signed'(column_exp[stage[DEPTH].column][VEC])) - 14'sd30;
      combine_reg_scale <= weighted_scale + 14'(signed'(column_exp[stage[DEPTH].column][REG])) - 14'sd15;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      combine_start <= 1'b0;
    else
      combine_start <= lane_sum_valid[0] && !lane_sum_part[0];
  end


  logic [2:0] combine_column_qq;
  logic [2:0] combine_pivot_qq;
  logic       combine_norm_qq;

  qr_combine u_combine (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (combine_start),
    .norm         (combine_norm),
    .vec_re       (vec_sum_re),
    .vec_im       (vec_sum_im),
    .vec_scale    (combine_vec_scale),
    .reg_re       (reg_sum_re),
    .reg_im       (reg_sum_im),
    .reg_scale    (combine_reg_scale),
    .tag          ({combine_norm, combine_pivot, combine_column}),
    .done         (combine_done),
    .done_tag     ({combine_norm_qq, combine_pivot_qq, combine_column_qq}),
    .result_re    (combine_re),
    .result_im    (combine_im),
    .result_scale (combine_scale)
  );

  // ---------------------------------------------------------------------------
  // reciprocal square root of each norm

  logic        rsqrt_done;
  logic [24:0] rsqrt_value;
  logic [13:0] rsqrt_scale;
  logic        rsqrt_zero;
  logic [2:0]  rsqrt_tag;

  qr_rsqrt u_rsqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (combine_done && combine_norm_qq),
    .value    (combine_re[22:0]),
    .scale    (combine_scale),
    .tag      (combine_pivot_qq),
    .fed_peak (fed_peak[combine_pivot_qq]),
    .multiply_a (rsqrt_multiply_a),
    .multiply_b (rsqrt_multiply_b),
    .product  (scalar_product),
    .done     (rsqrt_done),
    .c_value  (rsqrt_value),
    .c_scale  (rsqrt_scale),
    .zero     (rsqrt_zero),
    .done_tag (rsqrt_tag)
  );

  // ---------------------------------------------------------------------------
  // coefficient queue and unit

  logic [1:0]       queue_valid;
  logic [1:0][23:0] queue_re;
  logic [1:0][23:0] queue_im;
  logic [1:0][13:0] queue_scale;
  logic [1:0][2:0]  queue_column;
  logic [1:0][2:0]  queue_pivot;
  logic             queue_head;
  logic             queue_tail;
  logic             coefficient_busy;
  logic             coefficient_start;
  logic             coefficient_done;
  logic [2:0]       coefficient_column;
  logic [15:0]      coefficient_t_re;
  logic [15:0]      coefficient_t_im;
  logic [1:0][9:0]  coefficient_exp;
  logic [1:0][5:0]  coefficient_old_shift;
  logic [1:0][5:0]  coefficient_product_shift;

  assign coefficient_start = queue_valid[queue_head] && !coefficient_busy && c_done[queue_pivot[queue_head]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      coefficient_busy <= 1'b0;
    end else begin
      if (combine_done && !combine_norm_qq) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= ~queue_tail;
      end
      if (coefficient_start) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= ~queue_head;
        coefficient_busy <= 1'b1;
      end else if (coefficient_done) begin
        coefficient_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (combine_done && !combine_norm_qq) begin
      queue_re[queue_tail] <= combine_re;
      queue_im[queue_tail] <= combine_im;
      queue_scale[queue_tail] <= combine_scale;
      queue_column[queue_tail] <= combine_column_qq;
      queue_pivot[queue_tail] <= combine_pivot_qq;
    end
  end

  qr_coefficient u_coefficient (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (coefficient_start),
    .column        (queue_column[queue_head]),
    .r_re          (queue_re[queue_head]),
    .r_im          (queue_im[queue_head]),
    .r_scale       (queue_scale[queue_head]),
    .c_value       (c_value[queue_pivot[queue_head]]),
    .c_scale       (c_scale[queue_pivot[queue_head]]),
    .column_peak   (column_peak[queue_column[queue_head]]),
    .column_exp    (column_exp[queue_column[queue_head]]),
    .pivot_peak    (column_peak[queue_pivot[queue_head]]),
    .pivot_exp     (column_exp[queue_pivot[queue_head]]),
    .multiply_a    (coefficient_multiply_a),
    .multiply_b    (coefficient_multiply_b),
    .product       (scalar_product),
    .done          (coefficient_done),
    .done_column   (coefficient_column),
    .t_re          (coefficient_t_re),
    .t_im          (coefficient_t_im),
    .new_exp       (coefficient_exp),
    .old_shift     (coefficient_old_shift),
    .product_shift (coefficient_product_shift)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 4'b0000;
    end else begin
      if (take_next && next_kind == PASS_UPDATE)
        entry_valid[next_column[1:0]] <= 1'b0;
      if (coefficient_done)
        entry_valid[coefficient_column[1:0]] <= 1'b1;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    qr_gated_register #(.W(59)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (coefficient_done && coefficient_column[1:0] == 2'(e)),
      .d       ({coefficient_column, coefficient_t_re, coefficient_t_im, coefficient_old_shift,
                 coefficient_product_shift}),
      .q       ({entry_column[e], entry_t_re[e], entry_t_im[e], entry_old_shift[e], entry_product_shift[e]})
    );
  end

  // ---------------------------------------------------------------------------
  // weight column scales

  qr_weight_scale u_weight_scale (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (scale_start),
    .layer        (scale_layer),
    .layers       (layers),
    .c_value      (c_value),
    .c_scale      (c_scale),
    .reg_exp      ({column_exp[7][REG], column_exp[6][REG], column_exp[5][REG], column_exp[4][REG],
                    column_exp[3][REG], column_exp[2][REG], column_exp[1][REG], column_exp[0][REG]}),
    .vec_exp      ({column_exp[7][VEC], column_exp[6][VEC], column_exp[5][VEC], column_exp[4][VEC],
                    column_exp[3][VEC], column_exp[2][VEC], column_exp[1][VEC], column_exp[0][VEC]}),
    .vec_peak     ({column_peak[7][VEC], column_peak[6][VEC], column_peak[5][VEC], column_peak[4][VEC],
                    column_peak[3][VEC], column_peak[2][VEC], column_peak[1][VEC], column_peak[0][VEC]}),
    .read_valid   (scale_read_valid),
    .read_macro   (scale_read_macro),
    .read_address (scale_read_address),
    .read_grant   (scale_read_grant),
    .read_words   (compute_rdata),
    .multiply_a   (scale_multiply_a),
    .multiply_b   (scale_multiply_b),
    .product      (scalar_product),
    .done         (scale_done),
    .term         (scale_term),
    .lift         (scale_lift),
    .round_shift  (scale_round_shift),
    .round_start  (scale_round_start),
    .exponent     (scale_exponent)
  );

  // terms of the column under its product pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_ready <= 1'b0;
    end else if (scale_done) begin
      scale_ready <= 1'b1;
    end else if (state == S_SCALE_WAIT) begin
      scale_ready <= 1'b0;
    end
  end

  qr_gated_register #(.W(8 * 36 + 27)) u_terms (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (state == S_SCALE_WAIT && scale_ready),
    .d       ({scale_term, scale_lift, scale_round_shift, scale_round_start}),
    .q       ({term, lift, round_shift, round_start})
  );

  // ---------------------------------------------------------------------------
  // return header

  assign header_low = {weight_exp[3], weight_exp[2], weight_exp[1], weight_exp[0], zero_flag, 4'd0, layers,
                       3'd0, subband, 3'd0, job};
  assign header_high = {32'd0, weight_exp[7], weight_exp[6], weight_exp[5], weight_exp[4]};

  // ---------------------------------------------------------------------------
  // control

  assign compute_bank = bank_q;
  assign scale_start = (state == S_SCALE && 4'(layer) < layers)
                    || (state == S_SCALE_WAIT && scale_ready && 4'(layer) + 4'd1 < layers);
  assign scale_layer = (state == S_SCALE) ? layer : layer + 3'd1;
  assign write_header = state == S_WRITE_HEADER;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      loaded <= 2'b00;
      bank_q <= 1'b0;
      pass_active <= 1'b0;
      result_done <= 1'b0;
    end else begin
      result_done <= 1'b0;
      if (load_done)
        loaded[load_done_bank] <= 1'b1;

      // pass issue
      if (issue_now) begin
        case (pass_kind)
          PASS_PRODUCT: begin
            if (4'(term_k) == layers - 4'd1) begin
              term_k <= pass_column;
              pair <= pair + 4'd1;
            end else begin
              term_k <= term_k + 3'd1;
            end
          end
          PASS_ZERO: begin
            pair <= pair + 4'd1;
          end
          default: begin
            element <= element + 5'd1;
          end
        endcase
        if (issue_last)
          pass_active <= 1'b0;
      end

      if (take_next) begin
        pass_active <= 1'b1;
        pass_kind <= next_kind;
        pass_column <= next_column;
        pass_pivot <= step;
        pass_norm <= next_norm;
        pass_refill <= next_refill;
        pass_entry <= next_column[1:0];
        element <= '0;
      end

      case (state)
        S_IDLE: begin
          if (loaded[bank_q]) begin
            loaded[bank_q] <= 1'b0;
            state <= S_HEADER;
            header_count <= '0;
            step <= 3'd0;
          end
        end

        S_HEADER: begin
          header_count <= header_count + 4'd1;
          if (header_count == 4'd4) begin
            state <= S_LOAD;
            pass_active <= 1'b1;
            pass_kind <= PASS_LOAD;
            pass_column <= 3'd0;
            pass_pivot <= 3'd0;
            pass_norm <= 1'b0;
            pass_refill <= 1'b1;
            element <= '0;
          end
        end

        S_LOAD: begin
          if (issue_now && issue_last) begin
            state <= S_STEP;
            step_norm <= 1'b1;
            project_next <= 3'(layers - 4'd1);
            update_next <= 3'(layers - 4'd1);
          end
        end

        S_STEP: begin
          if (take_next) begin
            if (next_norm) begin
              step_norm <= 1'b0;
              if (4'(step) == layers - 4'd1)
                state <= S_LAST_NORM;
            end else if (next_kind == PASS_PROJECT) begin
              project_next <= project_next - 3'd1;
            end else if (next_refill) begin
              step <= step + 3'd1;
              step_norm <= 1'b1;
              project_next <= 3'(layers - 4'd1);
              update_next <= 3'(layers - 4'd1);
            end else begin
              update_next <= update_next - 3'd1;
            end
          end
        end

        S_LAST_NORM: begin
          if (c_done[step]) begin
            state <= S_SCALE;
            layer <= 3'd0;
          end
        end

        S_SCALE: begin
          if (4'(layer) < layers) begin
            state <= S_SCALE_WAIT;
          end else begin
            state <= S_PRODUCT;
            pass_active <= 1'b1;
            pass_kind <= PASS_ZERO;
            pass_column <= layer;
            pair <= '0;
          end
        end

        S_SCALE_WAIT: begin
          if (scale_ready) begin
            state <= S_PRODUCT;
            pass_active <= 1'b1;
            pass_kind <= PASS_PRODUCT;
            pass_column <= layer;
            term_k <= layer;
            pair <= '0;
          end
        end

        S_PRODUCT: begin
          if (issue_now && issue_last) begin
            if (layer == 3'd7) begin
              state <= S_DRAIN;
            end else begin
              layer <= layer + 3'd1;
              state <= S_GAP;
            end
          end
        end

        // The last element of the pass before still takes its terms at stage 2.
        S_GAP: begin
          if (4'(layer) < layers) begin
            state <= S_SCALE_WAIT;
          end else begin
            state <= S_PRODUCT;
            pass_active <= 1'b1;
            pass_kind <= PASS_ZERO;
            pass_column <= layer;
            pair <= '0;
          end
        end

        S_DRAIN: begin
          if (!pipeline_busy)
            state <= S_WRITE_HEADER;
        end

        S_WRITE_HEADER: begin
          state <= S_IDLE;
          result_done <= 1'b1;
          bank_q <= ~bank_q;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign result_bank = ~bank_q;

  // job header and lambdas from the bank
  qr_gated_register #(.W(128)) u_lambda (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (state == S_HEADER && header_count == 4'd2),
    .d       ({compute_rdata[1], compute_rdata[0]}),
    .q       (lambda)
  );

  always_ff @(posedge clk) begin
    if (state == S_HEADER && header_count == 4'd3) begin
      job <= compute_rdata[0][4:0];
      subband <= compute_rdata[0][12:8];
      layers <= compute_rdata[0][19:16];
    end
  end

  // column state
  logic job_start;
  assign job_start = state == S_IDLE && loaded[bank_q];

  for (genvar c = 0; c < 8; c++) begin : g_column
    logic exp_write;
    logic peak_write;
    assign exp_write = coefficient_done && coefficient_column == 3'(c);
    assign peak_write = peak_valid[1] && peak_last[1] && peak_column[1] == 3'(c);

    qr_gated_register #(.W(20)) u_exp (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (job_start || exp_write),
      .d       ((job_start || !rst_n) ? {10'sd0, 10'sd1} : coefficient_exp),
      .q       (column_exp[c])
    );

    qr_gated_register #(.W(48)) u_peak (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (job_start || peak_write),
      .d       ((job_start || !rst_n) ? {feed_peak[c][VEC], feed_peak[c]} : {fed_peak[c], final_peak}),
      .q       ({fed_peak[c], column_peak[c]})
    );

    qr_gated_register #(.W(39)) u_factor (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (rsqrt_done && rsqrt_tag == 3'(c)),
      .d       ({rsqrt_value, rsqrt_scale}),
      .q       ({c_value[c], c_scale[c]})
    );
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      c_done <= '0;
      zero_flag <= '0;
      weight_exp <= '0;
    end else begin
      if (rsqrt_done) begin
        c_done[rsqrt_tag] <= 1'b1;
        zero_flag[rsqrt_tag] <= rsqrt_zero;
      end
      if (state == S_SCALE_WAIT && scale_ready)
        weight_exp[layer] <= scale_exponent;
    end
  end

endmodule
