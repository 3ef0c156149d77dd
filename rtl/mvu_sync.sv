// ------------------------------------------------------------------
// mvu_sync.sv: two-stage reset synchronizer
// ------------------------------------------------------------------

// Asserts as soon as arst_n falls and releases on the second rising
// edge of clk after arst_n rises.
module mvu_sync (
  input  logic clk,
  input  logic arst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // The input may itself be a synchronized reset of another domain, which
  // the linter reports as a net used both ways.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  /* verilator lint_on SYNCASYNCNET */

  assign sync_rst_n = stage2;

endmodule
