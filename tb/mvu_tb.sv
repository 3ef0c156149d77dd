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

  initial begin
    period = period_ns();
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog)
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog));
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Resets change a quarter period after a rising edge, so every sample point sees them.
  // Returns the number of the last edge before the change.
  task automatic reset_point(output longint last_edge);
    @(posedge clk);
    #(period / 4.0);
    last_edge = cycle;
  endtask

  task automatic set_resets(input logic core, input logic config_domain, output longint last_edge);
    reset_point(last_edge);
    rst_n     = core;
    cfg_rst_n = config_domain;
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
    #(period / 4.0);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    @(negedge clk);
    armed = 1'b1;
    repeat (8) @(negedge clk);
    if (test != "reset_order") begin
      set_resets(1'b1, 1'b1, released);
      expect_bundle_ready(released, "power-up reset");
      u_result.armed = 1'b1;
    end

    case (test)
      "smoke", "access", "arith", "hazards", "axi":
        u_player.play(test);
      "workload":
        u_directed.run_workload();
      "backpressure":
        u_directed.run_backpressure();
      "swap":
        u_directed.run_swap();
      "latency":
        u_directed.run_latency();
      "reset_core":
        u_resets.run_core();
      "reset_cfg":
        u_resets.run_config();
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
