// ------------------------------------------------------------------
// mvu_vmem.sv: vector-memory banks and their access ports
// ------------------------------------------------------------------

module mvu_vmem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // Load/store channels at stage 2
  input  logic        ls0_en,
  input  logic        ls0_we,
  input  logic [1:0]  ls0_bank,
  input  logic [7:0]  ls0_addr,
  input  logic        ls0_wsrc,
  input  logic        ls1_en,
  input  logic        ls1_we,
  input  logic [1:0]  ls1_bank,
  input  logic [7:0]  ls1_addr,
  input  logic        ls1_wsrc,

  // Store data read at E3
  input  logic [63:0] rr_read,
  input  logic [63:0] r1_read,

  // Load data of the bank accessed at E4
  output logic [63:0] ld_rdata,

  // AXI4 fill and drain
  input  logic        vm_en,
  input  logic        vm_we,
  input  logic [1:0]  vm_bank,
  input  logic [7:0]  vm_addr,
  input  logic [63:0] vm_wdata,
  output logic [63:0] vm_rdata
);

  localparam int BANKS = 4;

  logic        bank_ce    [BANKS];
  logic        bank_we    [BANKS];
  logic [7:0]  bank_addr  [BANKS];
  logic [63:0] bank_wdata [BANKS];
  logic [63:0] bank_rdata [BANKS];

  logic [63:0] ls0_wdata;
  logic [63:0] ls1_wdata;

  assign ls0_wdata = ls0_wsrc ? r1_read : rr_read;
  assign ls1_wdata = ls1_wsrc ? r1_read : rr_read;

  // ------------------------------------------------------------------
  // Bank input registers (E3 for ops, edge X for AXI4)
  // ------------------------------------------------------------------

  // An op wins the bank over an AXI4 request. The top never presents both
  // for one bank at one edge.
  for (genvar b = 0; b < BANKS; b++) begin : g_port
    logic port_clk;
    logic ls0_hit;
    logic ls1_hit;
    logic vm_hit;

    assign ls0_hit = ls0_en & (ls0_bank == 2'(b));
    assign ls1_hit = ls1_en & (ls1_bank == 2'(b));
    assign vm_hit  = vm_en & (vm_bank == 2'(b));

    always_ff @(posedge clk) begin
      if (!rst_n)
        bank_ce[b] <= 1'b0;
      else
        bank_ce[b] <= ls0_hit | ls1_hit | vm_hit;
    end

    mvu_icg u_gate (
      .clk     (clk),
      .en      (ls0_hit | ls1_hit | vm_hit),
      .test_en (test_en),
      .gclk    (port_clk)
    );

    logic        we_q;
    logic [7:0]  addr_q;
    logic [63:0] wdata_q;

    always_ff @(posedge port_clk) begin
      if (ls0_hit) begin
        we_q    <= ls0_we;
        addr_q  <= ls0_addr;
        wdata_q <= ls0_wdata;
      end else if (ls1_hit) begin
        we_q    <= ls1_we;
        addr_q  <= ls1_addr;
        wdata_q <= ls1_wdata;
      end else begin
        we_q    <= vm_we;
        addr_q  <= vm_addr;
        wdata_q <= vm_wdata;
      end
    end

    assign bank_we[b]    = we_q;
    assign bank_addr[b]  = addr_q;
    assign bank_wdata[b] = wdata_q;
  end

  // ------------------------------------------------------------------
  // Banks (E4)
  // ------------------------------------------------------------------

  mvu_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  mvu_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  mvu_sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  mvu_sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // ------------------------------------------------------------------
  // Load data select (E5 capture)
  // ------------------------------------------------------------------

  // A part holds at most one load, on the channel with en and not we
  logic [1:0] ld_bank_3;
  logic [1:0] ld_bank_4;

  always_ff @(posedge clk) begin
    if (ls0_en && !ls0_we)
      ld_bank_3 <= ls0_bank;
    else
      ld_bank_3 <= ls1_bank;
    ld_bank_4 <= ld_bank_3;
  end

  assign ld_rdata = bank_rdata[ld_bank_4];

  // ------------------------------------------------------------------
  // AXI4 read data (X+2)
  // ------------------------------------------------------------------

  logic       vm_read_x;
  logic       vm_read_x1;
  logic [1:0] vm_bank_x;
  logic [1:0] vm_bank_x1;
  logic       vm_rdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vm_read_x  <= 1'b0;
      vm_read_x1 <= 1'b0;
    end else begin
      vm_read_x  <= vm_en & ~vm_we;
      vm_read_x1 <= vm_read_x;
    end
  end

  always_ff @(posedge clk) begin
    vm_bank_x  <= vm_bank;
    vm_bank_x1 <= vm_bank_x;
  end

  mvu_icg u_vm_rdata_gate (
    .clk     (clk),
    .en      (vm_read_x1),
    .test_en (test_en),
    .gclk    (vm_rdata_clk)
  );

  always_ff @(posedge vm_rdata_clk) begin
    vm_rdata <= bank_rdata[vm_bank_x1];
  end

endmodule
