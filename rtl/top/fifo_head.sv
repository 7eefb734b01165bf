// Output register of an asynchronous FIFO. It holds the head entry, so that
// only the FIFO's read mux lies on the path from the fronthaul-clocked storage,
// and the consumer sees a core flop. A clear drops the held entry along with
// the FIFO's.
module fifo_head #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic             hold,

  input  logic             fifo_valid,
  input  logic [WIDTH-1:0] fifo_data,
  output logic             fifo_pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  logic held;

  assign fifo_pop = fifo_valid & ~hold & ~clear & (~held | head_pop);
  assign head_valid = held & ~hold;

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      held <= 1'b0;
    end else if (fifo_pop) begin
      held <= 1'b1;
    end else if (head_pop) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      head_data <= fifo_data;
    end
  end

  // Checks, once this block's reset has held for four cycles. The reset pipeline carries arbitrary values
  // for its first three cycles after power-up, and the state is arbitrary until the reset arrives.
  // pragma translate_off
  int reset_run = 0;
  always @(posedge clk) if (reset_run < 4) reset_run <= (reset === 1'b1) ? reset_run + 1 : 0;

  pop_when_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_run < 4)
    head_pop |-> head_valid);
  // pragma translate_on

endmodule
