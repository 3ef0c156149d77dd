// ------------------------------------------------------------------
// mvu_clkrst.sv: clock divider, reset synchronizers, test enable
// ------------------------------------------------------------------

module mvu_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic cfg_clk,
  output logic core_rst_n,
  output logic cfg_sync_rst_n,
  output logic core_cfg_rst_n,
  output logic both_rst_n,
  output logic cfg_phase,
  output logic test_en
);

  logic pins_low_n;
  logic phase;

  assign test_en = scan_en | test_mode;

  // Every synchronizer is cleared at once only while both pins are low. A
  // reset of one domain alone is sampled like data and begins at a clock
  // edge, so the logic and the readies of its ports change together.
  assign pins_low_n = rst_n | cfg_rst_n;

  // Divider
  // The divider stops only while both pins are low, so a core reset alone
  // keeps cfg_clk running and the configuration synchronizer can release.
  mvu_sync u_div_rst_sync (
    .clk        (clk),
    .arst_n     (pins_low_n),
    .rst_in_n   (1'b1),
    .sync_rst_n (both_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  mvu_icg u_cfg_div (
    .clk     (clk),
    .en      (phase),
    .test_en (test_en),
    .gclk    (cfg_clk)
  );

  assign cfg_phase = phase;

  // Domain resets
  mvu_sync u_rst_sync (
    .clk        (clk),
    .arst_n     (pins_low_n),
    .rst_in_n   (rst_n),
    .sync_rst_n (core_rst_n)
  );

  mvu_sync u_cfg_rst_sync (
    .clk        (cfg_clk),
    .arst_n     (pins_low_n),
    .rst_in_n   (cfg_rst_n),
    .sync_rst_n (cfg_sync_rst_n)
  );

  // Core reset as the AXI4-Lite port sees it
  // A core reset that lasts only the clk cycle after a cfg_clk edge is held
  // over the next cfg_clk edge, because u_core_cfg_sync samples at cfg_clk
  // edges alone and would miss it.
  logic core_hold_n;
  logic core_seen_n;

  always_ff @(posedge clk) begin
    core_hold_n <= phase || core_rst_n;
  end

  assign core_seen_n = core_rst_n && core_hold_n;

  mvu_sync u_core_cfg_sync (
    .clk        (cfg_clk),
    .arst_n     (pins_low_n),
    .rst_in_n   (core_seen_n),
    .sync_rst_n (core_cfg_rst_n)
  );

endmodule
