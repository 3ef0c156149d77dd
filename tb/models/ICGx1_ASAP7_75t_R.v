// ------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v: behavioural clock gate for RTL simulation
// ------------------------------------------------------------------

// Stands in for the kit cell in the project's own simulations only.
// Sign-off supplies its own model from the cell's Liberty.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // The enable latch is the cell's function.
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
