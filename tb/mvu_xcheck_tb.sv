// ------------------------------------------------------------------
// mvu_xcheck_tb.sv: four-state reset check of the control outputs
// ------------------------------------------------------------------

`timescale 1ns/1ps

module mvu_xcheck_tb;

  logic clk       = 1'b0;
  logic clk_on    = 1'b1;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;
  int   order     = 0;
  int   errors    = 0;

  always #0.625 if (clk_on) clk = ~clk;

  // ------------------------------------------------------------------
  // Design, with every request input idle
  // ------------------------------------------------------------------

  logic         bundle_ready;
  logic         result_valid;
  logic         cfg_phase;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic         s_axi_rlast;
  logic [75:0]  scan_out;
  logic [63:0]  result_data;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_bresp;
  logic [1:0]   s_axil_rresp;
  logic [3:0]   s_axi_bid;
  logic [3:0]   s_axi_rid;
  logic [1:0]   s_axi_bresp;
  logic [1:0]   s_axi_rresp;
  logic [255:0] s_axi_rdata;

  mvu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (76'd0),
    .scan_out       (scan_out),
    .bundle_valid   (1'b0),
    .bundle_ready   (bundle_ready),
    .bundle_data    (128'd0),
    .result_valid   (result_valid),
    .result_ready   (1'b1),
    .result_data    (result_data),
    .cfg_phase      (cfg_phase),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axi_awid     (4'd0),
    .s_axi_awaddr   (16'd0),
    .s_axi_awlen    (8'd0),
    .s_axi_awsize   (3'd0),
    .s_axi_awburst  (2'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (256'd0),
    .s_axi_wstrb    (32'd0),
    .s_axi_wlast    (1'b0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_arid     (4'd0),
    .s_axi_araddr   (16'd0),
    .s_axi_arlen    (8'd0),
    .s_axi_arsize   (3'd0),
    .s_axi_arburst  (2'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1)
  );

  // Control outputs: every ready, valid and last
  wire [14:0] control = {bundle_ready, result_valid, cfg_phase,
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                         s_axi_rlast, scan_out[0]};

  // Handshakes held low by a reset
  wire [11:0] handshakes = {bundle_ready, result_valid,
                            s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                            s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};

  // A core reset holds them all; a configuration reset holds bundle_ready
  // and the AXI4-Lite side only, since the AXI4 slave is in the core domain.
  localparam logic [11:0] ALL_LOW    = 12'hfff;
  localparam logic [11:0] CONFIG_LOW = 12'b1_0_11111_00000;
  localparam logic [11:0] NONE_LOW   = 12'h000;

  // Readies that are high in an idle unit, and those of them that a core
  // reset lowers on clk and on cfg_clk, and that a configuration reset lowers
  localparam logic [11:0] IDLE_HIGH  = 12'b1_0_00010_10010;
  localparam logic [11:0] CORE_CLK   = 12'b1_0_00000_10010;
  localparam logic [11:0] CORE_CFG   = 12'b0_0_00010_00000;
  localparam logic [11:0] CONFIG_CFG = 12'b1_0_00010_00000;

  task automatic sample(input string phase, input logic [11:0] held_low);
    if ($isunknown(control)) begin
      $display("unknown control output %s: %b", phase, control);
      errors++;
    end else if ((handshakes & held_low) !== '0) begin
      $display("handshake high %s: %b", phase, handshakes);
      errors++;
    end
  endtask

  // The idle readies must show exactly the expected ones low
  task automatic expect_idle(input string phase, input logic [11:0] low);
    if ($isunknown(control)) begin
      $display("unknown control output %s: %b", phase, control);
      errors++;
    end else if ((handshakes & IDLE_HIGH) !== (IDLE_HIGH & ~low)) begin
      $display("idle readies %s: %b, expected %b", phase, handshakes & IDLE_HIGH, IDLE_HIGH & ~low);
      errors++;
    end
  endtask

  // Waits for the next rising edge of clk and tells whether cfg_clk rose too
  task automatic next_edge(output logic cfg_edge);
    cfg_edge = cfg_phase;
    @(posedge clk);
    #0.1;
  endtask

  // ------------------------------------------------------------------
  // One domain's reset alone begins at the second edge of its clock after
  // the pin falls, and both pins low lower every handshake at once
  // ------------------------------------------------------------------

  task automatic core_alone();
    logic cfg_edge;
    int   cfg_edges;

    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    expect_idle("as rst_n falls", '0);
    next_edge(cfg_edge);
    expect_idle("one clk edge after rst_n fell", '0);
    next_edge(cfg_edge);
    expect_idle("two clk edges after rst_n fell", CORE_CLK);

    cfg_edges = 0;
    while (cfg_edges < 2) begin
      next_edge(cfg_edge);
      cfg_edges += int'(cfg_edge);
      expect_idle("in a core reset", (cfg_edges < 2) ? CORE_CLK : (CORE_CLK | CORE_CFG));
    end
    repeat (8) begin
      @(negedge clk);
      expect_idle("in a core reset", CORE_CLK | CORE_CFG);
    end
    rst_n = 1'b1;
  endtask

  task automatic config_alone();
    logic cfg_edge;
    int   cfg_edges;

    @(negedge clk);
    cfg_rst_n = 1'b0;
    #0.1;
    expect_idle("as cfg_rst_n falls", '0);

    cfg_edges = 0;
    while (cfg_edges < 2) begin
      next_edge(cfg_edge);
      cfg_edges += int'(cfg_edge);
      expect_idle("in a configuration reset", (cfg_edges < 2) ? '0 : CONFIG_CFG);
    end
    repeat (8) begin
      @(negedge clk);
      expect_idle("in a configuration reset", CONFIG_CFG);
    end
    cfg_rst_n = 1'b1;
  endtask

  // The clock stops while both pins are low, and the handshakes must stay low
  task automatic both_pins();
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    cfg_rst_n = 1'b0;
    #0.1;
    sample("as both pins fall", ALL_LOW);
    clk_on = 1'b0;
    repeat (10) begin
      #2.0;
      sample("with both pins low and the clock stopped", ALL_LOW);
    end
    clk_on = 1'b1;
    repeat (4) begin
      @(negedge clk);
      sample("with both pins low", ALL_LOW);
    end
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Orders: 0 released together, 1 configuration first, 2 core first,
  // 3 core reset left unknown (must fail), then from a running unit
  // 4 core reset alone, 5 configuration reset alone, 6 both pins
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("order=%d", order));
    if (order == 3)
      rst_n = 1'bx;

    repeat (8) @(negedge clk);
    sample("while both resets are low", ALL_LOW);

    case (order)
      1: begin
        cfg_rst_n = 1'b1;
        repeat (12) begin
          @(negedge clk);
          sample("with the core still in reset", ALL_LOW);
        end
        rst_n = 1'b1;
      end
      2: begin
        rst_n = 1'b1;
        repeat (12) begin
          @(negedge clk);
          sample("with the configuration still in reset", CONFIG_LOW);
        end
        cfg_rst_n = 1'b1;
      end
      default: begin
        cfg_rst_n = 1'b1;
        if (order != 3)
          rst_n = 1'b1;
      end
    endcase

    repeat (16) @(negedge clk);
    repeat (32) begin
      @(negedge clk);
      sample("after release", NONE_LOW);
    end

    if (order >= 4) begin
      expect_idle("before the reset", '0);
      case (order)
        4:       core_alone();
        5:       config_alone();
        default: both_pins();
      endcase
      repeat (16) @(negedge clk);
      repeat (16) begin
        @(negedge clk);
        expect_idle("after the reset", '0);
      end
    end

    if (errors == 0 && bundle_ready === 1'b1)
      $display("XCHECK PASS order %0d", order);
    else
      $display("XCHECK FAIL order %0d: %0d samples failed, bundle_ready %b", order, errors, bundle_ready);
    $finish;
  end

endmodule
