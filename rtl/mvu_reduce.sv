// ------------------------------------------------------------------
// mvu_reduce.sv: reduction across slices and rounding
// ------------------------------------------------------------------

module mvu_reduce
  import mvu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // Op fields from the issue register (E1)
  input  logic [1:0]        issue_wr,
  input  logic [1:0]        issue_rgrain,
  input  logic [4:0]        issue_rshift,

  // Slice sums (E10) and group results (E13)
  input  logic [3:0][2*SUM2_BITS-1:0] red_out,
  output logic [3:0][31:0]  red_in,

  // Scalar result (E13)
  output logic              scalar_valid,
  output logic [63:0]       scalar_data
);

  // ------------------------------------------------------------------
  // Op pipeline, E2 to E12
  // ------------------------------------------------------------------

  // Bit k is loaded at edge Ek
  logic [12:2]      reduce_at;
  logic [12:2]      scalar_at;
  logic [11:2][1:0] grain_at;
  logic [12:2][4:0] shift_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_at    <= '0;
      scalar_at    <= '0;
      scalar_valid <= 1'b0;
    end else begin
      reduce_at    <= {reduce_at[11:2], (issue_wr == WR_REDUCE) || (issue_wr == WR_SCALAR)};
      scalar_at    <= {scalar_at[11:2], issue_wr == WR_SCALAR};
      scalar_valid <= scalar_at[12];
    end
  end

  // A scalar result always sums all eight lanes
  always_ff @(posedge clk) begin
    grain_at <= {grain_at[10:2], (issue_wr == WR_SCALAR) ? 2'd0 : issue_rgrain};
    shift_at <= {shift_at[11:2], issue_rshift};
  end

  // ------------------------------------------------------------------
  // E11: pair sums
  // ------------------------------------------------------------------

  // Group values: 0 and 2 carry the pair sums at grains 1 and 2, and all
  // four carry the slice sums at grain 4.
  typedef struct packed {
    logic signed [SUM4_BITS-1:0] v0;
    logic signed [SUM2_BITS-1:0] v1;
    logic signed [SUM4_BITS-1:0] v2;
    logic signed [SUM2_BITS-1:0] v3;
  } pairs_t;

  pairs_t             pair_re;
  pairs_t             pair_im;
  pairs_t             pair_re_next;
  pairs_t             pair_im_next;
  logic [3:0][SUM8_BITS-1:0]   group_re;
  logic [3:0][SUM8_BITS-1:0]   group_im;
  logic [3:0][SUM8_BITS-1:0]   group_re_next;
  logic [3:0][SUM8_BITS-1:0]   group_im_next;
  logic signed [SUM8_BITS-1:0] full_re;
  logic signed [SUM8_BITS-1:0] full_im;
  logic               pair_clk;
  logic               group_clk;
  logic               e11_quad;
  logic               e12_whole;
  logic               e12_quad;

  logic signed [SUM2_BITS-1:0] sum_re [4];
  logic signed [SUM2_BITS-1:0] sum_im [4];

  assign sum_re[0] = red_out[0][40:0];
  assign sum_re[1] = red_out[1][40:0];
  assign sum_re[2] = red_out[2][40:0];
  assign sum_re[3] = red_out[3][40:0];
  assign sum_im[0] = red_out[0][81:41];
  assign sum_im[1] = red_out[1][81:41];
  assign sum_im[2] = red_out[2][81:41];
  assign sum_im[3] = red_out[3][81:41];

  assign e11_quad = grain_at[10] == 2'd2;

  always_comb begin
    pair_re_next.v0 = e11_quad ? SUM4_BITS'(sum_re[0]) : SUM4_BITS'(sum_re[0]) + SUM4_BITS'(sum_re[1]);
    pair_re_next.v1 = sum_re[1];
    pair_re_next.v2 = e11_quad ? SUM4_BITS'(sum_re[2]) : SUM4_BITS'(sum_re[2]) + SUM4_BITS'(sum_re[3]);
    pair_re_next.v3 = sum_re[3];
    pair_im_next.v0 = e11_quad ? SUM4_BITS'(sum_im[0]) : SUM4_BITS'(sum_im[0]) + SUM4_BITS'(sum_im[1]);
    pair_im_next.v1 = sum_im[1];
    pair_im_next.v2 = e11_quad ? SUM4_BITS'(sum_im[2]) : SUM4_BITS'(sum_im[2]) + SUM4_BITS'(sum_im[3]);
    pair_im_next.v3 = sum_im[3];
  end

  mvu_icg u_pair_gate (
    .clk     (clk),
    .en      (reduce_at[10]),
    .test_en (test_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_re <= pair_re_next;
    pair_im <= pair_im_next;
  end

  // ------------------------------------------------------------------
  // E12: full sum
  // ------------------------------------------------------------------

  assign e12_whole = (grain_at[11] == 2'd0) || (grain_at[11] == 2'd3);
  assign e12_quad  = grain_at[11] == 2'd2;
  assign full_re   = SUM8_BITS'(pair_re.v0) + SUM8_BITS'(pair_re.v2);
  assign full_im   = SUM8_BITS'(pair_im.v0) + SUM8_BITS'(pair_im.v2);

  // Slice k's group result is selected here, so that E13 only rounds
  assign group_re_next[0] = e12_whole ? full_re : SUM8_BITS'(pair_re.v0);
  assign group_re_next[1] = e12_quad ? SUM8_BITS'(pair_re.v1) : group_re_next[0];
  assign group_re_next[2] = e12_whole ? full_re : SUM8_BITS'(pair_re.v2);
  assign group_re_next[3] = e12_quad ? SUM8_BITS'(pair_re.v3) : group_re_next[2];
  assign group_im_next[0] = e12_whole ? full_im : SUM8_BITS'(pair_im.v0);
  assign group_im_next[1] = e12_quad ? SUM8_BITS'(pair_im.v1) : group_im_next[0];
  assign group_im_next[2] = e12_whole ? full_im : SUM8_BITS'(pair_im.v2);
  assign group_im_next[3] = e12_quad ? SUM8_BITS'(pair_im.v3) : group_im_next[2];

  mvu_icg u_group_gate (
    .clk     (clk),
    .en      (reduce_at[11]),
    .test_en (test_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_re <= group_re_next;
    group_im <= group_im_next;
  end

  // ------------------------------------------------------------------
  // E13: rounding and saturation
  // ------------------------------------------------------------------

  // (x + 2^(n-1)) >> n equals (x >> n) plus bit n-1 of x, so one shifter
  // gives both the quotient and the rounding bit. The quotient fits in W bits
  // when bits 42 down to W-1+n of x all equal the sign, which is found from x
  // in parallel with the shifter. A quotient just below the range that rounds
  // up lands on the limit anyway.
  typedef struct packed {
    logic signed [SUM8_BITS-1:0] quotient;
    logic               round_up;
  } shifted_t;

  function automatic shifted_t round_shift(input logic signed [SUM8_BITS-1:0] x, input logic [4:0] n);
    logic signed [43:0] shifted;
    shifted_t           result;
    shifted         = $signed({x, 1'b0}) >>> n;
    result.quotient = shifted[43:1];
    result.round_up = shifted[0];
    return result;
  endfunction

  function automatic logic quotient_fits(input logic signed [SUM8_BITS-1:0] x, input logic [4:0] n, input logic [5:0] width);
    logic [42:0] ones_from;
    logic [42:0] zeros_from;
    logic [42:0] sign_run;
    logic [5:0]  top;
    ones_from[42]  = x[42];
    zeros_from[42] = !x[42];
    for (int j = 41; j >= 0; j--) begin
      ones_from[j]  = ones_from[j+1] && x[j];
      zeros_from[j] = zeros_from[j+1] && !x[j];
    end
    sign_run = ones_from | zeros_from;
    top      = width - 6'd1 + 6'(n);
    return (top > 6'd42) || sign_run[top];
  endfunction

  // Bit i flips when the carry and every lower bit are set
  function automatic logic [15:0] increment16(input logic [15:0] value, input logic carry);
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      result[i] = value[i] ^ (carry && (&(value | ~((16'd1 << i) - 16'd1))));
    end
    return result;
  endfunction

  function automatic logic [31:0] increment32(input logic [31:0] value, input logic carry);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = value[i] ^ (carry && (&(value | ~((32'd1 << i) - 32'd1))));
    end
    return result;
  endfunction

  function automatic logic [15:0] saturate16(input logic negative, input logic fits, input logic [15:0] low,
                                             input logic round_up);
    logic [15:0] value;
    if (negative && !fits) begin
      value = 16'h8000;
    end else if (!negative && (!fits || (&low[14:0]))) begin
      value = 16'h7FFF;
    end else begin
      value = increment16(low, round_up);
    end
    return value;
  endfunction

  function automatic logic [31:0] saturate32(input logic negative, input logic fits, input logic [31:0] low,
                                             input logic round_up);
    logic [31:0] value;
    if (negative && !fits) begin
      value = 32'h8000_0000;
    end else if (!negative && (!fits || (&low[30:0]))) begin
      value = 32'h7FFF_FFFF;
    end else begin
      value = increment32(low, round_up);
    end
    return value;
  endfunction

  logic [4:0]       shift;
  logic [3:0][31:0] red_in_next;
  shifted_t         scalar_re;
  shifted_t         scalar_im;
  logic             scalar_re_fits;
  logic             scalar_im_fits;
  logic             red_clk;
  logic             scalar_clk;

  assign shift          = shift_at[12];
  assign scalar_re      = round_shift($signed(group_re[0]), shift);
  assign scalar_im      = round_shift($signed(group_im[0]), shift);
  assign scalar_re_fits = quotient_fits($signed(group_re[0]), shift, 6'd32);
  assign scalar_im_fits = quotient_fits($signed(group_im[0]), shift, 6'd32);

  for (genvar k = 0; k < 4; k++) begin : g_round
    shifted_t re;
    shifted_t im;
    logic     re_fits;
    logic     im_fits;

    assign re             = round_shift($signed(group_re[k]), shift);
    assign im             = round_shift($signed(group_im[k]), shift);
    assign re_fits        = quotient_fits($signed(group_re[k]), shift, 6'd16);
    assign im_fits        = quotient_fits($signed(group_im[k]), shift, 6'd16);
    assign red_in_next[k] = {saturate16(im.quotient[42], im_fits, im.quotient[15:0], im.round_up),
                             saturate16(re.quotient[42], re_fits, re.quotient[15:0], re.round_up)};
  end

  mvu_icg u_red_gate (
    .clk     (clk),
    .en      (reduce_at[12] && !scalar_at[12]),
    .test_en (test_en),
    .gclk    (red_clk)
  );

  always_ff @(posedge red_clk) begin
    red_in <= red_in_next;
  end

  mvu_icg u_scalar_gate (
    .clk     (clk),
    .en      (scalar_at[12]),
    .test_en (test_en),
    .gclk    (scalar_clk)
  );

  always_ff @(posedge scalar_clk) begin
    scalar_data <= {saturate32(scalar_im.quotient[42], scalar_im_fits, scalar_im.quotient[31:0], scalar_im.round_up),
                    saturate32(scalar_re.quotient[42], scalar_re_fits, scalar_re.quotient[31:0], scalar_re.round_up)};
  end

endmodule
