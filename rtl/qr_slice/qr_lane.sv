// Complex MAC lane: one 16 x 16 complex multiply a cycle in three stages
// A projection or weight term accumulates u * v (or conj(u) * v) exactly in a
// 38-bit prefix adder that can start from a rounding constant. An update aligns
// the old mantissa and the product t * a_k to four bits below the new ulp, then
// subtracts and rounds half up. A finished weight sum leaves through the shifter
// that aligns the update product, so its shift counts five more.
module qr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_part,
  input  logic [15:0] in_u_re,
  input  logic [15:0] in_u_im,
  input  logic [15:0] in_v_re,
  input  logic [15:0] in_v_im,
  input  logic [15:0] in_old_re,
  input  logic [15:0] in_old_im,
  input  logic [5:0]  in_old_shift,
  input  logic [5:0]  in_product_shift,
  input  logic [20:0] in_start,

  output logic        sum_valid,
  output logic        sum_part,
  output logic [37:0] sum_re,
  output logic [37:0] sum_im,

  output logic        result_valid,
  output logic [15:0] result_re,
  output logic [15:0] result_im
);

  localparam logic [1:0] OP_PROJECT = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_PRODUCT = 2'd2;

  // stage 0: operands
  logic        s0_valid;
  logic [1:0]  s0_op;
  logic        s0_first;
  logic        s0_last;
  logic        s0_part;
  logic [15:0] s0_u_re;
  logic [15:0] s0_u_im;
  logic [15:0] s0_v_re;
  logic [15:0] s0_v_im;
  logic [15:0] s0_old_re;
  logic [15:0] s0_old_im;
  logic [5:0]  s0_old_shift;
  logic [5:0]  s0_product_shift;
  logic [20:0] s0_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s0_valid <= 1'b0;
    else
      s0_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    s0_op <= in_op;
    s0_first <= in_first;
    s0_last <= in_last;
    s0_part <= in_part;
    s0_u_re <= in_u_re;
    s0_u_im <= in_u_im;
    s0_v_re <= in_v_re;
    s0_v_im <= in_v_im;
    s0_old_re <= in_old_re;
    s0_old_im <= in_old_im;
    s0_old_shift <= in_old_shift;
    s0_product_shift <= in_product_shift;
    s0_start <= in_start;
  end

  // stage 1: both components reduced to four carry-save rows each
  // A conjugate product adds the rr and ii terms and subtracts ir from ri. A product
  // is subtracted by inverting its 17 rows and adding 17.
  logic        conjugate;
  logic        re_subtract;
  logic        im_subtract;
  assign conjugate = (s0_op == OP_PROJECT);
  assign re_subtract = ~conjugate;
  assign im_subtract = conjugate;

  logic [16:0][31:0] rr_rows;
  logic [16:0][31:0] ii_rows;
  logic [16:0][31:0] ri_rows;
  logic [16:0][31:0] ir_rows;

  qr_product_rows #(.A_W(16), .B_W(16)) u_rr (.a(s0_u_re), .b(s0_v_re), .rows(rr_rows));
  qr_product_rows #(.A_W(16), .B_W(16)) u_ii (.a(s0_u_im), .b(s0_v_im), .rows(ii_rows));
  qr_product_rows #(.A_W(16), .B_W(16)) u_ri (.a(s0_u_re), .b(s0_v_im), .rows(ri_rows));
  qr_product_rows #(.A_W(16), .B_W(16)) u_ir (.a(s0_u_im), .b(s0_v_re), .rows(ir_rows));

  logic [34:0][31:0] re_rows;
  logic [34:0][31:0] im_rows;
  always_comb begin
    for (int i = 0; i < 17; i++) begin
      re_rows[i] = rr_rows[i];
      re_rows[17 + i] = ii_rows[i] ^ {32{re_subtract}};
      im_rows[i] = ri_rows[i];
      im_rows[17 + i] = ir_rows[i] ^ {32{im_subtract}};
    end
    re_rows[34] = re_subtract ? 32'd17 : 32'd0;
    im_rows[34] = im_subtract ? 32'd17 : 32'd0;
  end

  logic [3:0][31:0] re_reduced;
  logic [3:0][31:0] im_reduced;

  qr_csa_tree #(.ROWS(35), .W(32), .OUT_ROWS(4)) u_re_tree (
    .rows    (re_rows),
    .reduced (re_reduced),
    .sum     (),
    .carry   ()
  );
  qr_csa_tree #(.ROWS(35), .W(32), .OUT_ROWS(4)) u_im_tree (
    .rows    (im_rows),
    .reduced (im_reduced),
    .sum     (),
    .carry   ()
  );

  // old mantissa aligned to four bits below the new ulp
  logic [35:0] old_wide_re;
  logic [35:0] old_wide_im;
  assign old_wide_re = {s0_old_re, 20'd0};
  assign old_wide_im = {s0_old_im, 20'd0};

  logic        s1_valid;
  logic [1:0]  s1_op;
  logic        s1_first;
  logic        s1_last;
  logic        s1_part;
  logic [3:0][31:0] s1_re_rows;
  logic [3:0][31:0] s1_im_rows;
  logic [19:0] s1_old_re;
  logic [19:0] s1_old_im;
  logic [5:0]  s1_product_shift;
  logic [20:0] s1_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge clk) begin
    s1_op <= s0_op;
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_part <= s0_part;
    s1_re_rows <= re_reduced;
    s1_im_rows <= im_reduced;
    s1_old_re <= 20'($signed(old_wide_re) >>> s0_old_shift);
    s1_old_im <= 20'($signed(old_wide_im) >>> s0_old_shift);
    s1_product_shift <= s0_product_shift;
    s1_start <= s0_start;
  end

  // stage 2: last compression and carry add of each component
  logic [31:0] re_sum;
  logic [31:0] re_carry;
  logic [31:0] im_sum;
  logic [31:0] im_carry;
  logic [31:0] re_total;
  logic [31:0] im_total;
  qr_csa_tree #(.ROWS(4), .W(32)) u_re_last (.rows(s1_re_rows), .reduced(), .sum(re_sum), .carry(re_carry));
  qr_csa_tree #(.ROWS(4), .W(32)) u_im_last (.rows(s1_im_rows), .reduced(), .sum(im_sum), .carry(im_carry));
  qr_prefix_adder #(.W(32)) u_re_add (.a(re_sum), .b(re_carry), .carry_in(1'b0), .sum(re_total));
  qr_prefix_adder #(.W(32)) u_im_add (.a(im_sum), .b(im_carry), .carry_in(1'b0), .sum(im_total));

  // A sum of two products reaches +2^31 only when both are (-2^15)^2, and that
  // pattern cannot be -2^31, so 32'h80000000 is read as +2^31.
  logic [32:0] re_product;
  logic [32:0] im_product;
  assign re_product = {re_total[31] && (re_total[30:0] != 31'd0), re_total};
  assign im_product = {im_total[31] && (im_total[30:0] != 31'd0), im_total};

  logic        s2_valid;
  logic [1:0]  s2_op;
  logic        s2_first;
  logic        s2_last;
  logic        s2_part;
  logic [32:0] s2_re;
  logic [32:0] s2_im;
  logic [19:0] s2_old_re;
  logic [19:0] s2_old_im;
  logic [5:0]  s2_product_shift;
  logic [20:0] s2_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_op <= s1_op;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_part <= s1_part;
    s2_re <= re_product;
    s2_im <= im_product;
    s2_old_re <= s1_old_re;
    s2_old_im <= s1_old_im;
    s2_product_shift <= s1_product_shift;
    s2_start <= s1_start;
  end

  // stage 3: accumulate, and align either the update product or a finished weight sum
  logic [37:0] acc_re;
  logic [37:0] acc_im;
  logic [37:0] acc_base_re;
  logic [37:0] acc_base_im;
  logic [37:0] acc_next_re;
  logic [37:0] acc_next_im;

  assign acc_base_re = s2_first ? {17'd0, s2_start} : acc_re;
  assign acc_base_im = s2_first ? {17'd0, s2_start} : acc_im;

  qr_prefix_adder #(.W(38)) u_acc_re (
    .a        (acc_base_re),
    .b        ({{5{s2_re[32]}}, s2_re}),
    .carry_in (1'b0),
    .sum      (acc_next_re)
  );
  qr_prefix_adder #(.W(38)) u_acc_im (
    .a        (acc_base_im),
    .b        ({{5{s2_im[32]}}, s2_im}),
    .carry_in (1'b0),
    .sum      (acc_next_im)
  );

  logic [57:0] align_wide_re;
  logic [57:0] align_wide_im;
  assign align_wide_re = (s2_op == OP_UPDATE) ? {{5{s2_re[32]}}, s2_re, 20'd0} : {acc_next_re, 20'd0};
  assign align_wide_im = (s2_op == OP_UPDATE) ? {{5{s2_im[32]}}, s2_im, 20'd0} : {acc_next_im, 20'd0};

  logic        s3_valid;
  logic [1:0]  s3_op;
  logic        s3_last;
  logic        s3_part;
  logic [19:0] s3_old_re;
  logic [19:0] s3_old_im;
  logic [19:0] s3_aligned_re;
  logic [19:0] s3_aligned_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3_op <= s2_op;
    s3_last <= s2_last;
    s3_part <= s2_part;
    s3_old_re <= s2_old_re;
    s3_old_im <= s2_old_im;
    s3_aligned_re <= 20'($signed(align_wide_re) >>> s2_product_shift);
    s3_aligned_im <= 20'($signed(align_wide_im) >>> s2_product_shift);
  end

  qr_gated_register #(.W(76)) u_acc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (s2_valid && s2_op != OP_UPDATE),
    .d       ({acc_next_re, acc_next_im}),
    .q       ({acc_re, acc_im})
  );

  // stage 4: update subtract and round, or the weight
  logic [2:0][19:0] update_rows_re;
  logic [2:0][19:0] update_rows_im;
  logic [19:0]      update_sum_re;
  logic [19:0]      update_carry_re;
  logic [19:0]      update_sum_im;
  logic [19:0]      update_carry_im;
  logic [19:0]      update_re;
  logic [19:0]      update_im;

  // old - product + 8 as old + ~product + 9
  assign update_rows_re[0] = s3_old_re;
  assign update_rows_re[1] = ~s3_aligned_re;
  assign update_rows_re[2] = 20'd9;
  assign update_rows_im[0] = s3_old_im;
  assign update_rows_im[1] = ~s3_aligned_im;
  assign update_rows_im[2] = 20'd9;

  qr_csa_tree #(.ROWS(3), .W(20)) u_update_tree_re (.rows(update_rows_re), .reduced(), .sum(update_sum_re), .carry(update_carry_re));
  qr_csa_tree #(.ROWS(3), .W(20)) u_update_tree_im (.rows(update_rows_im), .reduced(), .sum(update_sum_im), .carry(update_carry_im));
  qr_prefix_adder #(.W(20)) u_update_re (.a(update_sum_re), .b(update_carry_re), .carry_in(1'b0), .sum(update_re));
  qr_prefix_adder #(.W(20)) u_update_im (.a(update_sum_im), .b(update_carry_im), .carry_in(1'b0), .sum(update_im));

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= s3_valid && (s3_op == OP_UPDATE || (s3_op == OP_PRODUCT && s3_last));
  end

  always_ff @(posedge clk) begin
    if (s3_op == OP_UPDATE) begin
      result_re <= update_re[19:4];
      result_im <= update_im[19:4];
    end else begin
      result_re <= s3_aligned_re[15:0];
      result_im <= s3_aligned_im[15:0];
    end
  end

  // projection part sums
  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= s3_valid && s3_op == OP_PROJECT && s3_last;
  end

  qr_gated_register #(.W(77)) u_sum (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (s3_valid && s3_last),
    .d       ({s3_part, acc_re, acc_im}),
    .q       ({sum_part, sum_re, sum_im})
  );

endmodule
