// ------------------------------------------------------------------
// mvu_slice_ctl.sv: slice issue pipeline and write-back control
// ------------------------------------------------------------------

module mvu_slice_ctl
  import mvu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic [1:0]           slice_id,

  // Issue fields (E1)
  input  logic                 op_mac,
  input  logic                 op_clr,
  input  logic                 op_conj,
  input  logic [2:0]           op_ra,
  input  logic                 op_bsel,
  input  logic                 op_r1_en,
  input  logic [5:0]           op_r1_acc,
  input  logic                 op_w_en,
  input  logic [5:0]           op_w_acc,
  input  logic [1:0]           op_w_src,
  input  logic                 op_rr_rd_en,
  input  logic [1:0]           op_rr_rd_sel,
  input  logic                 op_ls0_en,
  input  logic                 op_ls0_we,
  input  logic [1:0]           op_ls0_bank,
  input  logic [7:0]           op_ls0_addr,
  input  logic                 op_ls0_wsrc,
  input  logic                 op_ls1_en,
  input  logic                 op_ls1_we,
  input  logic [1:0]           op_ls1_bank,
  input  logic [7:0]           op_ls1_addr,
  input  logic                 op_ls1_wsrc,
  input  logic [1:0]           op_wr,
  input  logic [1:0]           op_rgrain,
  input  logic [2:0]           op_rpos,
  input  logic [1:0]           op_rr_wr_sel,
  input  logic [4:0]           op_elem_shift,

  output logic [1:0]           slice_index,

  // Register-matrix reads (stage 2)
  output logic                 r0_en,
  output logic [2:0]           r0_row,
  output logic                 r1_en,
  output logic [5:0]           r1_access,
  output logic [1:0]           rr_read_sel,
  output logic                 row_data_en,
  output logic                 row_data_from_rr,
  output logic                 r0_delay_en,
  output logic                 row_data_delay_en,

  // Bank accesses (stage 2)
  output logic                 ls0_en,
  output logic                 ls0_we,
  output logic [1:0]           ls0_bank,
  output logic [7:0]           ls0_addr,
  output logic                 ls0_wsrc,
  output logic                 ls1_en,
  output logic                 ls1_we,
  output logic [1:0]           ls1_bank,
  output logic [7:0]           ls1_addr,
  output logic                 ls1_wsrc,

  // Lanes
  output logic [8:4]           mac_valid,
  output logic                 mac_clr,
  output logic                 mac_conj,
  output logic                 b_from_const,
  output logic                 b_from_column,
  input  logic [ACC_BITS-1:0]  acc0_re,
  input  logic [ACC_BITS-1:0]  acc0_im,
  input  logic [ACC_BITS-1:0]  acc1_re,
  input  logic [ACC_BITS-1:0]  acc1_im,

  // W
  output logic                 w_data_en,
  output logic [1:0]           w_data_src,
  output logic                 w_data_column,
  output logic                 w_vector_en,
  output logic [15:0]          w_element_en,
  output logic [3:0]           w_mode,

  // Result rows
  output logic [7:0]           rr_element_en,
  output logic                 rr_from_reduce,
  output logic [63:0]          rr_lane_data,

  output logic [2*SUM2_BITS-1:0] red_out
);

  // ------------------------------------------------------------------
  // Strap and issue registers (E2)
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    slice_index <= slice_id;
  end

  logic       mac_2;
  logic       w_en_2;
  logic       rr_rd_en_2;
  logic       clr_2;
  logic       conj_2;
  logic       bsel_2;
  logic [5:0] w_acc_2;
  logic [1:0] w_src_2;
  logic [1:0] wr_2;
  logic [1:0] rgrain_2;
  logic [2:0] rpos_2;
  logic [1:0] rr_wr_sel_2;
  logic [4:0] elem_shift_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_2      <= 1'b0;
      r1_en      <= 1'b0;
      w_en_2     <= 1'b0;
      rr_rd_en_2 <= 1'b0;
      ls0_en     <= 1'b0;
      ls1_en     <= 1'b0;
    end else begin
      mac_2      <= op_mac;
      r1_en      <= op_r1_en;
      w_en_2     <= op_w_en;
      rr_rd_en_2 <= op_rr_rd_en;
      ls0_en     <= op_ls0_en;
      ls1_en     <= op_ls1_en;
    end
  end

  always_ff @(posedge clk) begin
    clr_2        <= op_clr;
    conj_2       <= op_conj;
    r0_row       <= op_ra;
    bsel_2       <= op_bsel;
    r1_access    <= op_r1_acc;
    w_acc_2      <= op_w_acc;
    w_src_2      <= op_w_src;
    rr_read_sel  <= op_rr_rd_sel;
    ls0_we       <= op_ls0_we;
    ls0_bank     <= op_ls0_bank;
    ls0_addr     <= op_ls0_addr;
    ls0_wsrc     <= op_ls0_wsrc;
    ls1_we       <= op_ls1_we;
    ls1_bank     <= op_ls1_bank;
    ls1_addr     <= op_ls1_addr;
    ls1_wsrc     <= op_ls1_wsrc;
    wr_2         <= op_wr;
    rgrain_2     <= op_rgrain;
    rpos_2       <= op_rpos;
    rr_wr_sel_2  <= op_rr_wr_sel;
    elem_shift_2 <= op_elem_shift;
  end

  // ------------------------------------------------------------------
  // Read controls (E3)
  // ------------------------------------------------------------------

  logic r1_column_2;
  logic movr_2;

  assign r1_column_2      = r1_en & r1_access[0];
  assign movr_2           = rr_rd_en_2 & w_en_2 & (w_src_2 == WSRC_RR);
  assign r0_en            = mac_2;
  assign row_data_from_rr = movr_2;
  assign row_data_en      = (r1_en & ~r1_access[0]) | movr_2;

  // ------------------------------------------------------------------
  // MAC and W pipeline (E3 to E9)
  // ------------------------------------------------------------------

  logic [9:3] mac_stage;
  logic [6:3] w_stage;
  logic       row_data_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_stage  <= '0;
      w_stage    <= '0;
      row_data_3 <= 1'b0;
    end else begin
      mac_stage  <= {mac_stage[8:3], mac_2};
      w_stage    <= {w_stage[5:3], w_en_2};
      row_data_3 <= row_data_en;
    end
  end

  logic       clr_3;
  logic       conj_3;
  logic       bsel_3;
  logic       r1_column_3;
  logic [1:0] w_src_3;

  always_ff @(posedge clk) begin
    clr_3         <= clr_2;
    conj_3        <= conj_2;
    bsel_3        <= bsel_2;
    r1_column_3   <= r1_column_2;
    w_src_3       <= w_src_2;
    mac_clr       <= clr_3;
    mac_conj      <= conj_3;
    b_from_const  <= bsel_3;
    b_from_column <= r1_column_3;
    w_data_src    <= w_src_3;
  end

  assign r0_delay_en       = mac_stage[3];
  assign row_data_delay_en = row_data_3;
  assign mac_valid         = mac_stage[8:4];
  assign w_data_en         = w_stage[4];
  assign w_data_column     = b_from_column;
  assign w_vector_en       = w_stage[6];

  // W access field follows the op to stage 6
  logic [5:0] w_acc_pipe [3:6];

  always_ff @(posedge clk) begin
    w_acc_pipe[3] <= w_acc_2;
    for (int n = 4; n <= 6; n++) begin
      w_acc_pipe[n] <= w_acc_pipe[n-1];
    end
  end

  // ------------------------------------------------------------------
  // W element decode (E7)
  // ------------------------------------------------------------------

  logic        w_column;
  logic [1:0]  w_grain;
  logic [2:0]  w_index;
  logic [15:0] w_element_next;

  assign w_column = w_acc_pipe[6][0];
  assign w_grain  = w_acc_pipe[6][2:1];
  assign w_index  = w_acc_pipe[6][5:3];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 8; r++) begin
        logic [2:0] lane;
        logic [2:0] row;
        logic       hit;
        lane = {slice_index, 1'(l)};
        row  = 3'(r);
        if (!w_column)
          hit = (row == w_index);
        else if (w_grain == 2'd1)
          hit = (lane[1:0] == w_index[1:0]) && (row[2] == w_index[2]);
        else if (w_grain == 2'd2)
          hit = (lane[0] == w_index[0]) && (row[2:1] == w_index[2:1]);
        else
          hit = (lane == w_index);
        w_element_next[8*l + r] = w_stage[6] & hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      w_element_en <= '0;
    else
      w_element_en <= w_element_next;
  end

  always_ff @(posedge clk) begin
    w_mode[0] <= ~w_column;
    w_mode[1] <= w_column & (w_grain != 2'd1) & (w_grain != 2'd2);
    w_mode[2] <= w_column & (w_grain == 2'd1);
    w_mode[3] <= w_column & (w_grain == 2'd2);
  end

  // ------------------------------------------------------------------
  // Write-back fields (E3 to E12)
  // ------------------------------------------------------------------

  // Result positions of this slice written by the op: both lanes for
  // wr = 1, and for wr = 2 position rpos mod 2 when the group's result
  // position q*s + (rpos mod s) falls in this slice.
  logic       reduce_here;
  logic [1:0] result_pos_2;

  always_comb begin
    case (rgrain_2)
      2'd1:    reduce_here = (rpos_2[1] == slice_index[0]);
      2'd2:    reduce_here = 1'b1;
      default: reduce_here = (rpos_2[2:1] == slice_index);
    endcase
    if (!mac_2)
      result_pos_2 = 2'b00;
    else if (wr_2 == WR_LANES)
      result_pos_2 = 2'b11;
    else if (wr_2 == WR_REDUCE && reduce_here)
      result_pos_2 = rpos_2[0] ? 2'b10 : 2'b01;
    else
      result_pos_2 = 2'b00;
  end

  logic [1:0] result_pos_pipe [3:12];
  logic [1:0] result_row_pipe [3:12];
  logic       from_reduce_pipe [3:12];
  logic [1:0] wr_pipe [3:9];
  logic [4:0] shift_pipe [3:9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 3; n <= 12; n++) begin
        result_pos_pipe[n] <= 2'b00;
      end
    end else begin
      result_pos_pipe[3] <= result_pos_2;
      for (int n = 4; n <= 12; n++) begin
        result_pos_pipe[n] <= result_pos_pipe[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    result_row_pipe[3]  <= rr_wr_sel_2;
    from_reduce_pipe[3] <= (wr_2 == WR_REDUCE);
    wr_pipe[3]          <= wr_2;
    shift_pipe[3]       <= elem_shift_2;
    for (int n = 4; n <= 12; n++) begin
      result_row_pipe[n]  <= result_row_pipe[n-1];
      from_reduce_pipe[n] <= from_reduce_pipe[n-1];
    end
    for (int n = 4; n <= 9; n++) begin
      wr_pipe[n]    <= wr_pipe[n-1];
      shift_pipe[n] <= shift_pipe[n-1];
    end
  end

  // ------------------------------------------------------------------
  // Result-row write controls (E13)
  // ------------------------------------------------------------------

  logic [7:0] rr_element_next;

  always_comb begin
    for (int q = 0; q < RESULT_ROWS; q++) begin
      for (int l = 0; l < 2; l++) begin
        rr_element_next[2*q + l] = result_pos_pipe[12][l] && (result_row_pipe[12] == 2'(q));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rr_element_en <= '0;
    else
      rr_element_en <= rr_element_next;
  end

  always_ff @(posedge clk) begin
    rr_from_reduce <= from_reduce_pipe[12];
  end

  // ------------------------------------------------------------------
  // Two-lane sum (E10)
  // ------------------------------------------------------------------

  logic sum_clk;

  mvu_icg u_sum_gate (
    .clk     (clk),
    .en      (mac_stage[9] & wr_pipe[9][1]),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    red_out[SUM2_BITS-1:0]           <= SUM2_BITS'(signed'(acc0_re)) + SUM2_BITS'(signed'(acc1_re));
    red_out[2*SUM2_BITS-1:SUM2_BITS] <= SUM2_BITS'(signed'(acc0_im)) + SUM2_BITS'(signed'(acc1_im));
  end

  // ------------------------------------------------------------------
  // Lane write-back rounding (E10 to E13)
  // ------------------------------------------------------------------

  logic [12:10] round_stage;

  always_ff @(posedge clk) begin
    if (!rst_n)
      round_stage <= '0;
    else
      round_stage <= {round_stage[11:10], mac_stage[9] & (wr_pipe[9] == WR_LANES)};
  end

  // Parts in the order lane 0 real, lane 0 imaginary, lane 1 real, lane 1
  // imaginary
  logic [ACC_BITS-1:0] round_in [4];

  assign round_in[0] = acc0_re;
  assign round_in[1] = acc0_im;
  assign round_in[2] = acc1_re;
  assign round_in[3] = acc1_im;

  // Shift (E10): keep the low 17 bits of the shifted value, the bit below
  // them for rounding, and whether the rest lies beyond 17 bits
  logic        shift_clk;
  logic [3:0][16:0] shifted_low;
  logic [3:0]       round_bit;
  logic [3:0]       over_pos;
  logic [3:0]       over_neg;

  mvu_icg u_shift_gate (
    .clk     (clk),
    .en      (mac_stage[9] & (wr_pipe[9] == WR_LANES)),
    .test_en (test_en),
    .gclk    (shift_clk)
  );

  logic [3:0][16:0] shifted_low_next;
  logic [3:0]       round_bit_next;
  logic [3:0]       over_pos_next;
  logic [3:0]       over_neg_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic signed [ACC_BITS-1:0] value;
      logic signed [ACC_BITS-1:0] shifted;
      value               = round_in[p];
      shifted             = value >>> shift_pipe[9];
      shifted_low_next[p] = shifted[16:0];
      round_bit_next[p]   = (shift_pipe[9] != 5'd0) && value[6'(shift_pipe[9]) - 6'd1];
      over_pos_next[p]    = ~shifted[ACC_BITS-1] & (|shifted[ACC_BITS-2:16]);
      over_neg_next[p]    = shifted[ACC_BITS-1] & ~(&shifted[ACC_BITS-2:16]);
    end
  end

  always_ff @(posedge shift_clk) begin
    shifted_low <= shifted_low_next;
    round_bit   <= round_bit_next;
    over_pos    <= over_pos_next;
    over_neg    <= over_neg_next;
  end

  // Round and saturate to 16 bits (E11)
  logic        saturate_clk;
  logic [3:0][15:0] rounded;

  mvu_icg u_saturate_gate (
    .clk     (clk),
    .en      (round_stage[10]),
    .test_en (test_en),
    .gclk    (saturate_clk)
  );

  logic [3:0][15:0] rounded_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [17:0] sum;
      sum = 18'(signed'(shifted_low[p])) + {17'd0, round_bit[p]};
      if (over_pos[p])
        rounded_next[p] = 16'h7fff;
      else if (over_neg[p])
        rounded_next[p] = 16'h8000;
      else if (!sum[17] && sum[16:15] != 2'b00)
        rounded_next[p] = 16'h7fff;
      else if (sum[17] && sum[16:15] != 2'b11)
        rounded_next[p] = 16'h8000;
      else
        rounded_next[p] = sum[15:0];
    end
  end

  always_ff @(posedge saturate_clk) begin
    rounded <= rounded_next;
  end

  // Held two stages so that lane and reduction results reach the result
  // rows at the same stage, E14
  logic        delay_clk;
  logic        lane_data_clk;
  logic [63:0] rounded_12;

  mvu_icg u_delay_gate (
    .clk     (clk),
    .en      (round_stage[11]),
    .test_en (test_en),
    .gclk    (delay_clk)
  );

  mvu_icg u_lane_data_gate (
    .clk     (clk),
    .en      (round_stage[12]),
    .test_en (test_en),
    .gclk    (lane_data_clk)
  );

  always_ff @(posedge delay_clk) begin
    rounded_12 <= {rounded[3], rounded[2], rounded[1], rounded[0]};
  end

  always_ff @(posedge lane_data_clk) begin
    rr_lane_data <= rounded_12;
  end

endmodule
