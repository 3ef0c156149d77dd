// ------------------------------------------------------------------
// mvu_sync.sv: two-stage reset synchronizer
// ------------------------------------------------------------------

// rst_in_n is passed through two stages, so it asserts and releases at the
// second rising edge of clk after it changes. arst_n clears both stages at
// once, without an edge.
module mvu_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic rst_in_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = stage2;

endmodule
