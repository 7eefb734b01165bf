// Wrapper and model cases for both single-port SRAMs
module tb_sram #(
  parameter bit FOUR_STATE = 1'b1
);

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic         narrow_ce;
  logic         narrow_we;
  logic [7:0]   narrow_addr;
  logic [127:0] narrow_wdata;
  logic [127:0] narrow_rdata;

  logic         wide_ce;
  logic         wide_we;
  logic [5:0]   wide_addr;
  logic [255:0] wide_wdata;
  logic [255:0] wide_rdata;

  int passed = 0;
  int failed = 0;

  sram_sp_256x128 u_narrow (
    .clk   (clk),
    .ce    (narrow_ce),
    .we    (narrow_we),
    .addr  (narrow_addr),
    .wdata (narrow_wdata),
    .rdata (narrow_rdata)
  );

  sram_sp_64x256 u_wide (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Narrow macro access
  task automatic narrow_cycle(input logic ce, input logic we, input logic [7:0] addr, input logic [127:0] data);
    narrow_ce = ce;
    narrow_we = we;
    narrow_addr = addr;
    narrow_wdata = data;
    @(posedge clk);
    #1;
    narrow_ce = 1'b0;
    narrow_we = 1'b0;
  endtask

  // Wide macro access
  task automatic wide_cycle(input logic ce, input logic we, input logic [5:0] addr, input logic [255:0] data);
    wide_ce = ce;
    wide_we = we;
    wide_addr = addr;
    wide_wdata = data;
    @(posedge clk);
    #1;
    wide_ce = 1'b0;
    wide_we = 1'b0;
  endtask

  initial begin
    logic [127:0] narrow_held;
    logic [255:0] wide_held;

    narrow_ce = 1'b0;
    narrow_we = 1'b0;
    narrow_addr = '0;
    narrow_wdata = '0;
    wide_ce = 1'b0;
    wide_we = 1'b0;
    wide_addr = '0;
    wide_wdata = '0;
    @(posedge clk);
    #1;

    // Write, then read back
    narrow_cycle(1'b1, 1'b1, 8'h11, {32{4'h1}});
    narrow_cycle(1'b1, 1'b1, 8'h12, {32{4'h5}});
    narrow_cycle(1'b1, 1'b0, 8'h11, '0);
    check("256x128 read after write", narrow_rdata === {32{4'h1}});
    narrow_cycle(1'b1, 1'b0, 8'h12, '0);
    check("256x128 second word", narrow_rdata === {32{4'h5}});

    // Overwrite replaces the word: 0x1111 then 0x2222 must read 0x2222
    narrow_cycle(1'b1, 1'b1, 8'h11, {32{4'h2}});
    narrow_cycle(1'b1, 1'b0, 8'h11, '0);
    check("256x128 overwrite replaces", narrow_rdata === {32{4'h2}});

    // Chip enable low: no write, read data held
    narrow_held = narrow_rdata;
    narrow_cycle(1'b0, 1'b1, 8'h11, {32{4'hf}});
    check("256x128 ce low holds rd_out", narrow_rdata === narrow_held);
    narrow_cycle(1'b0, 1'b0, 8'h12, '0);
    check("256x128 ce low read holds rd_out", narrow_rdata === narrow_held);
    narrow_cycle(1'b1, 1'b0, 8'h11, '0);
    check("256x128 ce low writes nothing", narrow_rdata === {32{4'h2}});

    // Read data holds until the next read
    repeat (3) @(posedge clk);
    check("256x128 rd_out holds while idle", narrow_rdata === {32{4'h2}});

    wide_cycle(1'b1, 1'b1, 6'h21, {64{4'h1}});
    wide_cycle(1'b1, 1'b1, 6'h3f, {64{4'h9}});
    wide_cycle(1'b1, 1'b0, 6'h21, '0);
    check("64x256 read after write", wide_rdata === {64{4'h1}});
    wide_cycle(1'b1, 1'b0, 6'h3f, '0);
    check("64x256 second word", wide_rdata === {64{4'h9}});

    wide_cycle(1'b1, 1'b1, 6'h21, {64{4'h2}});
    wide_cycle(1'b1, 1'b0, 6'h21, '0);
    check("64x256 overwrite replaces", wide_rdata === {64{4'h2}});

    wide_held = wide_rdata;
    wide_cycle(1'b0, 1'b1, 6'h21, {64{4'hf}});
    check("64x256 ce low holds rd_out", wide_rdata === wide_held);
    wide_cycle(1'b0, 1'b0, 6'h3f, '0);
    check("64x256 ce low read holds rd_out", wide_rdata === wide_held);
    wide_cycle(1'b1, 1'b0, 6'h21, '0);
    check("64x256 ce low writes nothing", wide_rdata === {64{4'h2}});

    repeat (3) @(posedge clk);
    check("64x256 rd_out holds while idle", wide_rdata === {64{4'h2}});

    // An unknown address corrupts the array, seen only in four states
    if (FOUR_STATE) begin
      narrow_cycle(1'b1, 1'b0, 8'hxx, '0);
      narrow_cycle(1'b1, 1'b0, 8'h12, '0);
      check("256x128 unknown address corrupts", ^narrow_rdata === 1'bx);
      wide_cycle(1'bx, 1'b0, 6'h00, '0);
      wide_cycle(1'b1, 1'b0, 6'h3f, '0);
      check("64x256 unknown enable corrupts", ^wide_rdata === 1'bx);
    end

    $display("sram: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sram cases failed");
    $finish;
  end

endmodule
