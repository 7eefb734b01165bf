// Regularization and power tables with their staging copy.
// Payload words land in the staging copy and mark their entry, and a commit
// copies every marked entry to the active table in one cycle.
module table_regs
  import bfw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   cfg_valid,
  input  logic [CFG_INDEX_W-1:0] cfg_index,
  input  logic [CFG_VALUE_W-1:0] cfg_value,
  input  logic                   cfg_commit,
  input  logic                   cfg_discard,

  input  logic [LAYER_W-1:0]     lambda_layer,
  output logic [CFG_VALUE_W-1:0] lambda_value,
  input  logic [LAYER_W-1:0]     power_layer,
  output logic [CFG_VALUE_W-1:0] power_value,
  input  logic [4:0]             pa_port,
  output logic [CFG_VALUE_W-1:0] pa_value
);

  localparam int ENTRIES = 64;
  localparam logic [CFG_VALUE_W-1:0] RESET_LAMBDA = 16'h0000;
  localparam logic [CFG_VALUE_W-1:0] RESET_POWER = 16'h2000;
  localparam logic [CFG_VALUE_W-1:0] RESET_PA = 16'hFFFF;

  logic                   in_valid_q;
  logic [CFG_INDEX_W-1:0] in_index_q;
  logic [CFG_VALUE_W-1:0] in_value_q;
  logic                   in_commit_q;
  logic                   in_discard_q;

  logic [ENTRIES-1:0][CFG_VALUE_W-1:0] staged_q;
  logic                   marked_q [ENTRIES];
  logic [ENTRIES-1:0][CFG_VALUE_W-1:0] active_q;
  logic [ENTRIES-1:0]     staged_clk;
  logic [ENTRIES-1:0]     active_clk;
  logic [CFG_VALUE_W-1:0] lambda_in;
  logic [CFG_VALUE_W-1:0] power_in;
  logic [CFG_VALUE_W-1:0] pa_in;

  // Port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_commit_q <= 1'b0;
      in_discard_q <= 1'b0;
    end else begin
      in_valid_q <= cfg_valid;
      in_commit_q <= cfg_commit;
      in_discard_q <= cfg_discard;
    end
  end

  always_ff @(posedge clk) begin
    in_index_q <= cfg_index;
    in_value_q <= cfg_value;
  end

  // Reset values enter through the staging copy. Every gate is open during
  // reset, so the first reset cycle loads the staging copy and the second
  // copies it to the active table.
  assign lambda_in = rst_n ? in_value_q : RESET_LAMBDA;
  assign power_in = rst_n ? in_value_q : RESET_POWER;
  assign pa_in = rst_n ? in_value_q : RESET_PA;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    clock_gate u_staged_gate (
      .clk         (clk),
      .enable      ((in_valid_q & (in_index_q == 6'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (staged_clk[i])
    );

    clock_gate u_active_gate (
      .clk         (clk),
      .enable      ((in_commit_q & marked_q[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (active_clk[i])
    );

    always_ff @(posedge staged_clk[i]) begin
      if (i < CFG_POWER_BASE) begin
        staged_q[i] <= lambda_in;
      end else if (i < CFG_PA_BASE) begin
        staged_q[i] <= power_in;
      end else begin
        staged_q[i] <= pa_in;
      end
    end

    always_ff @(posedge active_clk[i]) begin
      active_q[i] <= staged_q[i];
    end

    // A write in the commit cycle stays marked for the next commit. A
    // discard clears the marks of a dropped packet, so its values are never
    // committed.
    always_ff @(posedge clk) begin
      if (!rst_n || in_discard_q) begin
        marked_q[i] <= 1'b0;
      end else if (in_valid_q && in_index_q == 6'(i)) begin
        marked_q[i] <= 1'b1;
      end else if (in_commit_q) begin
        marked_q[i] <= 1'b0;
      end
    end
  end

  // Table reads
  assign lambda_value = active_q[CFG_LAMBDA_BASE + int'(lambda_layer)];
  assign power_value = active_q[CFG_POWER_BASE + int'(power_layer)];
  assign pa_value = active_q[CFG_PA_BASE + int'(pa_port)];

endmodule
