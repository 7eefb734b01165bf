// Simulation model of the fakeram_256x128 macro, with the pins of its LEF.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer word;

  // An unknown enable or address may have hit any word, so the whole array
  // is lost. A write cycle gives no defined read data.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
