// Reset synchronizer: asserts at once, releases on the second clock edge.
// In test mode the pin drives the reset directly.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic synced_n;

  sync_cell #(.WIDTH(1), .STAGES(2)) u_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (synced_n)
  );

  assign rst_sync_n = test_mode ? rst_n : synced_n;

endmodule
