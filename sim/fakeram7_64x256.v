// Simulation model of the fakeram7_64x256 macro, with the pins of its LEF.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];
  integer word;

  // An unknown enable or address may have hit any word, so the whole array
  // is lost. A write cycle gives no defined read data.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (word = 0; word < 64; word = word + 1)
        mem[word] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
