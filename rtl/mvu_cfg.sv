// ------------------------------------------------------------------
// mvu_cfg.sv: AXI4-Lite slave and configuration registers
// ------------------------------------------------------------------

module mvu_cfg
  import mvu_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_cfg_rst_n,
  input  logic        test_en,

  // AXI4-Lite
  // Byte offsets are word aligned, and only the register fields are stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Register fields
  output logic [4:0]  elem_shift,
  output logic [4:0]  scal_shift,
  output logic        swap_request,
  input  logic        cbuf_active,
  input  logic        idle
);

  // ------------------------------------------------------------------
  // Handshakes
  // ------------------------------------------------------------------

  // Both domains must be out of reset, because CBUF acts on the core
  logic both_out;
  logic write_ready;
  logic b_valid_q;
  logic r_valid_q;
  logic write_hs;
  logic read_hs;

  assign both_out = cfg_rst_n && core_cfg_rst_n;

  assign s_axil_awready = write_ready && both_out;
  assign s_axil_wready  = write_ready && both_out;
  assign s_axil_arready = !r_valid_q && both_out;
  assign s_axil_bvalid  = b_valid_q && cfg_rst_n;
  assign s_axil_rvalid  = r_valid_q && cfg_rst_n;

  assign write_hs = s_axil_awvalid && s_axil_awready && s_axil_wvalid;
  assign read_hs  = s_axil_arvalid && s_axil_arready;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      b_valid_q   <= 1'b0;
      r_valid_q   <= 1'b0;
    end else begin
      if (write_hs) begin
        write_ready <= 1'b0;
      end else if (s_axil_awvalid && s_axil_wvalid && !b_valid_q) begin
        write_ready <= 1'b1;
      end
      if (write_hs) begin
        b_valid_q <= 1'b1;
      end else if (s_axil_bready) begin
        b_valid_q <= 1'b0;
      end
      if (read_hs) begin
        r_valid_q <= 1'b1;
      end else if (s_axil_rready) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  logic [9:0] write_offset;
  logic       write_scale;
  logic       write_cbuf;
  logic       elem_clk;
  logic       scal_clk;

  assign write_offset = s_axil_awaddr[11:2];
  assign write_scale  = write_hs && (write_offset == 10'd1);
  assign write_cbuf   = write_hs && (write_offset == 10'd2);

  mvu_icg u_elem_gate (
    .clk     (cfg_clk),
    .en      ((write_scale && s_axil_wstrb[0]) || !cfg_rst_n),
    .test_en (test_en),
    .gclk    (elem_clk)
  );

  always_ff @(posedge elem_clk) begin
    if (!cfg_rst_n) begin
      elem_shift <= 5'd0;
    end else begin
      elem_shift <= s_axil_wdata[4:0];
    end
  end

  mvu_icg u_scal_gate (
    .clk     (cfg_clk),
    .en      ((write_scale && s_axil_wstrb[1]) || !cfg_rst_n),
    .test_en (test_en),
    .gclk    (scal_clk)
  );

  always_ff @(posedge scal_clk) begin
    if (!cfg_rst_n) begin
      scal_shift <= 5'd0;
    end else begin
      scal_shift <= s_axil_wdata[12:8];
    end
  end

  // ACTIVE lies in the core domain. A swap is requested for one cfg_clk
  // cycle after the write handshake and taken on the clk edge inside it.
  // The request is held low until the configuration domain leaves reset,
  // because cfg_clk is stopped while both pins are low, so the request
  // register keeps its power-up value until then, and a core domain that
  // is released first would take a swap from it.
  logic swap_q;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      swap_q <= 1'b0;
    end else begin
      swap_q <= write_cbuf && s_axil_wstrb[0] && s_axil_wdata[1];
    end
  end

  assign swap_request = swap_q && cfg_rst_n;

  // ------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------

  logic [9:0]  read_offset;
  logic [31:0] read_value;
  logic        read_err;
  logic        rdata_clk;

  assign read_offset = s_axil_araddr[11:2];

  always_comb begin
    read_err = 1'b0;
    case (read_offset)
      10'd0:   read_value = ID_VALUE;
      10'd1:   read_value = {19'd0, scal_shift, 3'd0, elem_shift};
      10'd2:   read_value = {31'd0, cbuf_active};
      10'd3:   read_value = {31'd0, idle};
      default: begin
        read_value = 32'd0;
        read_err   = 1'b1;
      end
    endcase
  end

  logic bresp_clk;

  mvu_icg u_bresp_gate (
    .clk     (cfg_clk),
    .en      (write_hs || !cfg_rst_n),
    .test_en (test_en),
    .gclk    (bresp_clk)
  );

  always_ff @(posedge bresp_clk) begin
    if (!cfg_rst_n) begin
      s_axil_bresp <= RESP_OKAY;
    end else begin
      s_axil_bresp <= (write_scale || write_cbuf) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  mvu_icg u_rdata_gate (
    .clk     (cfg_clk),
    .en      (read_hs),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s_axil_rdata <= read_value;
  end

  logic rresp_clk;

  mvu_icg u_rresp_gate (
    .clk     (cfg_clk),
    .en      (read_hs || !cfg_rst_n),
    .test_en (test_en),
    .gclk    (rresp_clk)
  );

  always_ff @(posedge rresp_clk) begin
    if (!cfg_rst_n) begin
      s_axil_rresp <= RESP_OKAY;
    end else begin
      s_axil_rresp <= read_err ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
