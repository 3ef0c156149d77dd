// ------------------------------------------------------------------
// mvu_scan_tb.sv: scan shift through every chain of a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module mvu_scan_tb;

  `include "scan_sizes.svh"

  // Stream layout
  // The walking one follows a flush of zeros longer than any chain, and the
  // random bits follow it at once. The first change at a scan output is
  // therefore the walking one, which gives the measured length.
  localparam int FLUSH  = MAX_LENGTH + 1;
  localparam int RANDOM = MAX_LENGTH + 32;
  localparam int CYCLES = FLUSH + 1 + RANDOM + MAX_LENGTH;

  // Shift mode with both resets released
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 cfg_rst_n = 1'b1;
  logic                 scan_en = 1'b1;
  logic                 test_mode = 1'b1;
  logic [SCAN_BITS-1:0] scan_in = '0;
  wire  [SCAN_BITS-1:0] scan_out;

  `include "scan_dut.svh"

  // 100 MHz shift clock
  always #5 clk = !clk;

  int                   length [SCAN_BITS];
  int                   inversions [SCAN_BITS];
  string                label [SCAN_BITS];
  logic [SCAN_BITS-1:0] stimulus [CYCLES];
  logic [SCAN_BITS-1:0] observed [CYCLES];

  `include "scan_chains.svh"

  integer seed;
  int     failures;

  initial begin
    load_chains();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Stimulus
    for (int t = 0; t < CYCLES; t++) begin
      for (int bit_index = 0; bit_index < SCAN_BITS; bit_index++) begin
        if (t == FLUSH)
          stimulus[t][bit_index] = 1'b1;
        else if (t > FLUSH && t <= FLUSH + RANDOM)
          stimulus[t][bit_index] = $random(seed);
        else
          stimulus[t][bit_index] = 1'b0;
      end
    end

    // Shift
    // The output is sampled before the rising edge that takes the next
    // input, so a bit applied in cycle t appears in cycle t + length.
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      scan_in = stimulus[t];
    end

    // Check
    failures = 0;
    $display("SCAN %-4s %-20s %6s %10s %8s %9s %7s %7s %s", "bit", "chain", "flops", "inversions",
             "measured", "polarity", "errors", "unknown", "result");
    for (int bit_index = 0; bit_index < SCAN_BITS; bit_index++) begin
      int   measured;
      int   errors;
      int   unknown;
      logic expected;
      logic inverting;
      logic arrival;

      measured = -1;
      for (int t = FLUSH; t < CYCLES && measured < 0; t++)
        if (observed[t][bit_index] !== observed[FLUSH][bit_index])
          measured = t - FLUSH;
      arrival = measured >= 0 ? observed[FLUSH + measured][bit_index] : 1'bx;
      inverting = inversions[bit_index] % 2;

      errors = 0;
      unknown = 0;
      for (int t = length[bit_index]; t < CYCLES; t++) begin
        expected = stimulus[t - length[bit_index]][bit_index] ^ inverting;
        if (observed[t][bit_index] === 1'bx || observed[t][bit_index] === 1'bz)
          unknown++;
        else if (observed[t][bit_index] !== expected)
          errors++;
      end

      if (length[bit_index] > 0 && measured == length[bit_index] && arrival === !inverting &&
          errors == 0 && unknown == 0) begin
        $display("SCAN %-4d %-20s %6d %10d %8d %9s %7d %7d PASS", bit_index, label[bit_index],
                 length[bit_index], inversions[bit_index], measured,
                 inverting ? "inverted" : "true", errors, unknown);
      end else begin
        failures++;
        $display("SCAN %-4d %-20s %6d %10d %8d %9s %7d %7d FAIL", bit_index, label[bit_index],
                 length[bit_index], inversions[bit_index], measured,
                 arrival === 1'b0 ? "inverted" : arrival === 1'b1 ? "true" : "none", errors, unknown);
      end
    end

    if (failures == 0)
      $display("SCAN_SHIFT PASS %0d chains, %0d cycles", SCAN_BITS, CYCLES);
    else
      $display("SCAN_SHIFT FAIL %0d of %0d chains", failures, SCAN_BITS);
    $finish;
  end

endmodule
