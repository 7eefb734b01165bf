// Simulation model of the fakeregfile_128x64 two-port register file
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  integer i;

  // write under mask
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (i = 0; i < 128; i = i + 1)
        mem[i] <= 64'bx;
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read, held while ren_in is low
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx))
      rdata_out <= 64'bx;
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
