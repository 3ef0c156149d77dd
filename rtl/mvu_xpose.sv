// ------------------------------------------------------------------
// mvu_xpose.sv: column read merge and column write fan-out
// ------------------------------------------------------------------

module mvu_xpose (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // Op fields from the issue register (E1)
  input  logic              issue_r1_en,
  input  logic              issue_r1_column,
  input  logic              issue_w_en,

  // Column read: E3 contributions in, E4 merge out
  input  logic [3:0][255:0] col_rd_out,
  output logic [3:0][63:0]  col_rd_in,

  // Column write: E5 slice words in, E6 vector out
  input  logic [3:0][63:0]  col_wr_out,
  output logic [255:0]      col_wr_in
);

  // Bit k is loaded at edge Ek
  logic [3:2] column_at;
  logic [5:2] write_at;
  logic       merge_clk;
  logic       write_clk;
  logic [255:0] merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_at <= '0;
      write_at  <= '0;
    end else begin
      column_at <= {column_at[2], issue_r1_en && issue_r1_column};
      write_at  <= {write_at[4:2], issue_w_en};
    end
  end

  // E4 merge
  // Each position comes from exactly one slice and the others send zero.
  assign merged = col_rd_out[0] | col_rd_out[1] | col_rd_out[2] | col_rd_out[3];

  mvu_icg u_merge_gate (
    .clk     (clk),
    .en      (column_at[3]),
    .test_en (test_en),
    .gclk    (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    col_rd_in <= merged;
  end

  // E6 write vector
  mvu_icg u_write_gate (
    .clk     (clk),
    .en      (write_at[5]),
    .test_en (test_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    col_wr_in <= col_wr_out;
  end

endmodule
