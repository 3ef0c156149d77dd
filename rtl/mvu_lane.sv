// ------------------------------------------------------------------
// mvu_lane.sv: complex multiply-accumulate lane
// ------------------------------------------------------------------

module mvu_lane
  import mvu_pkg::*;
(
  input  logic                clk,
  input  logic                test_en,

  // MAC valid, bit n set while the op is registered at stage n
  input  logic [8:4]          mac_valid,

  // Operand selects and flags at stage 4
  input  logic                clr,
  input  logic                conj,
  input  logic                b_from_const,
  input  logic                b_from_column,

  // Operand candidates at stage 4
  input  logic [31:0]         a_row,
  input  logic [31:0]         b_row,
  input  logic [31:0]         b_column,
  input  logic [31:0]         b_const,

  output logic [ACC_BITS-1:0] acc_re,
  output logic [ACC_BITS-1:0] acc_im
);

  localparam int PROD_BITS = 33;

  // ------------------------------------------------------------------
  // Operand registers (E5)
  // ------------------------------------------------------------------

  logic        operand_clk;
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic        clr_q;
  logic        conj_q;

  mvu_icg u_operand_gate (
    .clk     (clk),
    .en      (mac_valid[4]),
    .test_en (test_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_q    <= a_row;
    clr_q  <= clr;
    conj_q <= conj;
    if (b_from_const)
      b_q <= b_const;
    else if (b_from_column)
      b_q <= b_column;
    else
      b_q <= b_row;
  end

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  assign a_re = a_q[15:0];
  assign a_im = a_q[31:16];
  assign b_re = b_q[15:0];
  assign b_im = b_q[31:16];

  // ------------------------------------------------------------------
  // Multiplier stages (E6, E7) and complex combine input
  // ------------------------------------------------------------------

  logic [PROD_BITS-1:0] combine_re;
  logic [PROD_BITS-1:0] combine_im;
  logic                 combine_clr;

  if (MULTS_PER_LANE == 3) begin : g_mult3

    // Three-multiplier form: re = k1 - k3 and im = k1 + k2 with
    // k1 = bI(aI + aQ), k2 = aI(bQ - bI), k3 = aQ(bI + bQ).
    // Conjugation negates aQ, which flips the pre-adder and the sign of k3.
    // The pre-adders take E6, so the multiplies run at E7 and their partial
    // products are summed in the complex combine at E8.

    // Pre-adders (E6)
    logic               pre_clk;
    logic signed [16:0] sum_a;
    logic signed [16:0] diff_b;
    logic signed [16:0] sum_b;
    logic signed [15:0] a_re_6;
    logic signed [15:0] a_im_6;
    logic signed [15:0] b_re_6;
    logic               clr_6;
    logic               conj_6;

    mvu_icg u_pre_gate (
      .clk     (clk),
      .en      (mac_valid[5]),
      .test_en (test_en),
      .gclk    (pre_clk)
    );

    always_ff @(posedge pre_clk) begin
      if (conj_q)
        sum_a <= 17'(a_re) - 17'(a_im);
      else
        sum_a <= 17'(a_re) + 17'(a_im);
      diff_b <= 17'(b_im) - 17'(b_re);
      sum_b  <= 17'(b_re) + 17'(b_im);
      a_re_6 <= a_re;
      a_im_6 <= a_im;
      b_re_6 <= b_re;
      clr_6  <= clr_q;
      conj_6 <= conj_q;
    end

    // Partial products, 17 by 8 bits (E7)
    logic               partial_clk;
    logic signed [24:0] k1_low;
    logic signed [24:0] k1_high;
    logic signed [24:0] k2_low;
    logic signed [24:0] k2_high;
    logic signed [24:0] k3_low;
    logic signed [24:0] k3_high;
    logic               clr_7;
    logic               conj_7;

    mvu_icg u_partial_gate (
      .clk     (clk),
      .en      (mac_valid[6]),
      .test_en (test_en),
      .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      k1_low  <= sum_a * $signed({1'b0, b_re_6[7:0]});
      k1_high <= sum_a * $signed(b_re_6[15:8]);
      k2_low  <= diff_b * $signed({1'b0, a_re_6[7:0]});
      k2_high <= diff_b * $signed(a_re_6[15:8]);
      k3_low  <= sum_b * $signed({1'b0, a_im_6[7:0]});
      k3_high <= sum_b * $signed(a_im_6[15:8]);
      clr_7   <= clr_6;
      conj_7  <= conj_6;
    end

    // Four-term sums. Subtracting k3 inverts both of its terms and adds two.
    logic [PROD_BITS-1:0] k1_high_term;
    logic [PROD_BITS-1:0] k1_low_term;
    logic [PROD_BITS-1:0] k2_high_term;
    logic [PROD_BITS-1:0] k2_low_term;
    logic [PROD_BITS-1:0] k3_high_term;
    logic [PROD_BITS-1:0] k3_low_term;
    logic [PROD_BITS-1:0] k3_invert;
    logic [PROD_BITS-1:0] k3_carry;

    assign k1_high_term = {k1_high, 8'd0};
    assign k1_low_term  = PROD_BITS'(k1_low);
    assign k2_high_term = {k2_high, 8'd0};
    assign k2_low_term  = PROD_BITS'(k2_low);
    assign k3_high_term = {k3_high, 8'd0};
    assign k3_low_term  = PROD_BITS'(k3_low);
    assign k3_invert    = {PROD_BITS{~conj_7}};
    assign k3_carry     = {31'd0, ~conj_7, 1'b0};

    assign combine_re  = k1_high_term + k1_low_term + (k3_high_term ^ k3_invert) + (k3_low_term ^ k3_invert) + k3_carry;
    assign combine_im  = k1_high_term + k1_low_term + k2_high_term + k2_low_term;
    assign combine_clr = clr_7;

  end else if (MULTS_PER_LANE == 2) begin : g_mult2

    // Two multipliers over two cycles: aI*bI and aQ*bQ in the first, aI*bQ
    // and aQ*bI in the second. The operand registers hold for both because
    // a MAC never follows another in the next cycle.

    // Partial products, 16 by 8 bits (E6 and E7)
    logic               partial_clk;
    logic signed [15:0] b_x;
    logic signed [15:0] b_y;
    logic signed [23:0] x_low;
    logic signed [23:0] x_high;
    logic signed [23:0] y_low;
    logic signed [23:0] y_high;
    logic               clr_6;
    logic               conj_6;

    assign b_x = mac_valid[5] ? b_re : b_im;
    assign b_y = mac_valid[5] ? b_im : b_re;

    mvu_icg u_partial_gate (
      .clk     (clk),
      .en      (mac_valid[5] | mac_valid[6]),
      .test_en (test_en),
      .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      x_low  <= a_re * $signed({1'b0, b_x[7:0]});
      x_high <= a_re * $signed(b_x[15:8]);
      y_low  <= a_im * $signed({1'b0, b_y[7:0]});
      y_high <= a_im * $signed(b_y[15:8]);
      clr_6  <= clr_q;
      conj_6 <= conj_q;
    end

    // First products (E7)
    logic        product_clk;
    logic [31:0] re_re;
    logic [31:0] im_im;
    logic        clr_7;
    logic        conj_7;

    mvu_icg u_product_gate (
      .clk     (clk),
      .en      (mac_valid[6]),
      .test_en (test_en),
      .gclk    (product_clk)
    );

    always_ff @(posedge product_clk) begin
      re_re  <= {x_high, 8'd0} + 32'(x_low);
      im_im  <= {y_high, 8'd0} + 32'(y_low);
      clr_7  <= clr_6;
      conj_7 <= conj_6;
    end

    // Second products are summed from their partial products
    logic [PROD_BITS-1:0] re_im_high;
    logic [PROD_BITS-1:0] re_im_low;
    logic [PROD_BITS-1:0] im_re_high;
    logic [PROD_BITS-1:0] im_re_low;
    logic [PROD_BITS-1:0] im_re_invert;
    logic [PROD_BITS-1:0] im_re_carry;
    logic [PROD_BITS-1:0] im_im_invert;

    assign re_im_high   = {x_high[23], x_high, 8'd0};
    assign re_im_low    = PROD_BITS'(x_low);
    assign im_re_high   = {y_high[23], y_high, 8'd0};
    assign im_re_low    = PROD_BITS'(y_low);
    assign im_re_invert = {PROD_BITS{conj_7}};
    assign im_re_carry  = {31'd0, conj_7, 1'b0};
    assign im_im_invert = {PROD_BITS{~conj_7}};

    assign combine_re  = PROD_BITS'(signed'(re_re)) + (PROD_BITS'(signed'(im_im)) ^ im_im_invert) + {32'd0, ~conj_7};
    assign combine_im  = re_im_high + re_im_low + (im_re_high ^ im_re_invert) + (im_re_low ^ im_re_invert) + im_re_carry;
    assign combine_clr = clr_7;

  end else begin : g_mult4

    // Partial products, 16 by 8 bits (E6)
    logic               partial_clk;
    logic signed [23:0] re_re_low;
    logic signed [23:0] re_re_high;
    logic signed [23:0] im_im_low;
    logic signed [23:0] im_im_high;
    logic signed [23:0] re_im_low;
    logic signed [23:0] re_im_high;
    logic signed [23:0] im_re_low;
    logic signed [23:0] im_re_high;
    logic               clr_6;
    logic               conj_6;

    mvu_icg u_partial_gate (
      .clk     (clk),
      .en      (mac_valid[5]),
      .test_en (test_en),
      .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      re_re_low  <= a_re * $signed({1'b0, b_re[7:0]});
      re_re_high <= a_re * $signed(b_re[15:8]);
      im_im_low  <= a_im * $signed({1'b0, b_im[7:0]});
      im_im_high <= a_im * $signed(b_im[15:8]);
      re_im_low  <= a_re * $signed({1'b0, b_im[7:0]});
      re_im_high <= a_re * $signed(b_im[15:8]);
      im_re_low  <= a_im * $signed({1'b0, b_re[7:0]});
      im_re_high <= a_im * $signed(b_re[15:8]);
      clr_6      <= clr_q;
      conj_6     <= conj_q;
    end

    // Products (E7)
    logic        product_clk;
    logic [31:0] re_re;
    logic [31:0] im_im;
    logic [31:0] re_im;
    logic [31:0] im_re;
    logic        clr_7;
    logic        conj_7;

    mvu_icg u_product_gate (
      .clk     (clk),
      .en      (mac_valid[6]),
      .test_en (test_en),
      .gclk    (product_clk)
    );

    always_ff @(posedge product_clk) begin
      re_re  <= {re_re_high, 8'd0} + 32'(re_re_low);
      im_im  <= {im_im_high, 8'd0} + 32'(im_im_low);
      re_im  <= {re_im_high, 8'd0} + 32'(re_im_low);
      im_re  <= {im_re_high, 8'd0} + 32'(im_re_low);
      clr_7  <= clr_6;
      conj_7 <= conj_6;
    end

    logic [PROD_BITS-1:0] im_im_invert;
    logic [PROD_BITS-1:0] im_re_invert;

    assign im_im_invert = {PROD_BITS{~conj_7}};
    assign im_re_invert = {PROD_BITS{conj_7}};

    assign combine_re  = PROD_BITS'(signed'(re_re)) + (PROD_BITS'(signed'(im_im)) ^ im_im_invert) + {32'd0, ~conj_7};
    assign combine_im  = PROD_BITS'(signed'(re_im)) + (PROD_BITS'(signed'(im_re)) ^ im_re_invert) + {32'd0, conj_7};
    assign combine_clr = clr_7;

  end

  // ------------------------------------------------------------------
  // Complex combine (E8)
  // ------------------------------------------------------------------

  logic                 combine_clk;
  logic [PROD_BITS-1:0] product_re;
  logic [PROD_BITS-1:0] product_im;
  logic                 product_clr;

  mvu_icg u_combine_gate (
    .clk     (clk),
    .en      (mac_valid[7]),
    .test_en (test_en),
    .gclk    (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    product_re  <= combine_re;
    product_im  <= combine_im;
    product_clr <= combine_clr;
  end

  // ------------------------------------------------------------------
  // Accumulators (E9)
  // ------------------------------------------------------------------

  // The loop holds only the clear select and the adder. Sums wrap at 40 bits.
  logic                acc_clk;
  logic [ACC_BITS-1:0] acc_re_base;
  logic [ACC_BITS-1:0] acc_im_base;

  mvu_icg u_acc_gate (
    .clk     (clk),
    .en      (mac_valid[8]),
    .test_en (test_en),
    .gclk    (acc_clk)
  );

  assign acc_re_base = product_clr ? '0 : acc_re;
  assign acc_im_base = product_clr ? '0 : acc_im;

  always_ff @(posedge acc_clk) begin
    acc_re <= acc_re_base + ACC_BITS'(signed'(product_re));
    acc_im <= acc_im_base + ACC_BITS'(signed'(product_im));
  end

endmodule
