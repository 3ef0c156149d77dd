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
  logic [11:2][4:0] shift_at;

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
    shift_at <= {shift_at[10:2], issue_rshift};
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

  // The shift n is decoded here, so that E13 only adds, shifts and
  // saturates. below marks the bits under the rounding bit n-1, and limit[j]
  // is set when n <= j.
  logic [4:0]  shift_next;
  logic        round_next;
  logic [29:0] below_next;
  logic [28:0] limit_next;

  assign shift_next = shift_at[11];
  assign round_next = shift_next != 5'd0;

  always_comb begin
    for (int j = 0; j < 30; j++) begin
      below_next[j] = shift_next > 5'(j + 1);
    end
    for (int j = 0; j < 29; j++) begin
      limit_next[j] = shift_next <= 5'(j);
    end
  end

  logic [4:0]  shift;
  logic        round;
  logic [29:0] below;
  logic [28:0] limit;

  mvu_icg u_group_gate (
    .clk     (clk),
    .en      (reduce_at[11]),
    .test_en (test_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_re <= group_re_next;
    group_im <= group_im_next;
    shift    <= shift_next;
    round    <= round_next;
    below    <= below_next;
    limit    <= limit_next;
  end

  // ------------------------------------------------------------------
  // E13: rounding and saturation
  // ------------------------------------------------------------------

  // 2^(n-1) is added in 44 bits and the sum is then shifted. The bits below
  // n-1 are set to ones first, so the constant becomes a carry into the
  // bottom and the add an increment. Those bits are shifted out, and every
  // bit that is kept equals that of the exact sum. The shifted value fits in
  // W bits when bits 43 down to W-1+n of the sum all equal its sign, which the
  // mask finds beside the shifter.
  localparam int ROUND_BITS = SUM8_BITS + 1;

  function automatic logic [ROUND_BITS-1:0] round_add(input logic [SUM8_BITS-1:0] x, input logic [29:0] ones,
                                                      input logic carry);
    return ({x[SUM8_BITS-1], x} | {14'd0, ones}) + ROUND_BITS'(carry);
  endfunction

  function automatic logic fits16(input logic [28:0] upper, input logic [28:0] mask);
    return (&(upper | ~mask)) || !(|(upper & mask));
  endfunction

  function automatic logic fits32(input logic [12:0] upper, input logic [12:0] mask);
    return (&(upper | ~mask)) || !(|(upper & mask));
  endfunction

  logic [3:0][ROUND_BITS-1:0] rounded_re;
  logic [3:0][ROUND_BITS-1:0] rounded_im;
  logic [3:0][ROUND_BITS-1:0] shifted_re;
  logic [3:0][ROUND_BITS-1:0] shifted_im;
  logic [3:0][31:0]           red_in_next;
  logic [63:0]                scalar_next;
  logic                       red_clk;
  logic                       scalar_clk;

  for (genvar k = 0; k < 4; k++) begin : g_round
    logic [15:0] re;
    logic [15:0] im;

    assign rounded_re[k] = round_add(group_re[k], below, round);
    assign rounded_im[k] = round_add(group_im[k], below, round);
    assign shifted_re[k] = $signed(rounded_re[k]) >>> shift;
    assign shifted_im[k] = $signed(rounded_im[k]) >>> shift;

    always_comb begin
      if (fits16(rounded_re[k][43:15], limit)) begin
        re = shifted_re[k][15:0];
      end else begin
        re = rounded_re[k][43] ? 16'h8000 : 16'h7FFF;
      end
      if (fits16(rounded_im[k][43:15], limit)) begin
        im = shifted_im[k][15:0];
      end else begin
        im = rounded_im[k][43] ? 16'h8000 : 16'h7FFF;
      end
    end

    assign red_in_next[k] = {im, re};
  end

  // A scalar result is the sum in group 0, rounded to 32 bits
  always_comb begin
    if (fits32(rounded_re[0][43:31], limit[12:0])) begin
      scalar_next[31:0] = shifted_re[0][31:0];
    end else begin
      scalar_next[31:0] = rounded_re[0][43] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
    if (fits32(rounded_im[0][43:31], limit[12:0])) begin
      scalar_next[63:32] = shifted_im[0][31:0];
    end else begin
      scalar_next[63:32] = rounded_im[0][43] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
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
    scalar_data <= scalar_next;
  end

endmodule
