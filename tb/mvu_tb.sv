// ------------------------------------------------------------------
// mvu_tb.sv: self-checking top-level testbench of the MVU
// ------------------------------------------------------------------

module mvu_tb;

  import mvu_tb_pkg::*;

  real    period        = 1.25;
  string  test          = "";
  longint cycle         = 0;
  longint watchdog      = 20000;
  logic   armed         = 1'b0;
  bit     clock_run     = 1'b1;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [75:0]  scan_in   = '0;
  logic [75:0]  scan_out;
  logic         cfg_phase;

  logic         bundle_valid;
  logic         bundle_ready;
  logic [127:0] bundle_data;
  logic         result_valid;
  logic         result_ready;
  logic [63:0]  result_data;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  logic [3:0]   s_axi_awid;
  logic [15:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [255:0] s_axi_wdata;
  logic [31:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [3:0]   s_axi_arid;
  logic [15:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [3:0]   s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  mvu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bundle_valid   (bundle_valid),
    .bundle_ready   (bundle_ready),
    .bundle_data    (bundle_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .cfg_phase      (cfg_phase),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready)
  );

  // ------------------------------------------------------------------
  // Bench
  // ------------------------------------------------------------------

  mvu_tb_bundle u_bundle (
    .clk          (clk),
    .cycle        (cycle),
    .bundle_ready (bundle_ready),
    .bundle_valid (bundle_valid),
    .bundle_data  (bundle_data)
  );

  mvu_tb_result u_result (
    .clk          (clk),
    .cycle        (cycle),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready)
  );

  mvu_tb_axi u_axi (
    .clk           (clk),
    .cycle         (cycle),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  mvu_tb_axil u_axil (
    .clk            (clk),
    .cycle          (cycle),
    .cfg_phase      (cfg_phase),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  mvu_tb_protocol u_protocol (
    .clk            (clk),
    .cycle          (cycle),
    .armed          (armed),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .bundle_ready   (bundle_ready),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  mvu_tb_player u_player (
    .clk (clk)
  );

  mvu_tb_directed u_directed (
    .clk   (clk),
    .cycle (cycle)
  );

  mvu_tb_resets u_resets (
    .clk (clk)
  );

  // ------------------------------------------------------------------
  // Clock, edge count and watchdog
  // ------------------------------------------------------------------

  // Times of the last rising edge of clk and of cfg_clk, for the checks that
  // every ready and valid output changes only just after an edge of its clock
  realtime rise_time     = -1.0;
  realtime cfg_rise_time = -1.0;

  // Clearing clock_run holds clk low from its next falling edge on.
  initial begin
    period = period_ns();
    forever begin
      #(period / 2.0);
      if (clk) begin
        clk = 1'b0;
      end else if (clock_run) begin
        count_reset_edges();
        rise_time = $realtime;
        if (cfg_phase === 1'b1)
          cfg_rise_time = $realtime;
        clk = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog)
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog));
  end

  // ------------------------------------------------------------------
  // Reset tracking
  // ------------------------------------------------------------------

  // A reset of one domain alone begins at the second rising edge of its clock
  // after the pin falls. A core reset lowers the AXI4-Lite readies at the
  // second cfg_clk edge after that. Counted just before each rising edge of clk.
  int     core_low_edges   = 0;
  int     config_low_edges = 0;
  int     lite_core_edges  = 0;
  longint core_begin       = -1;
  longint config_begin     = -1;
  longint lite_begin       = -1;

  task automatic count_reset_edges();
    longint edge_number;
    bit     cfg_edge;

    edge_number = cycle + 1;
    cfg_edge    = cfg_phase === 1'b1;

    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges == 2)
        core_begin = edge_number;
      if (cfg_edge && core_low_edges > 2) begin
        lite_core_edges++;
        if (lite_core_edges == 2)
          lite_begin = edge_number;
      end
    end else begin
      core_low_edges  = 0;
      lite_core_edges = 0;
    end

    if (!cfg_rst_n) begin
      if (cfg_edge) begin
        config_low_edges++;
        if (config_low_edges == 2)
          config_begin = edge_number;
      end
    end else if (cfg_edge) begin
      config_low_edges = 0;
    end
  endtask

  function automatic bit core_held();
    return !rst_n && core_low_edges >= 2;
  endfunction

  // The pin of a two-cycle configuration reset can rise a quarter cycle after
  // the edge at which the reset begins, before any sample point. The reset is
  // taken as held up to the next cfg_clk edge, which its synchronizer
  // reaches before it can release.
  function automatic bit config_held();
    return config_low_edges >= 2;
  endfunction

  function automatic bit lite_held();
    return !rst_n && lite_core_edges >= 2;
  endfunction

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Resets change a fraction of a period after a rising edge, a quarter unless
  // told otherwise, and never at an edge. Returns the number of that edge.
  task automatic reset_point(output longint last_edge, input real fraction = 0.25);
    @(posedge clk);
    #(fraction * period);
    last_edge = cycle;
  endtask

  task automatic set_resets(input logic core, input logic config_domain, output longint last_edge,
                            input real fraction = 0.25);
    reset_point(last_edge, fraction);
    rst_n     = core;
    cfg_rst_n = config_domain;
  endtask

  // Changes the pins at once, wherever in the cycle the caller stands.
  task automatic set_resets_now(input logic core, input logic config_domain, output longint last_edge);
    last_edge = cycle;
    rst_n     = core;
    cfg_rst_n = config_domain;
  endtask

  // Waits until the reset of one domain, whose pin fell after edge last_edge,
  // has begun, and returns the edge at which it began. Fails if that is not the
  // second edge of the domain's clock after the pin fell.
  task automatic reset_begun(input bit core, input longint last_edge, output longint begin_edge);
    longint expected;
    int     cfg_edges;

    expected  = -1;
    cfg_edges = 0;
    for (longint t = last_edge + 1; expected < 0; t++) begin
      @(posedge clk);
      if (core && t == last_edge + 2)
        expected = t;
      if (!core && cfg_rise_time == $realtime) begin
        cfg_edges++;
        if (cfg_edges == 2)
          expected = t;
      end
      if (t > last_edge + 8)
        fail("bench: no cfg_clk edge after a configuration reset");
    end
    begin_edge = core ? core_begin : config_begin;
    if (begin_edge != expected)
      fail($sformatf("bench: reset tracking gave edge %0d, expected %0d", begin_edge, expected));
    #(0.05 * period);
  endtask

  // Waits for bundle_ready after both resets are released at last_edge.
  task automatic expect_bundle_ready(input longint last_edge, input string where);
    while (1) begin
      @(negedge clk);
      #(0.4 * period);
      if (bundle_ready)
        break;
      if (cycle + 1 > last_edge + 9)
        fail($sformatf("%s: bundle_ready not high within 8 cycles of the reset release", where));
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    longint released;

    if (!$value$plusargs("test=%s", test))
      fail("no +test=NAME given");
    $display("[%0t] run %s, clk period %0.3f ns", $time, test, period_ns());

    // The reset pins fall after time zero so that every asynchronous reset sees an edge
    // from a random start. Outputs are judged from the first falling edge after that.
    // The release-order run holds the clock while the pins fall.
    clock_run = test != "reset_order";
    #(period / 4.0);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    if (!clock_run)
      u_resets.stopped_clock("power-up");
    @(negedge clk);
    armed = 1'b1;
    repeat (8) @(negedge clk);
    if (test != "reset_order") begin
      set_resets(1'b1, 1'b1, released);
      expect_bundle_ready(released, "power-up reset");
      u_result.armed = 1'b1;
    end

    case (test)
      "smoke", "access", "arith":
        u_player.play(test);
      "axi": begin
        u_player.play(test);
        u_directed.run_read_pairs();
      end
      "hazards": begin
        u_player.play(test);
        u_directed.run_hold_distances();
      end
      "workload":
        u_directed.run_workload();
      "backpressure":
        u_directed.run_backpressure();
      "swap":
        u_directed.run_swap();
      "latency":
        u_directed.run_latency();
      "reset_core": begin
        u_resets.run_core();
        u_resets.run_swap_at_reset();
      end
      "reset_swap":
        u_resets.run_swap_at_reset();
      "reset_cfg": begin
        u_resets.run_config();
        u_resets.run_swap_at_config_reset();
      end
      "reset_cfg_swap":
        u_resets.run_swap_at_config_reset();
      "reset_order":
        u_resets.run_order();
      default:
        fail({"unknown run ", test});
    endcase

    // nothing further may arrive
    u_player.drain({test, " end"});
    repeat (40) @(negedge clk);
    if (result_valid)
      fail($sformatf("unexpected result %016h left at the end", result_data));
    if (u_result.expected.size() != 0)
      fail($sformatf("%0d expected results never arrived", u_result.expected.size()));
    $display("[%0t] %0d results checked in %0d cycles", $time, u_result.checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
