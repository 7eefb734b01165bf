// Return of a finished bank: header and 64 weight beats, contiguous after the grant
// A weight word holds two ports of one layer, and the layers of a port pair alternate
// between the two macros, so four reads give the four beats of a port pair. The
// header and the first two port pairs are read before ret_req rises; the rest
// follow the grant at the beat rate, and two beat sets alternate between pairs.
module qr_return_tx
  import bfw_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ret_grant,
  output logic              ret_req,
  output logic              ret_valid,
  output logic [BEAT_W-1:0] ret_data,
  output logic              feed_free,
  input  logic              result_done,
  input  logic              result_bank,
  output logic              return_bank,
  output logic              return_ren,
  output logic [1:0][6:0]   return_raddr,
  input  logic [1:0][63:0]  return_rdata
);

  localparam logic [6:0] HEADER_ADDR = 7'd81;

  localparam logic [1:0] R_IDLE = 2'd0;
  localparam logic [1:0] R_PREFETCH = 2'd1;
  localparam logic [1:0] R_REQUEST = 2'd2;
  localparam logic [1:0] R_SEND = 2'd3;

  logic [1:0]  state;
  logic [1:0]  pending;
  logic        bank_q;
  logic        grant_q;
  logic [6:0]  count;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_q <= 1'b0;
    else
      grant_q <= ret_grant;
  end

  // read schedule: prefetch slot 0 is the header, slots 1..8 port pairs 0 and 1;
  // after the grant, port pair m step s is read at count 4m + s - 4
  logic       read_now;
  logic       read_header;
  logic [3:0] read_pair;
  logic [1:0] read_step;
  logic [6:0] send_slot;

  assign send_slot = count + 7'd4;

  always_comb begin
    read_now = 1'b0;
    read_header = 1'b0;
    read_pair = '0;
    read_step = '0;
    if (state == R_PREFETCH && count <= 7'd8) begin
      read_now = 1'b1;
      read_header = count == 7'd0;
      read_pair = 4'(3'(count - 7'd1) >> 2);
      read_step = 2'(count - 7'd1);
    end else if (state == R_SEND && count >= 7'd4 && count <= 7'd59) begin
      read_now = 1'b1;
      read_pair = 4'(send_slot >> 2);
      read_step = 2'(count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ren <= 1'b0;
    end else begin
      return_ren <= read_now;
    end
  end

  // layer 2s sits in the macro of the pair's parity, layer 2s+1 in the other one
  always_ff @(posedge clk) begin
    if (read_header) begin
      return_raddr[0] <= HEADER_ADDR;
      return_raddr[1] <= HEADER_ADDR;
    end else begin
      return_raddr[read_pair[0]] <= 7'({read_step, 1'b0}) * 7'd10 + 7'd2 + 7'(read_pair[3:1]);
      return_raddr[~read_pair[0]] <= 7'({read_step, 1'b1}) * 7'd10 + 7'd2 + 7'(read_pair[3:1]);
    end
  end

  // read data two cycles later
  logic [1:0] data_valid;
  logic [1:0] data_header;
  logic [1:0][3:0] data_pair;
  logic [1:0][1:0] data_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 2'b00;
    end else begin
      data_valid <= {data_valid[0], read_now};
    end
  end

  always_ff @(posedge clk) begin
    data_header <= {data_header[0], read_header};
    data_pair <= {data_pair[0], read_pair};
    data_step <= {data_step[0], read_step};
  end

  // beat sets: [set][beat], beat 0 even port layers 0..3, 1 even port 4..7,
  // 2 odd port 0..3, 3 odd port 4..7
  logic [BEAT_W-1:0]           header;
  logic [1:0][3:0][3:0][31:0]  beats;
  logic                        set;
  logic [63:0]                 even_layer_word;
  logic [63:0]                 odd_layer_word;
  logic                        high;

  assign set = data_pair[1][0];
  assign even_layer_word = return_rdata[data_pair[1][0]];
  assign odd_layer_word = return_rdata[~data_pair[1][0]];
  assign high = data_step[1][1];

  logic header_clk;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      ((data_valid[1] && data_header[1]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= {return_rdata[1], return_rdata[0]};
  end

  // one gate for each set, beat half and layer pair
  for (genvar group = 0; group < 8; group++) begin : g_beat_group
    logic group_clk;
    logic group_write;

    assign group_write = data_valid[1] && !data_header[1] && set == group[2] && high == group[1]
                      && data_step[1][0] == group[0];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      beats[group / 4][group % 4 / 2][2 * (group % 2)] <= even_layer_word[31:0];
      beats[group / 4][group % 4 / 2][2 * (group % 2) + 1] <= odd_layer_word[31:0];
      beats[group / 4][2 + group % 4 / 2][2 * (group % 2)] <= even_layer_word[63:32];
      beats[group / 4][2 + group % 4 / 2][2 * (group % 2) + 1] <= odd_layer_word[63:32];
    end
  end

  // sequence
  logic [6:0] beat_index;
  logic [3:0] beat_pair;
  assign beat_index = count - 7'd1;
  assign beat_pair = 4'(beat_index >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= R_IDLE;
      pending <= 2'b00;
      bank_q <= 1'b0;
      count <= '0;
      ret_req <= 1'b0;
      ret_valid <= 1'b0;
      feed_free <= 1'b0;
    end else begin
      feed_free <= 1'b0;
      if (result_done)
        pending[result_bank] <= 1'b1;
      case (state)
        R_IDLE: begin
          count <= '0;
          if (pending[bank_q])
            state <= R_PREFETCH;
        end
        R_PREFETCH: begin
          count <= count + 7'd1;
          if (count == 7'd10) begin
            state <= R_REQUEST;
            ret_req <= 1'b1;
          end
        end
        R_REQUEST: begin
          count <= '0;
          if (grant_q) begin
            ret_req <= 1'b0;
            state <= R_SEND;
          end
        end
        default: begin
          count <= count + 7'd1;
          ret_valid <= count <= 7'd64;
          if (count == 7'd65) begin
            state <= R_IDLE;
            pending[bank_q] <= 1'b0;
            bank_q <= ~bank_q;
            feed_free <= 1'b1;
          end
        end
      endcase
    end
  end

  qr_gated_register #(.W(BEAT_W)) u_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (state == R_SEND),
    .d       ((count == 7'd0) ? header
              : {beats[beat_pair[0]][beat_index[1:0]][3], beats[beat_pair[0]][beat_index[1:0]][2],
                 beats[beat_pair[0]][beat_index[1:0]][1], beats[beat_pair[0]][beat_index[1:0]][0]}),
    .q       (ret_data)
  );

  assign return_bank = bank_q;

endmodule
