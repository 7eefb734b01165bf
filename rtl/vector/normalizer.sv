// Normalizer: takes each return into one of two 64x256 buffers, one port's
// eight layers per word, and then works through the buffer on a fixed
// schedule. A power pass sums every column's power, and the column factors
// are formed while its second half runs. A scaled pass forms the column-scaled
// weights and the port powers and finds the port with the least headroom.
// Column factor times port factor gives one job factor per column, and the
// output pass scales the returned weights by it. The whole schedule stalls
// while wgt_ready is low during the output pass.
module normalizer
  import bfw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    ret_valid,
  input  logic [BEAT_W-1:0]       ret_data,
  output logic                    ret_free,

  output logic                    wgt_valid,
  output logic [BEAT_W-1:0]       wgt_data,
  output logic [HEADER_W-1:0]     wgt_header,
  output logic [JOB_W-1:0]        wgt_job,
  input  logic                    wgt_ready,

  output logic                    lookup_req,
  output logic [JOB_W-1:0]        lookup_id,
  input  logic [4*MAX_LAYERS-1:0] lookup_layers,
  output logic [LAYER_W-1:0]      power_layer,
  input  logic [CFG_VALUE_W-1:0]  power_value,
  output logic [4:0]              pa_port,
  input  logic [CFG_VALUE_W-1:0]  pa_value,

  output logic                    done_clear,
  output logic [JOB_W-1:0]        done_id
);

  // Schedule, in cycles from the start of a job
  localparam int POWER_LAST = 63;
  localparam int FIRST_PREPARE = 37;
  localparam int SECOND_PREPARE = 68;
  localparam int CORE_START = 43;
  localparam int CORE_PERIOD = 17;
  localparam int SCALED_FIRST = 108;
  localparam int LIMIT_DECIDE = 245;
  localparam int LIMIT_START = 248;
  localparam int LIMIT_DONE = 265;
  localparam int JOB_FACTOR_FIRST = 266;
  localparam int OUTPUT_FIRST = 276;
  localparam int BUFFER_FREE = 341;
  localparam int JOB_END = 343;

  localparam logic [15:0] POWER_MAX = 16'hFFF0;

  typedef enum logic [1:0] {
    PASS_NONE,
    PASS_POWER,
    PASS_SCALED,
    PASS_OUTPUT
  } pass_t;

  typedef struct packed {
    pass_t      pass;
    logic [1:0] sub;
    logic [4:0] port;
  } token_t;

  // Half-step of a factor's exponent; signed, also as an element of a packed array
  typedef logic signed [6:0] half_t;

  // Return side
  logic                 ret_valid_q;
  logic [BEAT_W-1:0]    ret_data_q;
  logic [6:0]           ret_beat_q;
  logic                 write_sel_q;
  logic [1:0]           full_q;
  logic [1:0][JOB_W-1:0] job_q;
  logic [1:0][SUBBAND_W-1:0] subband_q;
  logic [BEAT_W-1:0]    hold_q;
  logic                 hold_clk;
  logic [1:0]           header_clk;
  logic                 ret_write;
  logic [5:0]           write_addr;

  // Buffers
  logic [1:0]           ram_ce;
  logic [1:0]           ram_we;
  logic [5:0]           ram_addr [2];
  logic [255:0]         ram_rdata [2];
  logic [255:0]         word;

  // Engine
  logic                 eng_clk;
  logic                 run;
  logic                 wgt_ready_q;
  logic                 busy_q;
  logic [8:0]           cycle_q;
  logic                 read_sel_q;
  logic                 read_now;
  logic [4:0]           read_word;
  logic [4:0]           word_q;
  logic [1:0]           sub_q;
  token_t               input_token_q;
  token_t               token_a_q;
  token_t               token_b_q;
  token_t               token_c_q;
  token_t               token_d_q;
  logic                 square_mode_q;
  logic                 output_mode_q;
  logic                 output_active;
  logic [4*MAX_LAYERS-1:0] layers_q;
  logic [JOB_W-1:0]     out_job_q;
  logic [SUBBAND_W-1:0] out_subband_q;
  logic [15:0]          numerator_q;
  logic [8:0]           next_cycle;
  logic [2:0]           next_column;
  logic [36:0]          power_low_q [4];
  logic [36:0]          power_sum_q [4];
  logic [36:0]          column_power [8];
  logic                 start_clk;
  logic                 power_sum_clk;
  logic                 power_low_clk;

  // Lanes
  logic signed [15:0]   lane_first [4];
  logic signed [15:0]   lane_second [4];
  logic [23:0]          lane_factor [4];
  logic [5:0]           lane_shift [4];
  logic [31:0]          square_sum [4];
  logic [30:0]          scaled_square [4];
  logic [31:0]          lane_weight [4];

  // Column, port and job factors
  logic [7:0][23:0]     factor_q;
  logic [7:0][5:0]      shift_q;
  half_t [7:0]          half_q;
  logic [7:0]           zero_q;
  logic [7:0]           factor_clk;
  logic [2:0]           job_capture_column;
  logic                 job_capture;
  logic [5:0]           job_shift;
  logic [7:0]           column_clk;
  logic                 port_factor_clk;
  logic [23:0]          port_factor_q;
  logic [4:0]           port_amount_q;
  logic signed [6:0]    port_half_q;
  logic                 limit_needed_q;

  // Port power and search
  logic [34:0]          port_sum_q;
  logic [34:0]          port_power_q;
  logic                 port_power_valid_q;
  logic [4:0]           port_index_q;
  logic [15:0]          port_limit_q;
  logic                 worst_none_q;
  logic [34:0]          worst_power_q;
  logic [15:0]          worst_limit_q;
  logic [50:0]          first_cross_q;
  logic [1:0]           search_step_q;
  logic                 search_less_q;
  logic [32:0]          four_squares;
  logic                 port_power_clk;
  logic                 port_limit_clk;
  logic                 first_cross_clk;
  logic                 worst_clk;
  logic                 worst_update;

  // Wide multiplier, normalization and rounding
  logic [16:0]          wide_a;
  logic [37:0]          wide_b;
  logic signed [54:0]   wide_product;
  logic [2:0]           prepare_column;
  logic                 prepare_issue;
  logic                 prepare_port;
  logic                 staged_valid_q;
  logic                 staged_port_q;
  logic [2:0]           staged_column_q;
  logic [15:0]          staged_numerator_q;
  logic                 staged_zero_q;
  logic [52:0]          prepare_q;
  logic                 prepare_valid_q;
  logic                 prepare_port_q;
  logic [2:0]           prepare_column_q;
  logic [15:0]          prepare_numerator_q;
  logic                 prepare_zero_q;
  logic [5:0]           prepare_length;
  logic [52:0]          prepare_normalized;
  logic [23:0]          prepare_x;
  logic signed [6:0]    prepare_half;
  logic [3:0][23:0]     slot_x_q;
  logic [3:0][15:0]     slot_numerator_q;
  logic [3:0]           slot_clk;
  logic [1:0]           prepare_slot;
  logic [23:0]          job_mantissa;
  logic [4:0]           job_amount;
  logic [2:0]           job_column_q;
  logic                 job_valid_q;

  // Ratio core
  logic                 core_start;
  logic                 core_upper;
  logic                 core_done;
  logic [23:0]          core_factor_first;
  logic [4:0]           core_amount_first;
  logic [23:0]          core_factor_second;
  logic [4:0]           core_amount_second;
  logic [1:0]           core_round;

  // Output
  logic                 fire;
  logic [5:0]           out_beat;
  logic                 wgt_valid_q;
  logic [BEAT_W-1:0]    wgt_data_q;
  logic [HEADER_W-1:0]  wgt_header_q;
  logic [JOB_W-1:0]     wgt_job_q;
  logic                 ret_free_q;
  logic                 wgt_clk;

  // ---------------------------------------------------------------------
  // Return into the write buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
      wgt_ready_q <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
      wgt_ready_q <= wgt_ready;
    end
  end

  always_ff @(posedge clk) begin
    ret_data_q <= ret_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_beat_q <= 7'd0;
      write_sel_q <= 1'b0;
    end else if (ret_valid_q) begin
      ret_beat_q <= (ret_beat_q == 7'(RET_BEATS - 1)) ? 7'd0 : ret_beat_q + 7'd1;
      if (ret_beat_q == 7'(RET_BEATS - 1)) begin
        write_sel_q <= ~write_sel_q;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_header
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((ret_valid_q & (ret_beat_q == 7'd0) & (write_sel_q == 1'(b))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (header_clk[b])
    );

    always_ff @(posedge header_clk[b]) begin
      job_q[b] <= ret_data_q[4:0];
      subband_q[b] <= ret_data_q[12:8];
    end
  end

  // Layers 0 to 3 of a port wait here for layers 4 to 7.
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((ret_valid_q & ret_beat_q[0]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= ret_data_q;
  end

  assign ret_write = ret_valid_q & (ret_beat_q != 7'd0) & ~ret_beat_q[0];
  assign write_addr = {1'b0, 5'((ret_beat_q >> 1) - 7'd1)};

  // A buffer is full from its last return beat until the output pass has
  // read it for the last time.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        full_q[b] <= 1'b0;
      end else if (ret_valid_q && ret_beat_q == 7'(RET_BEATS - 1) && write_sel_q == 1'(b)) begin
        full_q[b] <= 1'b1;
      end else if (run && busy_q && cycle_q == 9'(BUFFER_FREE) && read_sel_q == 1'(b)) begin
        full_q[b] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Buffers: the return writes one, the engine reads the other
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign ram_we[b] = ret_write & (write_sel_q == 1'(b));
    assign ram_ce[b] = (ram_we[b] | (read_now & run & (read_sel_q == 1'(b)))) & ~scan_en;
    assign ram_addr[b] = ram_we[b] ? write_addr : {1'b0, read_word};

    sram_sp_64x256 u_ram (
      .clk   (clk),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[b]),
      .wdata ({ret_data_q, hold_q}),
      .rdata (ram_rdata[b])
    );
  end

  assign word = read_sel_q ? ram_rdata[1] : ram_rdata[0];

  // ---------------------------------------------------------------------
  // Engine clock: everything below stops while the output pass waits for
  // wgt_ready.
  assign output_active = busy_q & (cycle_q >= 9'(OUTPUT_FIRST));
  assign run = ~output_active | wgt_ready_q;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (run | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (eng_clk)
  );

  // Job sequence
  always_ff @(posedge eng_clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      cycle_q <= 9'd0;
      read_sel_q <= 1'b0;
    end else if (!busy_q) begin
      busy_q <= full_q[read_sel_q];
      cycle_q <= 9'd0;
    end else begin
      cycle_q <= cycle_q + 9'd1;
      if (cycle_q == 9'(JOB_END)) begin
        busy_q <= 1'b0;
        read_sel_q <= ~read_sel_q;
      end
    end
  end

  // Layer slots, then the layer power of each slot
  assign lookup_req = busy_q & (cycle_q == 9'd0);
  assign lookup_id = job_q[read_sel_q];

  // The next return may overwrite the buffer's header while the last beats
  // of this job are still on their way out, so the job keeps its own copy.
  clock_gate u_start_gate (
    .clk         (clk),
    .enable      ((lookup_req & run) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    layers_q <= lookup_layers;
    out_job_q <= job_q[read_sel_q];
    out_subband_q <= subband_q[read_sel_q];
  end

  // Reads: the power pass reads every word once for each half, the scaled
  // pass one word every four cycles and the output pass one every two.
  always_comb begin
    read_now = 1'b0;
    read_word = word_q;
    if (busy_q && cycle_q <= 9'(POWER_LAST)) begin
      read_now = 1'b1;
      read_word = cycle_q[4:0];
    end else if (busy_q && cycle_q >= 9'(SCALED_FIRST) && cycle_q < 9'(SCALED_FIRST + 128)) begin
      read_now = sub_q == 2'd0;
    end else if (busy_q && cycle_q >= 9'(OUTPUT_FIRST) && cycle_q < 9'(OUTPUT_FIRST + 64)) begin
      read_now = ~sub_q[0];
    end
  end

  always_ff @(posedge eng_clk) begin
    if (!busy_q || cycle_q == 9'(SCALED_FIRST - 1) || cycle_q == 9'(OUTPUT_FIRST - 1)) begin
      word_q <= 5'd0;
      sub_q <= 2'd0;
    end else if (cycle_q >= 9'(OUTPUT_FIRST)) begin
      sub_q <= {1'b0, ~sub_q[0]};
      if (sub_q[0]) begin
        word_q <= word_q + 5'd1;
      end
    end else begin
      sub_q <= sub_q + 2'd1;
      if (sub_q == 2'd3) begin
        word_q <= word_q + 5'd1;
      end
    end
  end

  // Token for the word on the read port, then down the lane stages
  always_ff @(posedge eng_clk) begin
    if (!rst_n) begin
      input_token_q <= '0;
    end else if (read_now && cycle_q <= 9'(POWER_LAST)) begin
      input_token_q <= {PASS_POWER, 1'b0, cycle_q[5], cycle_q[4:0]};
    end else if (read_now) begin
      input_token_q <= {output_active ? PASS_OUTPUT : PASS_SCALED, 2'd0, word_q};
    end else if (input_token_q.pass == PASS_SCALED && input_token_q.sub != 2'd3) begin
      input_token_q.sub <= input_token_q.sub + 2'd1;
    end else if (input_token_q.pass == PASS_OUTPUT && input_token_q.sub == 2'd0) begin
      input_token_q.sub <= 2'd1;
    end else begin
      input_token_q <= '0;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (!rst_n) begin
      token_a_q <= '0;
      token_b_q <= '0;
      token_c_q <= '0;
      token_d_q <= '0;
      square_mode_q <= 1'b0;
      output_mode_q <= 1'b0;
    end else begin
      token_a_q <= input_token_q;
      token_b_q <= token_a_q;
      token_c_q <= token_b_q;
      token_d_q <= token_c_q;
      square_mode_q <= busy_q & (cycle_q < 9'(SCALED_FIRST - 6));
      output_mode_q <= busy_q & (cycle_q >= 9'(OUTPUT_FIRST - 20));
    end
  end

  // ---------------------------------------------------------------------
  // Lanes. In the power and output passes lane k takes weight k of the
  // half word; in the scaled pass lanes 0 and 1 take I and Q of layer 2j
  // and lanes 2 and 3 those of layer 2j+1.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      int element;
      int layer;
      element = 4 * int'(input_token_q.sub[0]) + k;
      layer = 2 * int'(input_token_q.sub) + k / 2;
      if (input_token_q.pass != PASS_SCALED) begin
        lane_first[k] = word[32*element + 16 +: 16];
        lane_second[k] = word[32*element +: 16];
        lane_factor[k] = factor_q[element];
        lane_shift[k] = shift_q[element];
      end else begin
        lane_first[k] = (k % 2 == 0) ? word[32*layer + 16 +: 16] : word[32*layer +: 16];
        lane_second[k] = 16'd0;
        lane_factor[k] = factor_q[layer];
        lane_shift[k] = shift_q[layer];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    norm_lane u_lane (
      .clk           (eng_clk),
      .square_mode   (square_mode_q),
      .output_mode   (output_mode_q),
      .first         (lane_first[k]),
      .second        (lane_second[k]),
      .factor        (lane_factor[k]),
      .shift         (lane_shift[k]),
      .square_sum    (square_sum[k]),
      .scaled_square (scaled_square[k]),
      .weight        (lane_weight[k])
    );
  end

  // Column powers: four sums run over layers 0 to 3 and are parked when the
  // pass turns to layers 4 to 7.
  clock_gate u_power_sum_gate (
    .clk         (clk),
    .enable      (((token_c_q.pass == PASS_POWER) & run) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (power_sum_clk)
  );

  clock_gate u_power_low_gate (
    .clk         (clk),
    .enable      (((token_c_q.pass == PASS_POWER) & token_c_q.sub[0] & (token_c_q.port == 5'd0) & run) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (power_low_clk)
  );

  always_ff @(posedge power_sum_clk) begin
    for (int k = 0; k < 4; k++) begin
      power_sum_q[k] <= ((token_c_q.port == 5'd0) ? 37'd0 : power_sum_q[k]) + 37'(square_sum[k]);
    end
  end

  always_ff @(posedge power_low_clk) begin
    for (int k = 0; k < 4; k++) begin
      power_low_q[k] <= power_sum_q[k];
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_column_power
    assign column_power[l] = (l < 4) ? power_low_q[l % 4] : power_sum_q[l % 4];
  end

  // Port powers
  assign four_squares = 33'(scaled_square[0]) + 33'(scaled_square[1])
                      + 33'(scaled_square[2]) + 33'(scaled_square[3]);

  always_ff @(posedge eng_clk) begin
    if (!rst_n) begin
      port_power_valid_q <= 1'b0;
    end else begin
      port_power_valid_q <= (token_d_q.pass == PASS_SCALED) & (token_d_q.sub == 2'd3);
    end
  end

  always_ff @(posedge eng_clk) begin
    port_sum_q <= ((token_d_q.sub == 2'd0) ? 35'd0 : port_sum_q) + 35'(four_squares);
  end

  clock_gate u_port_power_gate (
    .clk         (clk),
    .enable      (((token_d_q.pass == PASS_SCALED) & (token_d_q.sub == 2'd3) & run) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_power_clk)
  );

  always_ff @(posedge port_power_clk) begin
    port_power_q <= port_sum_q + 35'(four_squares);
    port_index_q <= token_d_q.port;
  end

  // Port with the least headroom: PA_p * Q_w < PA_w * Q_p, lowest port on a tie
  assign pa_port = port_index_q;

  always_ff @(posedge eng_clk) begin
    if (!rst_n || (busy_q && cycle_q == 9'd0)) begin
      worst_none_q <= 1'b1;
      search_step_q <= 2'd0;
    end else begin
      unique case (search_step_q)
        2'd0: begin
          if (port_power_valid_q && port_power_q != 35'd0) begin
            if (worst_none_q) begin
              worst_none_q <= 1'b0;
            end else begin
              search_step_q <= 2'd1;
            end
          end
        end
        default: begin
          search_step_q <= search_step_q + 2'd1;
        end
      endcase
    end
  end

  assign worst_update = (search_step_q == 2'd0) & port_power_valid_q & worst_none_q & (port_power_q != 35'd0);

  clock_gate u_port_limit_gate (
    .clk         (clk),
    .enable      (((search_step_q == 2'd0) & port_power_valid_q & run) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_limit_clk)
  );

  clock_gate u_first_cross_gate (
    .clk         (clk),
    .enable      (((search_step_q == 2'd1) & run) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_cross_clk)
  );

  clock_gate u_worst_gate (
    .clk         (clk),
    .enable      (((worst_update | ((search_step_q == 2'd3) & search_less_q)) & run) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (worst_clk)
  );

  always_ff @(posedge port_limit_clk) begin
    port_limit_q <= pa_value;
  end

  always_ff @(posedge first_cross_clk) begin
    first_cross_q <= 51'(wide_product);
  end

  always_ff @(posedge eng_clk) begin
    search_less_q <= 51'(wide_product) < first_cross_q;
  end

  always_ff @(posedge worst_clk) begin
    worst_power_q <= port_power_q;
    worst_limit_q <= worst_update ? pa_value : port_limit_q;
  end

  // ---------------------------------------------------------------------
  // Shared wide multiplier: cross products of the search, A * X before each
  // ratio. The column and its layer power are fetched a cycle ahead, to
  // keep the schedule compare and the table read off the multiplier inputs.
  assign next_cycle = cycle_q + 9'd1;
  assign next_column = (next_cycle >= 9'(SECOND_PREPARE)) ? 3'(next_cycle - 9'(SECOND_PREPARE - 4))
                                                          : 3'(next_cycle - 9'(FIRST_PREPARE));
  assign power_layer = layers_q[4*next_column +: 4];

  always_ff @(posedge eng_clk) begin
    if (!rst_n) begin
      prepare_issue <= 1'b0;
      prepare_port <= 1'b0;
    end else begin
      prepare_issue <= busy_q & (((next_cycle >= 9'(FIRST_PREPARE)) & (next_cycle < 9'(FIRST_PREPARE + 4)))
                               | ((next_cycle >= 9'(SECOND_PREPARE)) & (next_cycle < 9'(SECOND_PREPARE + 4)))
                               | (next_cycle == 9'(LIMIT_DECIDE)));
      prepare_port <= busy_q & (next_cycle == 9'(LIMIT_DECIDE));
    end
    prepare_column <= next_column;
    numerator_q <= (power_value > POWER_MAX) ? POWER_MAX : power_value;
  end

  always_comb begin
    wide_a = {1'b0, numerator_q};
    wide_b = {1'b0, column_power[prepare_column]};
    if (search_step_q == 2'd0 && port_power_valid_q) begin
      wide_a = {1'b0, worst_limit_q};
      wide_b = 38'(port_power_q);
    end else if (search_step_q == 2'd1) begin
      wide_a = {1'b0, port_limit_q};
      wide_b = 38'(worst_power_q);
    end else if (prepare_port) begin
      wide_a = {1'b0, worst_limit_q};
      wide_b = 38'(worst_power_q);
    end
  end

  norm_multiply #(
    .A_W   (17),
    .B_W   (38),
    .LOW_W (19)
  ) u_wide_multiply (
    .clk     (eng_clk),
    .a       ($signed(wide_a)),
    .b       ($signed(wide_b)),
    .product (wide_product)
  );

  // A * X, registered, then normalized: x = floor(N * 2^d) with
  // d = 24 - bitlen(N), made even by one less, so x has 23 or 24 bits.
  always_ff @(posedge eng_clk) begin
    if (!rst_n) begin
      staged_valid_q <= 1'b0;
      prepare_valid_q <= 1'b0;
    end else begin
      staged_valid_q <= prepare_issue;
      prepare_valid_q <= staged_valid_q;
    end
  end

  always_ff @(posedge eng_clk) begin
    staged_port_q <= prepare_port;
    staged_column_q <= prepare_column;
    staged_numerator_q <= prepare_port ? worst_limit_q : numerator_q;
    staged_zero_q <= prepare_port ? (worst_limit_q == 16'd0)
                                  : (numerator_q == 16'd0) | (column_power[prepare_column] == 37'd0);
    prepare_q <= 53'(wide_product);
    prepare_port_q <= staged_port_q;
    prepare_column_q <= staged_column_q;
    prepare_numerator_q <= staged_numerator_q;
    prepare_zero_q <= staged_zero_q;
  end

  always_comb begin
    prepare_length = 6'd0;
    for (int bit_index = 0; bit_index < 53; bit_index++) begin
      if (prepare_q[bit_index]) begin
        prepare_length = 6'(bit_index + 1);
      end
    end
  end

  assign prepare_normalized = prepare_q << (6'd53 - prepare_length);
  assign prepare_x = prepare_length[0] ? {1'b0, prepare_normalized[52:30]} : prepare_normalized[52:29];
  assign prepare_half = $signed({1'b0, prepare_length} - 7'd16 + {6'd0, prepare_length[0]}) >>> 1;

  assign prepare_slot = prepare_port_q ? 2'd0 : prepare_column_q[1:0];

  for (genvar c = 0; c < 4; c++) begin : g_slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((prepare_valid_q & (prepare_slot == 2'(c)) & run) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[c])
    );

    always_ff @(posedge slot_clk[c]) begin
      slot_x_q[c] <= prepare_x;
      slot_numerator_q[c] <= prepare_numerator_q;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_column
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((prepare_valid_q & ~prepare_port_q & (prepare_column_q == 3'(l)) & run) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (column_clk[l])
    );

    always_ff @(posedge column_clk[l]) begin
      half_q[l] <= prepare_half;
      zero_q[l] <= prepare_zero_q;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (prepare_valid_q && prepare_port_q) begin
      port_half_q <= prepare_half;
    end
  end

  // Ratio core: columns in pairs (0 1, 2 3, 4 5, 6 7) every 17 cycles, then
  // the port factor, then the job factors f_l * s as plain products.
  always_comb begin
    core_start = 1'b0;
    core_upper = 1'b0;
    core_round = 2'd0;
    for (int r = 0; r < 4; r++) begin
      if (busy_q && cycle_q == 9'(CORE_START + r * CORE_PERIOD)) begin
        core_start = 1'b1;
        core_upper = r[0];
      end
      if (busy_q && cycle_q == 9'(CORE_START + (r + 1) * CORE_PERIOD)) begin
        core_round = 2'(r);
      end
    end
    if (busy_q && cycle_q == 9'(LIMIT_START)) begin
      core_start = limit_needed_q;
    end
  end

  norm_rsqrt u_core (
    .clk              (eng_clk),
    .rst_n            (rst_n),
    .start            (core_start),
    .x_first          (slot_x_q[core_upper ? 2 : 0]),
    .numerator_first  (slot_numerator_q[core_upper ? 2 : 0]),
    .x_second         (slot_x_q[core_upper ? 3 : 1]),
    .numerator_second (slot_numerator_q[core_upper ? 3 : 1]),
    .product_valid    (job_valid_q),
    .product_a        (factor_q[job_column_q]),
    .product_b        (port_factor_q),
    .product_mantissa (job_mantissa),
    .product_amount   (job_amount),
    .done             (core_done),
    .factor_first     (core_factor_first),
    .amount_first     (core_amount_first),
    .factor_second    (core_factor_second),
    .amount_second    (core_amount_second)
  );

  // Shift that brings w * factor to the output ulp: -phi = 24 + h - amount
  function automatic logic [5:0] clamp_shift(input logic signed [9:0] value);
    if (value < 0) begin
      return 6'd0;
    end
    if (value > 63) begin
      return 6'd63;
    end
    return value[5:0];
  endfunction

  // Column factors from the core; with a port limit each is replaced by its
  // job factor once the scaled pass no longer needs it.
  for (genvar l = 0; l < 8; l++) begin : g_factor
    logic from_core;
    assign from_core = busy_q & core_done & (cycle_q < 9'(LIMIT_DONE)) & (core_round == 2'(l / 2));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (((from_core | (job_capture & (job_capture_column == 3'(l)))) & run) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (factor_clk[l])
    );

    always_ff @(posedge factor_clk[l]) begin
      if (from_core) begin
        factor_q[l] <= zero_q[l] ? 24'd0 : ((l % 2 == 0) ? core_factor_first : core_factor_second);
        shift_q[l] <= clamp_shift(10'sd24 + 10'(half_q[l])
                                  - $signed({5'd0, (l % 2 == 0) ? core_amount_first : core_amount_second}));
      end else begin
        factor_q[l] <= job_mantissa;
        shift_q[l] <= job_shift;
      end
    end
  end

  // Port factor: 1 unless the worst port is over its limit
  always_ff @(posedge eng_clk) begin
    if (busy_q && cycle_q == 9'(LIMIT_DECIDE)) begin
      limit_needed_q <= ~worst_none_q & (worst_power_q > (35'(worst_limit_q) << 14));
    end
  end

  clock_gate u_port_factor_gate (
    .clk         (clk),
    .enable      ((busy_q & (cycle_q == 9'(LIMIT_DONE)) & run) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_factor_clk)
  );

  always_ff @(posedge port_factor_clk) begin
    port_factor_q <= (worst_limit_q == 16'd0) ? 24'd0 : core_factor_first;
    port_amount_q <= core_amount_first;
  end

  // Job factors h_l = f_l * s rounded to 24 bits, with shift -phi_l - sigma
  // - amount. Products leave the core three cycles after their column is
  // offered.
  always_ff @(posedge eng_clk) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= busy_q & (cycle_q >= 9'(JOB_FACTOR_FIRST - 1)) & (cycle_q < 9'(JOB_FACTOR_FIRST + 7));
    end
    job_column_q <= 3'(cycle_q - 9'(JOB_FACTOR_FIRST - 1));
  end

  assign job_capture = busy_q & limit_needed_q & (cycle_q >= 9'(JOB_FACTOR_FIRST + 3))
                     & (cycle_q < 9'(JOB_FACTOR_FIRST + 11));
  assign job_capture_column = 3'(cycle_q - 9'(JOB_FACTOR_FIRST + 3));
  assign job_shift = clamp_shift(10'(shift_q[job_capture_column]) + 10'sd24 + 10'(port_half_q)
                                 - $signed({5'd0, port_amount_q}) - $signed({5'd0, job_amount}));

  // ---------------------------------------------------------------------
  // Output: every output token is one beat
  assign fire = run & (token_c_q.pass == PASS_OUTPUT);
  assign out_beat = {token_c_q.port, token_c_q.sub[0]};

  clock_gate u_wgt_gate (
    .clk         (clk),
    .enable      (fire | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (wgt_clk)
  );

  always_ff @(posedge wgt_clk) begin
    wgt_data_q <= {lane_weight[3], lane_weight[2], lane_weight[1], lane_weight[0]};
    wgt_header_q <= {out_subband_q, out_beat, out_beat == 6'd63};
    wgt_job_q <= out_job_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_valid_q <= 1'b0;
      ret_free_q <= 1'b0;
    end else begin
      wgt_valid_q <= fire;
      ret_free_q <= run & busy_q & (cycle_q == 9'(BUFFER_FREE));
    end
  end

  assign done_clear = fire & (out_beat == 6'd63);
  assign done_id = out_job_q;

  assign wgt_valid = wgt_valid_q;
  assign wgt_data = wgt_data_q;
  assign wgt_header = wgt_header_q;
  assign wgt_job = wgt_job_q;
  assign ret_free = ret_free_q;

endmodule
