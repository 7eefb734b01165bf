// Skid buffer and output register of the weight port. Beats from the vector
// partition always enter the six-entry store, and the output register loads
// from its head. The ready toward the partition is registered, and falls once
// fewer than three entries would remain free, because three more beats can be
// on their way (the ready flop here, the partition's input and output flops).
module weight_buffer
  import bfw_pkg::*;
(
  input  logic                core_clk,
  input  logic                reset,
  input  logic                weight_clear_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [BEAT_W-1:0]   in_data,
  input  logic [HEADER_W-1:0] in_header,
  input  logic [JOB_W-1:0]    in_job,
  output logic                in_ready,

  output logic                wgt_valid,
  output logic [BEAT_W-1:0]   wgt_data,
  output logic [HEADER_W-1:0] wgt_header,
  input  logic                wgt_ready,

  output logic                job_done,
  output logic [JOB_W-1:0]    job_done_id
);

  localparam int DEPTH = 6;
  localparam int IN_FLIGHT = 3;
  localparam int ENTRY_W = JOB_W + HEADER_W + BEAT_W;
  localparam int INDEX_W = 3;

  logic [ENTRY_W-1:0] storage [DEPTH];
  logic [ENTRY_W-1:0] in_entry;
  logic [ENTRY_W-1:0] head_entry;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] count;
  logic [INDEX_W-1:0] count_next;
  logic               out_full;
  logic               out_full_next;
  logic               out_load;
  logic               transfer;
  logic [JOB_W-1:0]   out_job;

  assign in_entry = {in_job, in_header, in_data};

  // Store
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_enable;
    logic entry_clk;
    logic [ENTRY_W-1:0] value;

    assign entry_enable = (in_valid & (write_index == INDEX_W'(entry))) | reset;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_entry;
    end

    assign storage[entry] = value;
  end

  // Head of the store as an AND-OR mux, since six entries leave index codes unused
  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_entry = head_entry | (storage[entry] & {ENTRY_W{read_index == INDEX_W'(entry)}});
    end
  end

  // Pointers and occupancy
  assign transfer = wgt_valid & wgt_ready;
  assign out_load = (count != '0) & (~out_full | transfer);
  assign out_full_next = out_load | (out_full & ~transfer);
  assign count_next = count + INDEX_W'(in_valid) - INDEX_W'(out_load);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      out_full <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (out_load) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count_next;
      out_full <= out_full_next;
      in_ready <= count_next <= INDEX_W'(DEPTH - IN_FLIGHT);
    end
  end

  // Output register. wgt_valid is a copy of out_full that the core reset pin
  // clears at once. A fronthaul reset alone leaves it alone: the weight port
  // and the logic behind it are on core_clk and keep running, so a beat is
  // never withdrawn without a transfer.
  logic output_enable;
  logic output_clk;

  assign output_enable = out_load | reset;

  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_job, wgt_header, wgt_data} <= head_entry;
  end

  always_ff @(posedge core_clk or negedge weight_clear_n) begin
    if (!weight_clear_n) begin
      wgt_valid <= 1'b0;
    end else begin
      wgt_valid <= out_full_next & ~reset;
    end
  end

  // Job release on the last beat
  always_ff @(posedge core_clk) begin
    if (reset) begin
      job_done <= 1'b0;
    end else begin
      job_done <= transfer & wgt_header[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (transfer) begin
      job_done_id <= out_job;
    end
  end

endmodule
