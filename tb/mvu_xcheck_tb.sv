// ------------------------------------------------------------------
// mvu_xcheck_tb.sv: four-state reset check of the control outputs
// ------------------------------------------------------------------

`timescale 1ns/1ps

module mvu_xcheck_tb;

  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;
  int   order     = 0;
  int   errors    = 0;

  always #0.625 clk = ~clk;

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

  task automatic sample(input string phase, input logic [11:0] held_low);
    if ($isunknown(control)) begin
      $display("unknown control output %s: %b", phase, control);
      errors++;
    end else if ((handshakes & held_low) !== '0) begin
      $display("handshake high %s: %b", phase, handshakes);
      errors++;
    end
  endtask

  // ------------------------------------------------------------------
  // Release orders: 0 together, 1 configuration first, 2 core first,
  // 3 core reset left unknown (must fail)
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

    if (errors == 0 && bundle_ready === 1'b1)
      $display("XCHECK PASS order %0d", order);
    else
      $display("XCHECK FAIL order %0d: %0d samples failed, bundle_ready %b", order, errors, bundle_ready);
    $finish;
  end

endmodule
