// ------------------------------------------------------------------
// mvu_slice.sv: lane slice with two lanes and four banks
// ------------------------------------------------------------------

module mvu_slice
  import mvu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // Scan inputs are used once the chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]            scan_out,
  input  logic [1:0]             slice_id,

  // Issue fields
  input  logic                   op_mac,
  input  logic                   op_clr,
  input  logic                   op_conj,
  input  logic [2:0]             op_ra,
  input  logic                   op_bsel,
  input  logic                   op_r1_en,
  input  logic [5:0]             op_r1_acc,
  input  logic                   op_w_en,
  input  logic [5:0]             op_w_acc,
  input  logic [1:0]             op_w_src,
  input  logic                   op_rr_rd_en,
  input  logic [1:0]             op_rr_rd_sel,
  input  logic                   op_ls0_en,
  input  logic                   op_ls0_we,
  input  logic [1:0]             op_ls0_bank,
  input  logic [7:0]             op_ls0_addr,
  input  logic                   op_ls0_wsrc,
  input  logic                   op_ls1_en,
  input  logic                   op_ls1_we,
  input  logic [1:0]             op_ls1_bank,
  input  logic [7:0]             op_ls1_addr,
  input  logic                   op_ls1_wsrc,
  input  logic [1:0]             op_wr,
  input  logic [1:0]             op_rgrain,
  input  logic [2:0]             op_rpos,
  input  logic [1:0]             op_rr_wr_sel,
  input  logic [4:0]             op_elem_shift,

  // Column read, column write, reduction and constant row
  output logic [255:0]           col_rd_out,
  input  logic [63:0]            col_rd_in,
  output logic [63:0]            col_wr_out,
  input  logic [255:0]           col_wr_in,
  output logic [2*SUM2_BITS-1:0] red_out,
  input  logic [31:0]            red_in,
  input  logic [63:0]            const_row,

  // AXI4 fill and drain
  input  logic                   vm_en,
  input  logic                   vm_we,
  input  logic [1:0]             vm_bank,
  input  logic [7:0]             vm_addr,
  input  logic [63:0]            vm_wdata,
  output logic [63:0]            vm_rdata
);

  // Test controls
  logic test_en;

  assign test_en  = scan_en | test_mode;
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Issue pipeline and write-back control
  // ------------------------------------------------------------------

  logic [1:0]          slice_index;
  logic                r0_en;
  logic [2:0]          r0_row;
  logic                r1_en;
  logic [5:0]          r1_access;
  logic [1:0]          rr_read_sel;
  logic                row_data_en;
  logic                row_data_from_rr;
  logic                r0_delay_en;
  logic                row_data_delay_en;
  logic                ls0_en;
  logic                ls0_we;
  logic [1:0]          ls0_bank;
  logic [7:0]          ls0_addr;
  logic                ls0_wsrc;
  logic                ls1_en;
  logic                ls1_we;
  logic [1:0]          ls1_bank;
  logic [7:0]          ls1_addr;
  logic                ls1_wsrc;
  logic [8:4]          mac_valid;
  logic                mac_clr;
  logic                mac_conj;
  logic                b_from_const;
  logic                b_from_column;
  logic [ACC_BITS-1:0] acc0_re;
  logic [ACC_BITS-1:0] acc0_im;
  logic [ACC_BITS-1:0] acc1_re;
  logic [ACC_BITS-1:0] acc1_im;
  logic                w_data_en;
  logic [1:0]          w_data_src;
  logic                w_data_column;
  logic                w_vector_en;
  logic [15:0]         w_element_en;
  logic [3:0]          w_mode;
  logic [7:0]          rr_element_en;
  logic                rr_from_reduce;
  logic [63:0]         rr_lane_data;

  mvu_slice_ctl u_ctl (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .slice_id          (slice_id),
    .op_mac            (op_mac),
    .op_clr            (op_clr),
    .op_conj           (op_conj),
    .op_ra             (op_ra),
    .op_bsel           (op_bsel),
    .op_r1_en          (op_r1_en),
    .op_r1_acc         (op_r1_acc),
    .op_w_en           (op_w_en),
    .op_w_acc          (op_w_acc),
    .op_w_src          (op_w_src),
    .op_rr_rd_en       (op_rr_rd_en),
    .op_rr_rd_sel      (op_rr_rd_sel),
    .op_ls0_en         (op_ls0_en),
    .op_ls0_we         (op_ls0_we),
    .op_ls0_bank       (op_ls0_bank),
    .op_ls0_addr       (op_ls0_addr),
    .op_ls0_wsrc       (op_ls0_wsrc),
    .op_ls1_en         (op_ls1_en),
    .op_ls1_we         (op_ls1_we),
    .op_ls1_bank       (op_ls1_bank),
    .op_ls1_addr       (op_ls1_addr),
    .op_ls1_wsrc       (op_ls1_wsrc),
    .op_wr             (op_wr),
    .op_rgrain         (op_rgrain),
    .op_rpos           (op_rpos),
    .op_rr_wr_sel      (op_rr_wr_sel),
    .op_elem_shift     (op_elem_shift),
    .slice_index       (slice_index),
    .r0_en             (r0_en),
    .r0_row            (r0_row),
    .r1_en             (r1_en),
    .r1_access         (r1_access),
    .rr_read_sel       (rr_read_sel),
    .row_data_en       (row_data_en),
    .row_data_from_rr  (row_data_from_rr),
    .r0_delay_en       (r0_delay_en),
    .row_data_delay_en (row_data_delay_en),
    .ls0_en            (ls0_en),
    .ls0_we            (ls0_we),
    .ls0_bank          (ls0_bank),
    .ls0_addr          (ls0_addr),
    .ls0_wsrc          (ls0_wsrc),
    .ls1_en            (ls1_en),
    .ls1_we            (ls1_we),
    .ls1_bank          (ls1_bank),
    .ls1_addr          (ls1_addr),
    .ls1_wsrc          (ls1_wsrc),
    .mac_valid         (mac_valid),
    .mac_clr           (mac_clr),
    .mac_conj          (mac_conj),
    .b_from_const      (b_from_const),
    .b_from_column     (b_from_column),
    .acc0_re           (acc0_re),
    .acc0_im           (acc0_im),
    .acc1_re           (acc1_re),
    .acc1_im           (acc1_im),
    .w_data_en         (w_data_en),
    .w_data_src        (w_data_src),
    .w_data_column     (w_data_column),
    .w_vector_en       (w_vector_en),
    .w_element_en      (w_element_en),
    .w_mode            (w_mode),
    .rr_element_en     (rr_element_en),
    .rr_from_reduce    (rr_from_reduce),
    .rr_lane_data      (rr_lane_data),
    .red_out           (red_out)
  );

  // ------------------------------------------------------------------
  // Register matrix columns and result rows
  // ------------------------------------------------------------------

  logic [63:0] r1_read;
  logic [63:0] rr_read;
  logic [63:0] r0_data;
  logic [63:0] row_data;
  logic [63:0] ld_rdata;

  mvu_regcol u_regcol (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .slice_index       (slice_index),
    .r0_en             (r0_en),
    .r0_row            (r0_row),
    .r1_en             (r1_en),
    .r1_access         (r1_access),
    .rr_read_sel       (rr_read_sel),
    .row_data_en       (row_data_en),
    .row_data_from_rr  (row_data_from_rr),
    .r1_read           (r1_read),
    .rr_read           (rr_read),
    .col_rd_out        (col_rd_out),
    .r0_delay_en       (r0_delay_en),
    .row_data_delay_en (row_data_delay_en),
    .r0_data           (r0_data),
    .row_data          (row_data),
    .w_data_en         (w_data_en),
    .w_data_src        (w_data_src),
    .w_data_column     (w_data_column),
    .bank_rdata        (ld_rdata),
    .col_rd_in         (col_rd_in),
    .col_wr_out        (col_wr_out),
    .w_vector_en       (w_vector_en),
    .col_wr_in         (col_wr_in),
    .w_element_en      (w_element_en),
    .w_mode            (w_mode),
    .rr_element_en     (rr_element_en),
    .rr_from_reduce    (rr_from_reduce),
    .red_in            (red_in),
    .rr_lane_data      (rr_lane_data)
  );

  // ------------------------------------------------------------------
  // Vector-memory banks
  // ------------------------------------------------------------------

  mvu_vmem u_vmem (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .ls0_en   (ls0_en),
    .ls0_we   (ls0_we),
    .ls0_bank (ls0_bank),
    .ls0_addr (ls0_addr),
    .ls0_wsrc (ls0_wsrc),
    .ls1_en   (ls1_en),
    .ls1_we   (ls1_we),
    .ls1_bank (ls1_bank),
    .ls1_addr (ls1_addr),
    .ls1_wsrc (ls1_wsrc),
    .rr_read  (rr_read),
    .r1_read  (r1_read),
    .ld_rdata (ld_rdata),
    .vm_en    (vm_en),
    .vm_we    (vm_we),
    .vm_bank  (vm_bank),
    .vm_addr  (vm_addr),
    .vm_wdata (vm_wdata),
    .vm_rdata (vm_rdata)
  );

  // ------------------------------------------------------------------
  // Lanes 2k and 2k+1
  // ------------------------------------------------------------------

  mvu_lane u_lane0 (
    .clk           (clk),
    .test_en       (test_en),
    .mac_valid     (mac_valid),
    .clr           (mac_clr),
    .conj          (mac_conj),
    .b_from_const  (b_from_const),
    .b_from_column (b_from_column),
    .a_row         (r0_data[31:0]),
    .b_row         (row_data[31:0]),
    .b_column      (col_rd_in[31:0]),
    .b_const       (const_row[31:0]),
    .acc_re        (acc0_re),
    .acc_im        (acc0_im)
  );

  mvu_lane u_lane1 (
    .clk           (clk),
    .test_en       (test_en),
    .mac_valid     (mac_valid),
    .clr           (mac_clr),
    .conj          (mac_conj),
    .b_from_const  (b_from_const),
    .b_from_column (b_from_column),
    .a_row         (r0_data[63:32]),
    .b_row         (row_data[63:32]),
    .b_column      (col_rd_in[63:32]),
    .b_const       (const_row[63:32]),
    .acc_re        (acc1_re),
    .acc_im        (acc1_im)
  );

endmodule
