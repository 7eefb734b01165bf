// Registered reset tree: one shared stage, then one flop per destination, so
// that every partition leaves reset on the same edge.
module reset_pipeline #(
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               rst_sync_n,
  output logic [OUTPUTS-1:0] rst_n
);

  logic shared_n;

  always_ff @(posedge clk) begin
    shared_n <= rst_sync_n;
    rst_n <= {OUTPUTS{shared_n}};
  end

endmodule
