// Register loaded through a clock gate; the gate is open during reset
module qr_gated_register #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
