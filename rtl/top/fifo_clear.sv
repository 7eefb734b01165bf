// Clear handshake for both input FIFOs. Each reset drives its own four-phase
// handshake: the domain in reset raises a request, the other domain clears its
// pointers and acknowledges, and only then does the requesting domain clear its
// own. A side clears while the other side ignores its pointer, and the read
// side stays empty until it has seen the cleared write pointer, so no entry is
// read twice. Both clocks must run during a reset.
//
// Reset length. The request is held while the synchronized reset is asserted,
// and the reset must last until the request has been acknowledged and both
// pointers are clear. For fh_rst_n that is one fh_clk period to raise the
// request, up to four core_clk periods to synchronize it and acknowledge, and
// up to four fh_clk periods to see the acknowledgement and clear the write
// side: 5 * 2.034 + 4 * 1.176 = 14.9 ns (8 fh_clk or 13 core_clk cycles). For
// core_rst_n it is 5 * 1.176 + 4 * 2.034 = 14.0 ns (12 core_clk or 7 fh_clk
// cycles). The release half of the handshake runs after the synchronized
// reset ends, and the FIFO ports stay blocked until it has finished.
module fifo_clear (
  input  logic fh_clk,
  input  logic fh_reset,
  input  logic read_pointers_zero,
  output logic write_clear,
  output logic write_hold,

  input  logic core_clk,
  input  logic core_reset,
  input  logic write_pointers_zero,
  output logic read_clear,
  output logic read_hold,
  output logic flush
);

  logic fh_request;
  logic fh_release;
  logic fh_ack;
  logic core_request;
  logic core_release;
  logic core_ack;
  logic fh_request_synced;
  logic fh_ack_synced;
  logic core_request_synced;
  logic core_ack_synced;

  // Crossings
  sync_cell #(.WIDTH(2), .STAGES(2)) u_to_core (
    .clk     (core_clk),
    .clear_n (1'b1),
    .d       ({fh_request, fh_ack}),
    .q       ({fh_request_synced, fh_ack_synced})
  );

  sync_cell #(.WIDTH(2), .STAGES(2)) u_to_fh (
    .clk     (fh_clk),
    .clear_n (1'b1),
    .d       ({core_request, core_ack}),
    .q       ({core_request_synced, core_ack_synced})
  );

  // The holds start from the request flops, one edge after the synchronized
  // reset, which keeps the reset pins off the pointer paths. The ready flops
  // are cleared by the pins themselves in the meantime.

  // Fronthaul reset handshake, requesting side
  always_ff @(posedge fh_clk) begin
    if (fh_reset) begin
      fh_request <= 1'b1;
      fh_release <= 1'b0;
    end else if (fh_request & core_ack_synced) begin
      fh_request <= 1'b0;
      fh_release <= 1'b1;
    end else if (fh_release & ~core_ack_synced) begin
      fh_release <= 1'b0;
    end
  end

  // Core reset handshake, acknowledging side
  always_ff @(posedge fh_clk) begin
    fh_ack <= core_request_synced | (fh_ack & ~read_pointers_zero);
  end

  assign write_clear = (fh_request & core_ack_synced) | fh_release | core_request_synced | fh_ack;
  assign write_hold = fh_request | fh_release | core_request_synced | fh_ack;

  // Core reset handshake, requesting side
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_request <= 1'b1;
      core_release <= 1'b0;
    end else if (core_request & fh_ack_synced) begin
      core_request <= 1'b0;
      core_release <= 1'b1;
    end else if (core_release & ~fh_ack_synced) begin
      core_release <= 1'b0;
    end
  end

  // Fronthaul reset handshake, acknowledging side
  always_ff @(posedge core_clk) begin
    core_ack <= fh_request_synced | (core_ack & ~write_pointers_zero);
  end

  assign read_clear = (core_request & fh_ack_synced) | core_release | fh_request_synced | core_ack;
  assign read_hold = core_request | core_release | fh_request_synced | core_ack;
  assign flush = fh_request_synced & ~core_ack;

endmodule
