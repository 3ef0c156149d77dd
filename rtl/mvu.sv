// ------------------------------------------------------------------
// mvu.sv: matrix vector unit top level
// ------------------------------------------------------------------

module mvu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Bits 11:0 feed the top's own chains, which are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [75:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [75:0]  scan_out,

  // Bundles and results
  input  logic         bundle_valid,
  output logic         bundle_ready,
  input  logic [127:0] bundle_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,
  output logic         cfg_phase,

  // AXI4-Lite on cfg_clk
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // AXI4
  input  logic [3:0]   s_axi_awid,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [3:0]   s_axi_arid,
  input  logic [15:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [3:0]   s_axi_rid,
  output logic [255:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic cfg_clk;
  logic core_rst_n;
  logic cfg_sync_rst_n;
  logic core_cfg_rst_n;
  logic both_rst_n;
  logic test_en;

  mvu_clkrst u_clkrst (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_sync_rst_n (cfg_sync_rst_n),
    .core_cfg_rst_n (core_cfg_rst_n),
    .both_rst_n     (both_rst_n),
    .cfg_phase      (cfg_phase),
    .test_en        (test_en)
  );

  // Scan chains are stitched after synthesis
  assign scan_out[11:0] = '0;

  // ------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------

  logic [4:0] elem_shift;
  logic [4:0] scal_shift;
  logic       swap_request;
  logic       cbuf_active;
  logic       idle;

  mvu_cfg u_cfg (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_sync_rst_n),
    .core_cfg_rst_n (core_cfg_rst_n),
    .test_en        (test_en),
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
    .s_axil_rready  (s_axil_rready),
    .elem_shift     (elem_shift),
    .scal_shift     (scal_shift),
    .swap_request   (swap_request),
    .cbuf_active    (cbuf_active),
    .idle           (idle)
  );

  // ------------------------------------------------------------------
  // Intake and issue
  // ------------------------------------------------------------------

  logic       op_mac;
  logic       op_clr;
  logic       op_conj;
  logic [2:0] op_ra;
  logic       op_bsel;
  logic       op_r1_en;
  logic [5:0] op_r1_acc;
  logic       op_w_en;
  logic [5:0] op_w_acc;
  logic [1:0] op_w_src;
  logic       op_rr_rd_en;
  logic [1:0] op_rr_rd_sel;
  logic       op_ls0_en;
  logic       op_ls0_we;
  logic [1:0] op_ls0_bank;
  logic [7:0] op_ls0_addr;
  logic       op_ls0_wsrc;
  logic       op_ls1_en;
  logic       op_ls1_we;
  logic [1:0] op_ls1_bank;
  logic [7:0] op_ls1_addr;
  logic       op_ls1_wsrc;
  logic [1:0] op_wr;
  logic [1:0] op_rgrain;
  logic [2:0] op_rpos;
  logic [1:0] op_rr_wr_sel;
  logic [4:0] op_elem_shift;

  logic        issue_cread;
  logic        issue_cbuf;
  logic [7:0]  issue_caddr;
  logic [4:0]  issue_rshift;
  logic        bank_bubble;
  logic        scalar_valid;
  logic [63:0] scalar_data;

  mvu_intake u_intake (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_rst_n     (cfg_sync_rst_n),
    .test_en       (test_en),
    .bundle_valid  (bundle_valid),
    .bundle_ready  (bundle_ready),
    .bundle_data   (bundle_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .scalar_valid  (scalar_valid),
    .scalar_data   (scalar_data),
    .elem_shift    (elem_shift),
    .scal_shift    (scal_shift),
    .cbuf_active   (cbuf_active),
    .idle          (idle),
    .bank_bubble   (bank_bubble),
    .op_mac        (op_mac),
    .op_clr        (op_clr),
    .op_conj       (op_conj),
    .op_ra         (op_ra),
    .op_bsel       (op_bsel),
    .op_r1_en      (op_r1_en),
    .op_r1_acc     (op_r1_acc),
    .op_w_en       (op_w_en),
    .op_w_acc      (op_w_acc),
    .op_w_src      (op_w_src),
    .op_rr_rd_en   (op_rr_rd_en),
    .op_rr_rd_sel  (op_rr_rd_sel),
    .op_ls0_en     (op_ls0_en),
    .op_ls0_we     (op_ls0_we),
    .op_ls0_bank   (op_ls0_bank),
    .op_ls0_addr   (op_ls0_addr),
    .op_ls0_wsrc   (op_ls0_wsrc),
    .op_ls1_en     (op_ls1_en),
    .op_ls1_we     (op_ls1_we),
    .op_ls1_bank   (op_ls1_bank),
    .op_ls1_addr   (op_ls1_addr),
    .op_ls1_wsrc   (op_ls1_wsrc),
    .op_wr         (op_wr),
    .op_rgrain     (op_rgrain),
    .op_rpos       (op_rpos),
    .op_rr_wr_sel  (op_rr_wr_sel),
    .op_elem_shift (op_elem_shift),
    .issue_cread   (issue_cread),
    .issue_cbuf    (issue_cbuf),
    .issue_caddr   (issue_caddr),
    .issue_rshift  (issue_rshift)
  );

  // ------------------------------------------------------------------
  // Paths between slices
  // ------------------------------------------------------------------

  logic [3:0][255:0] col_rd_out;
  logic [3:0][63:0]  col_rd_in;
  logic [3:0][63:0]  col_wr_out;
  logic [255:0]      col_wr_in;
  logic [3:0][81:0]  red_out;
  logic [3:0][31:0]  red_in;
  logic [3:0][63:0]  const_row;

  mvu_xpose u_xpose (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_en         (test_en),
    .issue_r1_en     (op_r1_en),
    .issue_r1_column (op_r1_acc[0]),
    .issue_w_en      (op_w_en),
    .col_rd_out      (col_rd_out),
    .col_rd_in       (col_rd_in),
    .col_wr_out      (col_wr_out),
    .col_wr_in       (col_wr_in)
  );

  mvu_reduce u_reduce (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (test_en),
    .issue_wr     (op_wr),
    .issue_rgrain (op_rgrain),
    .issue_rshift (issue_rshift),
    .red_out      (red_out),
    .red_in       (red_in),
    .scalar_valid (scalar_valid),
    .scalar_data  (scalar_data)
  );

  // ------------------------------------------------------------------
  // Memories and AXI4
  // ------------------------------------------------------------------

  logic         vm_en;
  logic [3:0]   vm_we;
  logic [1:0]   vm_bank;
  logic [7:0]   vm_addr;
  logic [255:0] vm_rdata;
  logic         cm_en;
  logic         cm_we;
  logic [7:0]   cm_addr;
  logic         cm_wait;
  logic         cm_go;
  logic [255:0] cm_rdata;
  logic [255:0] mem_wdata;

  mvu_const u_const (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .core_cfg_rst_n (core_cfg_rst_n),
    .test_en        (test_en),
    .issue_cread    (issue_cread),
    .issue_cbuf     (issue_cbuf),
    .issue_caddr    (issue_caddr),
    .const_row      (const_row),
    .swap_request   (swap_request),
    .cfg_phase      (cfg_phase),
    .cbuf_active    (cbuf_active),
    .axi_en         (cm_en),
    .axi_we         (cm_we),
    .axi_addr       (cm_addr),
    .axi_wdata      (mem_wdata),
    .axi_wait       (cm_wait),
    .axi_go         (cm_go),
    .axi_rdata      (cm_rdata)
  );

  mvu_axi u_axi (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .both_rst_n     (both_rst_n),
    .test_en        (test_en),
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
    .s_axi_rready   (s_axi_rready),
    .issue_ls0_en   (op_ls0_en),
    .issue_ls0_bank (op_ls0_bank),
    .issue_ls1_en   (op_ls1_en),
    .issue_ls1_bank (op_ls1_bank),
    .bank_bubble    (bank_bubble),
    .vm_en          (vm_en),
    .vm_we          (vm_we),
    .vm_bank        (vm_bank),
    .vm_addr        (vm_addr),
    .vm_rdata       (vm_rdata),
    .cm_en          (cm_en),
    .cm_we          (cm_we),
    .cm_addr        (cm_addr),
    .cm_wait        (cm_wait),
    .cm_go          (cm_go),
    .cm_rdata       (cm_rdata),
    .mem_wdata      (mem_wdata)
  );

  // ------------------------------------------------------------------
  // Lane slices
  // ------------------------------------------------------------------

  mvu_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:12]),
    .scan_out      (scan_out[27:12]),
    .slice_id      (2'd0),
    .op_mac        (op_mac),
    .op_clr        (op_clr),
    .op_conj       (op_conj),
    .op_ra         (op_ra),
    .op_bsel       (op_bsel),
    .op_r1_en      (op_r1_en),
    .op_r1_acc     (op_r1_acc),
    .op_w_en       (op_w_en),
    .op_w_acc      (op_w_acc),
    .op_w_src      (op_w_src),
    .op_rr_rd_en   (op_rr_rd_en),
    .op_rr_rd_sel  (op_rr_rd_sel),
    .op_ls0_en     (op_ls0_en),
    .op_ls0_we     (op_ls0_we),
    .op_ls0_bank   (op_ls0_bank),
    .op_ls0_addr   (op_ls0_addr),
    .op_ls0_wsrc   (op_ls0_wsrc),
    .op_ls1_en     (op_ls1_en),
    .op_ls1_we     (op_ls1_we),
    .op_ls1_bank   (op_ls1_bank),
    .op_ls1_addr   (op_ls1_addr),
    .op_ls1_wsrc   (op_ls1_wsrc),
    .op_wr         (op_wr),
    .op_rgrain     (op_rgrain),
    .op_rpos       (op_rpos),
    .op_rr_wr_sel  (op_rr_wr_sel),
    .op_elem_shift (op_elem_shift),
    .col_rd_out    (col_rd_out[0]),
    .col_rd_in     (col_rd_in[0]),
    .col_wr_out    (col_wr_out[0]),
    .col_wr_in     (col_wr_in),
    .red_out       (red_out[0]),
    .red_in        (red_in[0]),
    .const_row     (const_row[0]),
    .vm_en         (vm_en),
    .vm_we         (vm_we[0]),
    .vm_bank       (vm_bank),
    .vm_addr       (vm_addr),
    .vm_wdata      (mem_wdata[63:0]),
    .vm_rdata      (vm_rdata[63:0])
  );

  mvu_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[43:28]),
    .scan_out      (scan_out[43:28]),
    .slice_id      (2'd1),
    .op_mac        (op_mac),
    .op_clr        (op_clr),
    .op_conj       (op_conj),
    .op_ra         (op_ra),
    .op_bsel       (op_bsel),
    .op_r1_en      (op_r1_en),
    .op_r1_acc     (op_r1_acc),
    .op_w_en       (op_w_en),
    .op_w_acc      (op_w_acc),
    .op_w_src      (op_w_src),
    .op_rr_rd_en   (op_rr_rd_en),
    .op_rr_rd_sel  (op_rr_rd_sel),
    .op_ls0_en     (op_ls0_en),
    .op_ls0_we     (op_ls0_we),
    .op_ls0_bank   (op_ls0_bank),
    .op_ls0_addr   (op_ls0_addr),
    .op_ls0_wsrc   (op_ls0_wsrc),
    .op_ls1_en     (op_ls1_en),
    .op_ls1_we     (op_ls1_we),
    .op_ls1_bank   (op_ls1_bank),
    .op_ls1_addr   (op_ls1_addr),
    .op_ls1_wsrc   (op_ls1_wsrc),
    .op_wr         (op_wr),
    .op_rgrain     (op_rgrain),
    .op_rpos       (op_rpos),
    .op_rr_wr_sel  (op_rr_wr_sel),
    .op_elem_shift (op_elem_shift),
    .col_rd_out    (col_rd_out[1]),
    .col_rd_in     (col_rd_in[1]),
    .col_wr_out    (col_wr_out[1]),
    .col_wr_in     (col_wr_in),
    .red_out       (red_out[1]),
    .red_in        (red_in[1]),
    .const_row     (const_row[1]),
    .vm_en         (vm_en),
    .vm_we         (vm_we[1]),
    .vm_bank       (vm_bank),
    .vm_addr       (vm_addr),
    .vm_wdata      (mem_wdata[127:64]),
    .vm_rdata      (vm_rdata[127:64])
  );

  mvu_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[59:44]),
    .scan_out      (scan_out[59:44]),
    .slice_id      (2'd2),
    .op_mac        (op_mac),
    .op_clr        (op_clr),
    .op_conj       (op_conj),
    .op_ra         (op_ra),
    .op_bsel       (op_bsel),
    .op_r1_en      (op_r1_en),
    .op_r1_acc     (op_r1_acc),
    .op_w_en       (op_w_en),
    .op_w_acc      (op_w_acc),
    .op_w_src      (op_w_src),
    .op_rr_rd_en   (op_rr_rd_en),
    .op_rr_rd_sel  (op_rr_rd_sel),
    .op_ls0_en     (op_ls0_en),
    .op_ls0_we     (op_ls0_we),
    .op_ls0_bank   (op_ls0_bank),
    .op_ls0_addr   (op_ls0_addr),
    .op_ls0_wsrc   (op_ls0_wsrc),
    .op_ls1_en     (op_ls1_en),
    .op_ls1_we     (op_ls1_we),
    .op_ls1_bank   (op_ls1_bank),
    .op_ls1_addr   (op_ls1_addr),
    .op_ls1_wsrc   (op_ls1_wsrc),
    .op_wr         (op_wr),
    .op_rgrain     (op_rgrain),
    .op_rpos       (op_rpos),
    .op_rr_wr_sel  (op_rr_wr_sel),
    .op_elem_shift (op_elem_shift),
    .col_rd_out    (col_rd_out[2]),
    .col_rd_in     (col_rd_in[2]),
    .col_wr_out    (col_wr_out[2]),
    .col_wr_in     (col_wr_in),
    .red_out       (red_out[2]),
    .red_in        (red_in[2]),
    .const_row     (const_row[2]),
    .vm_en         (vm_en),
    .vm_we         (vm_we[2]),
    .vm_bank       (vm_bank),
    .vm_addr       (vm_addr),
    .vm_wdata      (mem_wdata[191:128]),
    .vm_rdata      (vm_rdata[191:128])
  );

  mvu_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[75:60]),
    .scan_out      (scan_out[75:60]),
    .slice_id      (2'd3),
    .op_mac        (op_mac),
    .op_clr        (op_clr),
    .op_conj       (op_conj),
    .op_ra         (op_ra),
    .op_bsel       (op_bsel),
    .op_r1_en      (op_r1_en),
    .op_r1_acc     (op_r1_acc),
    .op_w_en       (op_w_en),
    .op_w_acc      (op_w_acc),
    .op_w_src      (op_w_src),
    .op_rr_rd_en   (op_rr_rd_en),
    .op_rr_rd_sel  (op_rr_rd_sel),
    .op_ls0_en     (op_ls0_en),
    .op_ls0_we     (op_ls0_we),
    .op_ls0_bank   (op_ls0_bank),
    .op_ls0_addr   (op_ls0_addr),
    .op_ls0_wsrc   (op_ls0_wsrc),
    .op_ls1_en     (op_ls1_en),
    .op_ls1_we     (op_ls1_we),
    .op_ls1_bank   (op_ls1_bank),
    .op_ls1_addr   (op_ls1_addr),
    .op_ls1_wsrc   (op_ls1_wsrc),
    .op_wr         (op_wr),
    .op_rgrain     (op_rgrain),
    .op_rpos       (op_rpos),
    .op_rr_wr_sel  (op_rr_wr_sel),
    .op_elem_shift (op_elem_shift),
    .col_rd_out    (col_rd_out[3]),
    .col_rd_in     (col_rd_in[3]),
    .col_wr_out    (col_wr_out[3]),
    .col_wr_in     (col_wr_in),
    .red_out       (red_out[3]),
    .red_in        (red_in[3]),
    .const_row     (const_row[3]),
    .vm_en         (vm_en),
    .vm_we         (vm_we[3]),
    .vm_bank       (vm_bank),
    .vm_addr       (vm_addr),
    .vm_wdata      (mem_wdata[255:192]),
    .vm_rdata      (vm_rdata[255:192])
  );

endmodule
