// Stacker: takes the head job, checks that its n vectors are complete, asks
// for a slice and sends the 82-beat feed. Matrix beats that carry a vector
// word are read from the subband's macro whenever the store's port is free,
// and every beat passes the same three-stage pipeline, so beats leave in
// order with gaps where a vector write held the port.
module stacker
  import bfw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    head_ready,
  input  logic [JOB_W-1:0]        head_id,
  input  logic [SUBBAND_W-1:0]    head_subband,
  input  logic [N_W-1:0]          head_n,
  input  logic [4*MAX_LAYERS-1:0] head_layers,
  output logic                    head_take,

  output logic [SUBBAND_W-1:0]    complete_subband,
  input  logic [UE_LAYERS-1:0]    complete_row,
  output logic [LAYER_W-1:0]      lambda_layer,
  input  logic [CFG_VALUE_W-1:0]  lambda_value,

  output logic                    stacked_set,
  output logic [JOB_W-1:0]        stacked_id,
  output logic                    drop_clear,
  output logic [JOB_W-1:0]        drop_id,

  output logic                    job_drop,
  output logic [JOB_W-1:0]        job_drop_id,
  output logic                    feed_req,
  input  logic                    feed_grant,
  input  logic [SLICE_W-1:0]      feed_grant_slice,
  output logic [SLICES-1:0]       feed_valid,
  output logic [BEAT_W-1:0]       feed_data,

  input  logic                    port_free,
  output logic                    read_req,
  output logic [3:0]              read_macro,
  output logic [7:0]              read_addr,
  input  logic [BEAT_W-1:0]       read_data [SUBBANDS/2]
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    REQUEST,
    GRANT,
    FEED,
    RELEASE
  } state_t;

  typedef enum logic [2:0] {
    BEAT_HEADER,
    BEAT_LAMBDA,
    BEAT_REG,
    BEAT_VECTOR,
    BEAT_ZERO
  } beat_t;

  typedef struct packed {
    logic             valid;
    beat_t            kind;
    logic [2:0]       column;
    logic             half;
    logic [1:0]       group;
    logic [1:0]       member;
    logic [SLICE_W-1:0] slice;
  } token_t;

  state_t                  state_q;
  logic [JOB_W-1:0]        id_q;
  logic [SUBBAND_W-1:0]    subband_q;
  logic [N_W-1:0]          n_q;
  logic [4*MAX_LAYERS-1:0] layers_q;
  logic [1:0]              group_q;
  logic [1:0]              member_q;
  logic [2:0]              slot_q;
  logic                    incomplete_q;
  logic [BEAT_W-1:0]       lambda_q;
  logic [SLICE_W-1:0]      slice_q;

  logic                    grant_q;
  logic [SLICE_W-1:0]      grant_slice_q;
  logic                    job_drop_q;
  logic [JOB_W-1:0]        job_drop_id_q;
  logic                    feed_req_q;
  logic [SLICES-1:0]       feed_valid_q;
  logic [BEAT_W-1:0]       feed_data_q;

  logic [6:0]              beat_q;
  logic [2:0]              column_q;
  logic [3:0]              row_q;

  token_t                  issue_token;
  token_t                  token_a_q;
  token_t                  token_b_q;
  token_t                  token_c_q;
  logic [BEAT_W-1:0]       group_data_q [3];

  logic [LAYER_W-1:0]      slot_layer;
  logic                    slot_used;
  logic                    n_legal;
  logic [3:0]              head_macro;
  logic                    issue;
  logic                    last_beat;
  logic                    last_vector;
  logic [LAYER_W-1:0]      column_layer;
  logic [BEAT_W-1:0]       group_selected;
  logic [BEAT_W-1:0]       beat_data;
  logic                    lambda_clk;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= feed_grant;
    end
  end

  always_ff @(posedge clk) begin
    grant_slice_q <= feed_grant_slice;
  end

  // Job taken from the head
  assign head_take = (state_q == IDLE) & head_ready;
  assign head_macro = 4'(head_subband >> 1);

  always_ff @(posedge clk) begin
    if (head_take) begin
      id_q <= head_id;
      subband_q <= head_subband;
      n_q <= head_n;
      layers_q <= head_layers;
      group_q <= (head_macro < 4'd3) ? 2'd0 : (head_macro < 4'd6) ? 2'd1 : 2'd2;
      member_q <= (head_macro == 4'd0 || head_macro == 4'd3 || head_macro == 4'd6) ? 2'd0
                : (head_macro == 4'd1 || head_macro == 4'd4 || head_macro == 4'd7) ? 2'd1 : 2'd2;
    end
  end

  // Completeness and lambda, one slot per cycle
  assign slot_layer = layers_q[4*slot_q +: 4];
  assign slot_used = 4'({1'b0, slot_q}) < n_q;
  assign n_legal = (n_q != 4'd0) & (n_q <= 4'(MAX_LAYERS));
  assign complete_subband = subband_q;
  assign lambda_layer = slot_layer;

  clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      ((state_q == CHECK) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    lambda_q <= {slot_used ? lambda_value : 16'd0, lambda_q[BEAT_W-1:16]};
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      slot_q <= 3'd0;
      incomplete_q <= 1'b0;
    end else if (state_q == CHECK) begin
      slot_q <= slot_q + 3'd1;
      incomplete_q <= incomplete_q | (slot_used & ~complete_row[slot_layer]);
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      unique case (state_q)
        IDLE: begin
          if (head_ready) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          if (slot_q == 3'd7) begin
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (incomplete_q || !n_legal) begin
            state_q <= RELEASE;
          end else begin
            state_q <= GRANT;
          end
        end
        GRANT: begin
          if (grant_q) begin
            state_q <= FEED;
          end
        end
        FEED: begin
          if (issue && last_beat) begin
            state_q <= RELEASE;
          end
        end
        RELEASE: begin
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == GRANT && grant_q) begin
      slice_q <= grant_slice_q;
    end
  end

  // Drop and request pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_drop_q <= 1'b0;
      feed_req_q <= 1'b0;
    end else begin
      job_drop_q <= (state_q == REQUEST) & (incomplete_q | ~n_legal);
      feed_req_q <= (state_q == REQUEST) & ~incomplete_q & n_legal;
    end
  end

  always_ff @(posedge clk) begin
    job_drop_id_q <= id_q;
  end

  // Beat position: header, lambda, then ten beats per column
  always_ff @(posedge clk) begin
    if (state_q != FEED) begin
      beat_q <= 7'd0;
      column_q <= 3'd0;
      row_q <= 4'd0;
    end else if (issue) begin
      beat_q <= beat_q + 7'd1;
      if (beat_q >= 7'd2) begin
        row_q <= (row_q == 4'd9) ? 4'd0 : row_q + 4'd1;
        if (row_q == 4'd9) begin
          column_q <= column_q + 3'd1;
        end
      end
    end
  end

  always_comb begin
    issue_token = '0;
    issue_token.valid = 1'b1;
    issue_token.column = column_q;
    issue_token.half = row_q[0];
    issue_token.group = group_q;
    issue_token.member = member_q;
    issue_token.slice = slice_q;
    if (beat_q == 7'd0) begin
      issue_token.kind = BEAT_HEADER;
    end else if (beat_q == 7'd1) begin
      issue_token.kind = BEAT_LAMBDA;
    end else if (4'({1'b0, column_q}) >= n_q) begin
      issue_token.kind = BEAT_ZERO;
    end else if (row_q < 4'd2) begin
      issue_token.kind = BEAT_REG;
    end else begin
      issue_token.kind = BEAT_VECTOR;
    end
  end

  assign issue = (state_q == FEED) & ((issue_token.kind != BEAT_VECTOR) | port_free);
  assign last_beat = beat_q == 7'(FEED_BEATS - 1);
  assign last_vector = (issue_token.kind == BEAT_VECTOR) & (row_q == 4'd9)
                     & (4'({1'b0, column_q}) == n_q - 4'd1);

  // Vector word read
  assign column_layer = layers_q[4*column_q +: 4];
  assign read_req = issue & (issue_token.kind == BEAT_VECTOR);
  assign read_macro = 4'(subband_q >> 1);
  assign read_addr = {subband_q[0], column_layer, 3'(row_q - 4'd2)};

  // The job is stacked once its last vector word is read, which releases
  // CSI for its subband.
  assign stacked_set = issue & last_vector;
  assign stacked_id = id_q;
  assign drop_clear = job_drop_q;
  assign drop_id = job_drop_id_q;

  // Pipeline: macro port, group mux, final mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_a_q <= '0;
      token_b_q <= '0;
      token_c_q <= '0;
    end else begin
      token_a_q <= issue ? issue_token : '0;
      token_b_q <= token_a_q;
      token_c_q <= token_b_q;
    end
  end

  // Each group register takes one macro of three. The macros' outputs
  // arrive about 250 ps into the cycle, so only one mux level sits before
  // this register.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      group_data_q[g] <= (token_b_q.member == 2'd0) ? read_data[3*g]
                       : (token_b_q.member == 2'd1) ? read_data[3*g+1]
                       : read_data[3*g+2];
    end
  end

  assign group_selected = (token_c_q.group == 2'd0) ? group_data_q[0]
                        : (token_c_q.group == 2'd1) ? group_data_q[1]
                        : group_data_q[2];

  always_comb begin
    beat_data = '0;
    unique case (token_c_q.kind)
      BEAT_HEADER: begin
        beat_data[4:0] = id_q;
        beat_data[12:8] = subband_q;
        beat_data[19:16] = n_q;
      end
      BEAT_LAMBDA: begin
        beat_data = lambda_q;
      end
      BEAT_REG: begin
        if (token_c_q.column[2] == token_c_q.half) begin
          beat_data[32*token_c_q.column[1:0] + 30] = 1'b1;
        end
      end
      BEAT_VECTOR: begin
        beat_data = group_selected;
      end
      default: begin
        beat_data = '0;
      end
    endcase
  end

  // Feed port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid_q <= '0;
    end else begin
      feed_valid_q <= token_c_q.valid ? (4'd1 << token_c_q.slice) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    feed_data_q <= beat_data;
  end

  assign job_drop = job_drop_q;
  assign job_drop_id = job_drop_id_q;
  assign feed_req = feed_req_q;
  assign feed_valid = feed_valid_q;
  assign feed_data = feed_data_q;

endmodule
