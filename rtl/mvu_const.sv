// ------------------------------------------------------------------
// mvu_const.sv: double-buffered constant memory
// ------------------------------------------------------------------

module mvu_const
  import mvu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_cfg_rst_n,
  input  logic             test_en,

  // Op read from the issue register (E1)
  input  logic             issue_cread,
  input  logic             issue_cbuf,
  input  logic [7:0]       issue_caddr,
  output logic [3:0][63:0] const_row,

  // Active buffer
  input  logic             swap_request,
  input  logic             cfg_phase,
  output logic             cbuf_active,

  // AXI4 access to the inactive buffer
  input  logic             axi_en,
  input  logic             axi_we,
  input  logic [7:0]       axi_addr,
  input  logic [255:0]     axi_wdata,
  output logic             axi_wait,
  output logic             axi_go,
  output logic [255:0]     axi_rdata
);

  // ------------------------------------------------------------------
  // Op read, E2 to E4
  // ------------------------------------------------------------------

  logic       read_e2;
  logic       buffer_e2;
  logic [7:0] addr_e2;
  logic       read_e3;
  logic       buffer_e3;
  logic       read_clk;
  logic       row_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_e2 <= 1'b0;
      read_e3 <= 1'b0;
    end else begin
      read_e2 <= issue_cread;
      read_e3 <= read_e2;
    end
  end

  mvu_icg u_read_gate (
    .clk     (clk),
    .en      (issue_cread),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    buffer_e2 <= issue_cbuf;
    addr_e2   <= issue_caddr;
  end

  always_ff @(posedge clk) begin
    buffer_e3 <= buffer_e2;
  end

  // ------------------------------------------------------------------
  // Active buffer and swap wait
  // ------------------------------------------------------------------

  // The request spans one cfg_clk cycle, and the swap is taken at its first
  // clk edge, which lies between the W handshake and the B response. An op
  // that leaves at the swap edge or before it reads the old buffer at E3, at
  // most two edges after the swap, so AXI4 waits four cycles before it
  // reaches the newly inactive buffer.
  logic       swap_take;
  logic       swap_block;
  logic [2:0] swap_count;

  // A core reset clears ACTIVE, and the AXI4-Lite readies fall only once
  // core_cfg_rst_n has followed it, so a swap accepted in between may reach
  // this point after the reset has ended. It is dropped: swap_block is set by
  // the core reset and cleared once core_cfg_rst_n is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_block <= 1'b1;
    end else if (!core_cfg_rst_n) begin
      swap_block <= 1'b0;
    end
  end

  assign swap_take = swap_request && !cfg_phase && !swap_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cbuf_active <= 1'b0;
      swap_count  <= 3'd0;
    end else if (swap_take) begin
      cbuf_active <= !cbuf_active;
      swap_count  <= 3'(SWAP_WAIT);
    end else if (swap_count != 3'd0) begin
      swap_count <= swap_count - 3'd1;
    end
  end

  assign axi_wait = swap_count != 3'd0;
  assign axi_go   = axi_en && !axi_wait;

  // ------------------------------------------------------------------
  // Buffers
  // ------------------------------------------------------------------

  logic [1:0]        op_sel;
  logic [1:0]        axi_sel;
  logic [1:0][255:0] rd_data;
  logic              axi_buffer;

  // AXI4 reaches the inactive buffer, which no op reads outside the wait
  assign op_sel[0]  = read_e2 && !buffer_e2;
  assign op_sel[1]  = read_e2 && buffer_e2;
  assign axi_sel[0] = axi_go && cbuf_active;
  assign axi_sel[1] = axi_go && !cbuf_active;

  mvu_sram_256x256 u_buf0 (
    .clk     (clk),
    .ce_in   (op_sel[0] || axi_sel[0]),
    .we_in   (!op_sel[0] && axi_we),
    .addr_in (op_sel[0] ? addr_e2 : axi_addr),
    .wd_in   (axi_wdata),
    .rd_out  (rd_data[0])
  );

  mvu_sram_256x256 u_buf1 (
    .clk     (clk),
    .ce_in   (op_sel[1] || axi_sel[1]),
    .we_in   (!op_sel[1] && axi_we),
    .addr_in (op_sel[1] ? addr_e2 : axi_addr),
    .wd_in   (axi_wdata),
    .rd_out  (rd_data[1])
  );

  // E4 constant row
  mvu_icg u_row_gate (
    .clk     (clk),
    .en      (read_e3),
    .test_en (test_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    const_row <= rd_data[buffer_e3];
  end

  // AXI4 read data, valid in the cycle after the access
  always_ff @(posedge clk) begin
    axi_buffer <= !cbuf_active;
  end

  assign axi_rdata = rd_data[axi_buffer];

endmodule
