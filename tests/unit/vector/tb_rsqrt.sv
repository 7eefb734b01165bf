// Ratio core against the model's reciprocal square root vectors: with a
// numerator of 1 the rounded factor is Y itself.
module tb_rsqrt;

  localparam int MAX_VECTORS = 4096;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        rst_n;
  logic        start;
  logic [23:0] x_first;
  logic [23:0] x_second;
  logic        done;
  logic [23:0] factor_first;
  logic [4:0]  amount_first;
  logic [23:0] factor_second;
  logic [4:0]  amount_second;
  logic [23:0] product_mantissa;
  logic [4:0]  product_amount;

  logic [51:0] vectors [MAX_VECTORS];
  logic [31:0] manifest [1];
  int passed = 0;
  int failed = 0;

  norm_rsqrt u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .x_first          (x_first),
    .numerator_first  (16'd1),
    .x_second         (x_second),
    .numerator_second (16'd1),
    .product_valid    (1'b0),
    .product_a        (24'd0),
    .product_b        (24'd0),
    .product_mantissa (product_mantissa),
    .product_amount   (product_amount),
    .done             (done),
    .factor_first     (factor_first),
    .amount_first     (amount_first),
    .factor_second    (factor_second),
    .amount_second    (amount_second)
  );

  // Y of 2^24 rounds to 2^23 with one more shift
  function automatic bit expected_factor(input logic [23:0] y_expected_low, input logic y_top,
                                 input logic [23:0] factor, input logic [4:0] amount);
    if (y_top) begin
      return factor == 24'h800000 && amount == 5'd1;
    end
    return factor == y_expected_low && amount == 5'd0;
  endfunction

  initial begin
    string dir;
    int count;
    if (!$value$plusargs("cases=%s", dir)) begin
      $fatal(1, "no +cases=DIR");
    end
    $readmemh({dir, "/rsqrt/manifest.hex"}, manifest);
    $readmemh({dir, "/rsqrt/rsqrt.hex"}, vectors);
    count = int'(manifest[0]);
    rst_n = 1'b0;
    start = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int v = 0; v < count; v += 2) begin
      int w;
      w = (v + 1 < count) ? v + 1 : v;
      x_first <= vectors[v][51:28];
      x_second <= vectors[w][51:28];
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      while (!done) @(posedge clk);
      if (expected_factor(vectors[v][23:0], vectors[v][24], factor_first, amount_first)) passed++;
      else begin
        failed++;
        $display("FAIL x %h y %h got %h amount %0d", vectors[v][51:28], vectors[v][24:0], factor_first, amount_first);
      end
      if (expected_factor(vectors[w][23:0], vectors[w][24], factor_second, amount_second)) passed++;
      else begin
        failed++;
        $display("FAIL x %h y %h got %h amount %0d", vectors[w][51:28], vectors[w][24:0], factor_second, amount_second);
      end
    end
    $display("rsqrt: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
