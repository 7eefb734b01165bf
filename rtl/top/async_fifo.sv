// Asynchronous FIFO with Gray-coded pointers and a clear input on each side.
// Each entry sits behind its own clock gate, so the storage needs no enable mux.
// A side zeroes its pointer only while the other side ignores it, which the
// clear handshake in fifo_clear guarantees, so the multi-bit jump is harmless.
module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_W = 3
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_space,
  output logic             read_pointer_zero,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             write_pointer_zero,

  input  logic             scan_en
);

  localparam int DEPTH = 1 << ADDR_W;
  localparam int PTR_W = ADDR_W + 1;

  logic [PTR_W-1:0] write_binary;
  logic [PTR_W-1:0] write_binary_next;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_gray_synced;
  logic [PTR_W-1:0] read_binary;
  logic [PTR_W-1:0] read_binary_next;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_gray_synced;
  logic [PTR_W-1:0] read_synced_binary;
  logic [PTR_W-1:0] write_level_next;
  logic [WIDTH-1:0] storage [DEPTH];

  // Write pointer
  assign write_binary_next = write_binary + {{(PTR_W-1){1'b0}}, write_enable};

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [WIDTH-1:0] value;

    // The gate opens during the clear, not for the whole reset: the storage
    // has no reset, and loading it before the read side has stopped would
    // corrupt entries that may still be read.
    assign entry_enable = (write_enable & (write_binary[ADDR_W-1:0] == entry)) | write_clear;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign storage[entry] = value;
  end

  // Read pointer into the write domain
  sync_cell #(.WIDTH(PTR_W), .STAGES(2)) u_read_sync (
    .clk     (write_clk),
    .clear_n (1'b1),
    .d       (read_gray),
    .q       (read_gray_synced)
  );

  always_comb begin
    read_synced_binary[PTR_W-1] = read_gray_synced[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      read_synced_binary[i] = read_synced_binary[i+1] ^ read_gray_synced[i];
    end
  end

  // Free space after this cycle's write, ignoring reads not yet seen
  assign write_level_next = write_binary_next - read_synced_binary;
  assign write_space = write_level_next < PTR_W'(DEPTH);
  assign read_pointer_zero = read_gray_synced == '0;

  // Write pointer into the read domain
  sync_cell #(.WIDTH(PTR_W), .STAGES(2)) u_write_sync (
    .clk     (read_clk),
    .clear_n (1'b1),
    .d       (write_gray),
    .q       (write_gray_synced)
  );

  assign write_pointer_zero = write_gray_synced == '0;

  // Read pointer
  assign read_valid = read_gray != write_gray_synced;
  assign read_data = storage[read_binary[ADDR_W-1:0]];
  assign read_binary_next = read_binary + {{(PTR_W-1){1'b0}}, read_pop};

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
