// ------------------------------------------------------------------
// mvu_tb_protocol.sv: port protocol and reset checks
// ------------------------------------------------------------------

module mvu_tb_protocol (
  input  logic         clk,
  input  longint       cycle,
  input  logic         armed,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         cfg_phase,

  input  logic         bundle_ready,
  input  logic         result_valid,
  input  logic         result_ready,
  input  logic [63:0]  result_data,

  input  logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  input  logic         s_axi_wready,
  input  logic [3:0]   s_axi_bid,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  input  logic [3:0]   s_axi_rid,
  input  logic [255:0] s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rlast,
  input  logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         s_axil_awvalid,
  input  logic         s_axil_awready,
  input  logic         s_axil_wready,
  input  logic [1:0]   s_axil_bresp,
  input  logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic         s_axil_arvalid,
  input  logic         s_axil_arready,
  input  logic [31:0]  s_axil_rdata,
  input  logic [1:0]   s_axil_rresp,
  input  logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  import mvu_tb_pkg::*;

  real         sample_delay = 0.5;
  int          running      = 0;
  int          axi_writes   = 0;
  int          axi_reads    = 0;
  int          axil_writes  = 0;
  int          axil_reads   = 0;
  bit          have_last    = 1'b0;
  logic        last_phase   = 1'b0;
  logic        last_result_hold;
  logic [63:0] last_result_data;
  logic        last_b_hold;
  logic [5:0]  last_b;
  logic        last_r_hold;
  logic [262:0] last_r;
  logic [40:0] last_axil;
  logic        lite_b_hold   = 1'b0;
  logic        lite_r_hold   = 1'b0;
  logic        lite_b_due    = 1'b0;
  logic        lite_r_due    = 1'b0;
  logic [1:0]  lite_b;
  logic [33:0] lite_r;

  initial sample_delay = 0.4 * period_ns();

  function automatic logic [40:0] axil_outputs();
    return {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp,
            s_axil_rvalid, s_axil_rresp, s_axil_rdata};
  endfunction

  // ------------------------------------------------------------------
  // Ready and valid outputs change only just after an edge of their clock
  // ------------------------------------------------------------------

  // Only while both reset pins are low may they change at other times, and then only fall.
  logic [6:0] core_flags;
  logic [4:0] lite_flags;
  logic [6:0] last_core_flags = '0;
  logic [4:0] last_lite_flags = '0;

  assign core_flags = {bundle_ready, result_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                       s_axi_rvalid};
  assign lite_flags = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};

  always @(core_flags) begin
    if (armed) begin
      if ((rst_n || cfg_rst_n) && $realtime != mvu_tb.rise_time)
        fail($sformatf("ready or valid changed between clk edges (bundle_ready, result_valid, AXI4 aw/w/b/ar/r: %07b to %07b)",
                       last_core_flags, core_flags));
      if (!rst_n && !cfg_rst_n && (core_flags & ~last_core_flags) != '0)
        fail($sformatf("ready or valid rose while both reset pins are low (%07b to %07b)", last_core_flags,
                       core_flags));
    end
    last_core_flags = core_flags;
  end

  always @(lite_flags) begin
    if (armed) begin
      if ((rst_n || cfg_rst_n) && $realtime != mvu_tb.cfg_rise_time)
        fail($sformatf("AXI4-Lite ready or valid changed between cfg_clk edges (aw/w/ar/b/r: %05b to %05b)",
                       last_lite_flags, lite_flags));
      if (!rst_n && !cfg_rst_n && (lite_flags & ~last_lite_flags) != '0)
        fail($sformatf("AXI4-Lite ready or valid rose while both reset pins are low (%05b to %05b)",
                       last_lite_flags, lite_flags));
    end
    last_lite_flags = lite_flags;
  end

  // ------------------------------------------------------------------
  // Checks at the sample point before each rising edge
  // ------------------------------------------------------------------

  always begin
    bit both_low;
    bit core_held;
    bit config_held;
    bit lite_held;

    @(negedge clk);
    #(sample_delay);
    both_low    = !rst_n && !cfg_rst_n;
    core_held   = mvu_tb.core_held();
    config_held = mvu_tb.config_held();
    lite_held   = mvu_tb.lite_held();
    if (armed) begin

      // unknown control outputs
      if ($isunknown({bundle_ready, result_valid, cfg_phase, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                      s_axil_arready, s_axil_rvalid}))
        fail("a control output is unknown");

      // both pins low
      if (both_low && {core_flags, lite_flags} != '0)
        fail($sformatf("both reset pins low: a ready or valid is high (%07b %05b)", core_flags, lite_flags));

      // outputs held by the core reset, from the edge at which it began
      if (core_held && {bundle_ready, result_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                        s_axi_arready, s_axi_rvalid} != '0)
        fail($sformatf("core reset: a ready or valid is high after edge %0d, where the reset began at %0d (bundle_ready %b result_valid %b AXI4 aw/w/b/ar/r %b%b%b%b%b)",
                       cycle, mvu_tb.core_begin, bundle_ready, result_valid, s_axi_awready, s_axi_wready,
                       s_axi_bvalid, s_axi_arready, s_axi_rvalid));
      if (lite_held && {s_axil_awready, s_axil_wready, s_axil_arready} != '0)
        fail($sformatf("core reset: an AXI4-Lite ready is high after edge %0d, where it fell at %0d (aw/w/ar %b%b%b)",
                       cycle, mvu_tb.lite_begin, s_axil_awready, s_axil_wready, s_axil_arready));

      // outputs held by the configuration reset, from the edge at which it began
      if (config_held && {bundle_ready, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                          s_axil_rvalid} != '0)
        fail($sformatf("configuration reset: a ready or valid is high after edge %0d, where the reset began at %0d (bundle_ready %b AXI4-Lite aw/w/ar/b/r %b%b%b%b%b)",
                       cycle, mvu_tb.config_begin, bundle_ready, s_axil_awready, s_axil_wready, s_axil_arready,
                       s_axil_bvalid, s_axil_rvalid));

      // cfg_clk runs unless both resets are low
      if (!rst_n && !cfg_rst_n) begin
        if (running < 0 && cfg_phase)
          fail("cfg_phase high while both resets hold the divider");
        running = running > 0 ? -1 : running - 1;
      end else begin
        if (running > 4 && cfg_phase == last_phase)
          fail($sformatf("cfg_phase did not alternate at edge %0d", cycle + 1));
        running = running < 0 ? 1 : running + 1;
      end

      // AXI4-Lite outputs change only at cfg_clk edges unless both pins are low
      if (have_last && !both_low && !last_phase && axil_outputs() != last_axil)
        fail($sformatf("AXI4-Lite output changed between cfg_clk edges at edge %0d", cycle));
      if (!both_low && s_axil_awready != s_axil_wready)
        fail("AXI4-Lite awready and wready differ");

      // a valid result holds with its data until a core reset begins
      if (have_last && !both_low && !core_held && last_result_hold &&
          !(result_valid && result_data == last_result_data))
        fail("result_valid fell or result_data changed before result_ready");

      // AXI4 responses hold with their payload until a core reset begins
      if (have_last && !both_low && !core_held && last_b_hold &&
          !(s_axi_bvalid && {s_axi_bid, s_axi_bresp} == last_b))
        fail("AXI4 BVALID fell or B payload changed before BREADY");
      if (have_last && !both_low && !core_held && last_r_hold &&
          !(s_axi_rvalid && {s_axi_rid, s_axi_rresp, s_axi_rlast, s_axi_rdata} == last_r))
        fail("AXI4 RVALID fell or R payload changed before RREADY");

      // Responses only for accepted requests, and one read burst at a time.
      // Bursts stay open across a core reset alone, so only both pins low
      // clear the count.
      if (both_low) begin
        axi_writes = 0;
        axi_reads  = 0;
      end else begin
        if (s_axi_arvalid && s_axi_arready && axi_reads > int'(s_axi_rvalid && s_axi_rready && s_axi_rlast))
          fail($sformatf("AXI4 read address taken at edge %0d while a read burst is open", cycle + 1));
        if (s_axi_awvalid && s_axi_awready)
          axi_writes++;
        if (s_axi_arvalid && s_axi_arready)
          axi_reads++;
        if (s_axi_bvalid && axi_writes == 0)
          fail("AXI4 BVALID with no write burst accepted");
        if (s_axi_rvalid && axi_reads == 0)
          fail("AXI4 RVALID with no read burst accepted");
        if (s_axi_bvalid && s_axi_bready)
          axi_writes--;
        if (s_axi_rvalid && s_axi_rready && s_axi_rlast)
          axi_reads--;
      end
      // AXI4-Lite responses follow on the next cfg_clk edge and hold until taken.
      // A configuration reset drops what is pending at the edge at which it begins.
      if (both_low || config_held) begin
        lite_b_hold = 1'b0;
        lite_r_hold = 1'b0;
        lite_b_due  = 1'b0;
        lite_r_due  = 1'b0;
      end else if (cfg_phase) begin
        if (lite_b_due && !s_axil_bvalid)
          fail("AXI4-Lite write response not given on the cfg_clk edge after the request");
        if (lite_r_due && !s_axil_rvalid)
          fail("AXI4-Lite read response not given on the cfg_clk edge after the request");
        if (lite_b_hold && !(s_axil_bvalid && s_axil_bresp == lite_b))
          fail("AXI4-Lite BVALID fell or BRESP changed before BREADY");
        if (lite_r_hold && !(s_axil_rvalid && {s_axil_rresp, s_axil_rdata} == lite_r))
          fail("AXI4-Lite RVALID fell or R payload changed before RREADY");
        lite_b_due  = s_axil_awvalid && s_axil_awready;
        lite_r_due  = s_axil_arvalid && s_axil_arready;
        lite_b_hold = s_axil_bvalid && !s_axil_bready;
        lite_r_hold = s_axil_rvalid && !s_axil_rready;
        lite_b      = s_axil_bresp;
        lite_r      = {s_axil_rresp, s_axil_rdata};
      end
      if (both_low || config_held) begin
        axil_writes = 0;
        axil_reads  = 0;
      end else if (cfg_phase) begin
        if (s_axil_awvalid && s_axil_awready)
          axil_writes++;
        if (s_axil_arvalid && s_axil_arready)
          axil_reads++;
        if (s_axil_bvalid && axil_writes == 0)
          fail("AXI4-Lite BVALID with no write accepted");
        if (s_axil_rvalid && axil_reads == 0)
          fail("AXI4-Lite RVALID with no read accepted");
        if (s_axil_bvalid && s_axil_bready)
          axil_writes--;
        if (s_axil_rvalid && s_axil_rready)
          axil_reads--;
      end

      have_last        = 1'b1;
      last_phase       = cfg_phase;
      last_axil        = axil_outputs();
      last_result_hold = result_valid && !result_ready;
      last_result_data = result_data;
      last_b_hold      = s_axi_bvalid && !s_axi_bready;
      last_b           = {s_axi_bid, s_axi_bresp};
      last_r_hold      = s_axi_rvalid && !s_axi_rready;
      last_r           = {s_axi_rid, s_axi_rresp, s_axi_rlast, s_axi_rdata};
    end
  end

endmodule
