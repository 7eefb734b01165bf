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

endmodule
