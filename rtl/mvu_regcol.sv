// ------------------------------------------------------------------
// mvu_regcol.sv: slice columns of register matrix and result rows
// ------------------------------------------------------------------

module mvu_regcol
  import mvu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [1:0]   slice_index,

  // Reads at E3, fields at stage 2
  input  logic         r0_en,
  input  logic [2:0]   r0_row,
  input  logic         r1_en,
  input  logic [5:0]   r1_access,
  input  logic [1:0]   rr_read_sel,
  input  logic         row_data_en,
  input  logic         row_data_from_rr,
  output logic [63:0]  r1_read,
  output logic [63:0]  rr_read,
  output logic [255:0] col_rd_out,

  // Row operands delayed to stage 4
  input  logic         r0_delay_en,
  input  logic         row_data_delay_en,
  output logic [63:0]  r0_data,
  output logic [63:0]  row_data,

  // W data at E5, controls at stage 4
  input  logic         w_data_en,
  input  logic [1:0]   w_data_src,
  input  logic         w_data_column,
  input  logic [63:0]  bank_rdata,
  input  logic [63:0]  col_rd_in,
  output logic [63:0]  col_wr_out,

  // W write at E8: vector at E7, controls at stage 7
  input  logic         w_vector_en,
  input  logic [255:0] col_wr_in,
  input  logic [15:0]  w_element_en,
  input  logic [3:0]   w_mode,

  // Result-row write at E14, controls and lane data at stage 13
  input  logic [7:0]   rr_element_en,
  input  logic         rr_from_reduce,
  input  logic [31:0]  red_in,
  input  logic [63:0]  rr_lane_data
);

  // matrix[l][r] is M[r][2k+l], result[q][l] is RRq at position 2k+l
  logic [31:0] matrix [2][8];
  logic [31:0] result [4][2];

  // ------------------------------------------------------------------
  // Row reads (E3)
  // ------------------------------------------------------------------

  logic        r1_column;
  logic [1:0]  r1_grain;
  logic [2:0]  r1_index;
  logic [63:0] r0_read;

  assign r1_column = r1_en & r1_access[0];
  assign r1_grain  = r1_access[2:1];
  assign r1_index  = r1_access[5:3];

  assign r0_read = {matrix[1][r0_row], matrix[0][r0_row]};
  assign r1_read = {matrix[1][r1_index], matrix[0][r1_index]};
  assign rr_read = {result[rr_read_sel][1], result[rr_read_sel][0]};

  logic        r0_clk;
  logic        row_data_clk;
  logic [63:0] r0_q;
  logic [63:0] row_data_q;

  mvu_icg u_r0_gate (
    .clk     (clk),
    .en      (r0_en),
    .test_en (test_en),
    .gclk    (r0_clk)
  );

  mvu_icg u_row_data_gate (
    .clk     (clk),
    .en      (row_data_en),
    .test_en (test_en),
    .gclk    (row_data_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_q <= r0_read;
  end

  always_ff @(posedge row_data_clk) begin
    if (row_data_from_rr)
      row_data_q <= rr_read;
    else
      row_data_q <= r1_read;
  end

  // ------------------------------------------------------------------
  // Column read contributions (E3)
  // ------------------------------------------------------------------

  // Position m takes M[br*s + m mod s][(m/s)*s + j] with br = index/s and
  // j = index mod s. Only positions whose source lane is in this slice
  // contribute, and every other position is driven to zero.
  logic [255:0] column_next;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [2:0] position;
      logic [2:0] source_lane;
      logic [2:0] source_row;
      position = 3'(m);
      case (r1_grain)
        2'd1: begin
          source_lane = {position[2], r1_index[1:0]};
          source_row  = {r1_index[2], position[1:0]};
        end
        2'd2: begin
          source_lane = {position[2:1], r1_index[0]};
          source_row  = {r1_index[2:1], position[0]};
        end
        default: begin
          source_lane = r1_index;
          source_row  = position;
        end
      endcase
      if (r1_column && source_lane[2:1] == slice_index)
        column_next[32*m +: 32] = matrix[source_lane[0]][source_row];
      else
        column_next[32*m +: 32] = '0;
    end
  end

  // The register is also loaded once after each column read, and during
  // reset, so that it returns to zero.
  logic column_clk;
  logic column_held;

  always_ff @(posedge clk) begin
    if (!rst_n)
      column_held <= 1'b1;
    else
      column_held <= r1_column;
  end

  mvu_icg u_column_gate (
    .clk     (clk),
    .en      (r1_column | column_held),
    .test_en (test_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    col_rd_out <= column_next;
  end

  // ------------------------------------------------------------------
  // Row operand delay (E4)
  // ------------------------------------------------------------------

  logic r0_delay_clk;
  logic row_data_delay_clk;

  mvu_icg u_r0_delay_gate (
    .clk     (clk),
    .en      (r0_delay_en),
    .test_en (test_en),
    .gclk    (r0_delay_clk)
  );

  mvu_icg u_row_data_delay_gate (
    .clk     (clk),
    .en      (row_data_delay_en),
    .test_en (test_en),
    .gclk    (row_data_delay_clk)
  );

  always_ff @(posedge r0_delay_clk) begin
    r0_data <= r0_q;
  end

  always_ff @(posedge row_data_delay_clk) begin
    row_data <= row_data_q;
  end

  // ------------------------------------------------------------------
  // W write data (E5)
  // ------------------------------------------------------------------

  logic w_data_clk;

  mvu_icg u_w_data_gate (
    .clk     (clk),
    .en      (w_data_en),
    .test_en (test_en),
    .gclk    (w_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    if (w_data_src == WSRC_BANK)
      col_wr_out <= bank_rdata;
    else if (w_data_src == WSRC_R1 && w_data_column)
      col_wr_out <= col_rd_in;
    else
      col_wr_out <= row_data;
  end

  // ------------------------------------------------------------------
  // W vector (E7)
  // ------------------------------------------------------------------

  logic        w_vector_clk;
  logic [31:0] w_vector [8];

  mvu_icg u_w_vector_gate (
    .clk     (clk),
    .en      (w_vector_en),
    .test_en (test_en),
    .gclk    (w_vector_clk)
  );

  always_ff @(posedge w_vector_clk) begin
    for (int m = 0; m < 8; m++) begin
      w_vector[m] <= col_wr_in[32*m +: 32];
    end
  end

  // ------------------------------------------------------------------
  // Matrix elements (E8)
  // ------------------------------------------------------------------

  // w_mode is one-hot: row, column of an 8x8, of a 4x4, of a 2x2 matrix.
  // The vector position written into M[r][2k+l] is 2k+l for a row, and
  // r, {k[1], r[1:0]} or {k, r[0]} for a column of each size.
  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic        element_clk;
      logic [31:0] element_next;
      logic [31:0] element;

      assign element_next = ({32{w_mode[0]}} & w_vector[{slice_index, 1'(l)}])
                          | ({32{w_mode[1]}} & w_vector[r])
                          | ({32{w_mode[2]}} & w_vector[{slice_index[1], 2'(r)}])
                          | ({32{w_mode[3]}} & w_vector[{slice_index, 1'(r)}]);

      mvu_icg u_gate (
        .clk     (clk),
        .en      (w_element_en[8*l + r]),
        .test_en (test_en),
        .gclk    (element_clk)
      );

      always_ff @(posedge element_clk) begin
        element <= element_next;
      end

      assign matrix[l][r] = element;
    end
  end

  // ------------------------------------------------------------------
  // Result rows (E14)
  // ------------------------------------------------------------------

  for (genvar q = 0; q < RESULT_ROWS; q++) begin : g_result
    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic        element_clk;
      logic [31:0] element;

      mvu_icg u_gate (
        .clk     (clk),
        .en      (rr_element_en[2*q + l]),
        .test_en (test_en),
        .gclk    (element_clk)
      );

      always_ff @(posedge element_clk) begin
        if (rr_from_reduce)
          element <= red_in;
        else
          element <= rr_lane_data[32*l +: 32];
      end

      assign result[q][l] = element;
    end
  end

endmodule
