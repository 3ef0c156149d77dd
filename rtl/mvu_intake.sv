// ------------------------------------------------------------------
// mvu_intake.sv: bundle queue, scoreboard, issue and results
// ------------------------------------------------------------------

module mvu_intake
  import mvu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         test_en,

  // Bundles
  input  logic         bundle_valid,
  output logic         bundle_ready,
  // Bits 47:39, 87:69 and 127:109 are ignored fields of the ops.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] bundle_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Scalar results
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,
  input  logic         scalar_valid,
  input  logic [63:0]  scalar_data,

  // Configuration
  input  logic [4:0]   elem_shift,
  input  logic [4:0]   scal_shift,
  input  logic         cbuf_active,
  output logic         idle,

  // AXI4 bank request
  input  logic         bank_bubble,

  // Issue register (E1)
  output logic         op_mac,
  output logic         op_clr,
  output logic         op_conj,
  output logic [2:0]   op_ra,
  output logic         op_bsel,
  output logic         op_r1_en,
  output logic [5:0]   op_r1_acc,
  output logic         op_w_en,
  output logic [5:0]   op_w_acc,
  output logic [1:0]   op_w_src,
  output logic         op_rr_rd_en,
  output logic [1:0]   op_rr_rd_sel,
  output logic         op_ls0_en,
  output logic         op_ls0_we,
  output logic [1:0]   op_ls0_bank,
  output logic [7:0]   op_ls0_addr,
  output logic         op_ls0_wsrc,
  output logic         op_ls1_en,
  output logic         op_ls1_we,
  output logic [1:0]   op_ls1_bank,
  output logic [7:0]   op_ls1_addr,
  output logic         op_ls1_wsrc,
  output logic [1:0]   op_wr,
  output logic [1:0]   op_rgrain,
  output logic [2:0]   op_rpos,
  output logic [1:0]   op_rr_wr_sel,
  output logic [4:0]   op_elem_shift,
  output logic         issue_cread,
  output logic         issue_cbuf,
  output logic [7:0]   issue_caddr,
  output logic [4:0]   issue_rshift
);

  // ------------------------------------------------------------------
  // Decoded bundle
  // ------------------------------------------------------------------

  typedef struct packed {
    logic       ld;
    logic       st;
    logic       stm;
    logic [1:0] bank;
    logic [7:0] addr;
    logic [5:0] acc;
    logic [1:0] rr;
  } lsop_t;

  typedef struct packed {
    logic        mac;
    logic        mov;
    logic        movr;
    logic        clr;
    logic        conj;
    logic [2:0]  ra;
    logic        bsel;
    logic [5:0]  src;
    logic [7:0]  caddr;
    logic [1:0]  wr;
    logic [1:0]  rgrain;
    logic [2:0]  rpos;
    logic [1:0]  rr;
    logic [5:0]  dst;
    lsop_t       ls0;
    lsop_t       ls1;
    logic        ls0_part;
    logic [1:0]  ls1_part;
    logic [63:0] mread;
    logic [3:0]  rread;
  } entry_t;

  // Rows and columns that an access field reaches
  function automatic logic [7:0] access_rows(input logic [5:0] acc);
    logic [7:0] rows;
    if (!acc[0]) begin
      rows = 8'b1 << acc[5:3];
    end else begin
      case (acc[2:1])
        2'd1:    rows = acc[5] ? 8'hF0 : 8'h0F;
        2'd2:    rows = 8'h03 << {acc[5:4], 1'b0};
        default: rows = 8'hFF;
      endcase
    end
    return rows;
  endfunction

  function automatic logic [7:0] access_cols(input logic [5:0] acc);
    logic [7:0] cols;
    if (!acc[0]) begin
      cols = 8'hFF;
    end else begin
      case (acc[2:1])
        2'd1:    cols = 8'h11 << acc[4:3];
        2'd2:    cols = 8'h55 << acc[3];
        default: cols = 8'b1 << acc[5:3];
      endcase
    end
    return cols;
  endfunction

  // Element r*8+c of the matrix is set when row r and column c are
  function automatic logic [63:0] element_mask(input logic [7:0] rows, input logic [7:0] cols);
    logic [63:0] mask;
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        mask[r*8+c] = rows[r] & cols[c];
      end
    end
    return mask;
  endfunction

  function automatic lsop_t decode_ls(input logic [20:0] raw);
    lsop_t op;
    op.ld   = raw[2:0] == LSOP_LD;
    op.st   = raw[2:0] == LSOP_ST;
    op.stm  = raw[2:0] == LSOP_STM;
    op.bank = raw[4:3];
    op.addr = raw[12:5];
    op.acc  = raw[18:13];
    op.rr   = raw[20:19];
    return op;
  endfunction

  function automatic logic [3:0] bank_use(input logic active, input logic [1:0] bank);
    return active ? (4'b0001 << bank) : 4'b0000;
  endfunction

  // Decode, split into parts and collect the reads, all on entry to the
  // queue so that the head decides in a few gates.
  function automatic entry_t decode_bundle(input logic [38:0] mop, input logic [20:0] ls0,
                                           input logic [20:0] ls1);
    entry_t     e;
    logic       m_r1;
    logic       m_w;
    logic       m_rr;
    logic [3:0] a_bank;
    logic [3:0] b_bank;
    logic       m_a_conflict;
    logic       ab_conflict;
    logic       mab_conflict;

    e.mac    = mop[3:0] == MOP_MAC;
    e.mov    = mop[3:0] == MOP_MOV;
    e.movr   = mop[3:0] == MOP_MOVR;
    e.clr    = mop[4];
    e.conj   = mop[5];
    e.ra     = mop[8:6];
    e.bsel   = mop[9];
    e.src    = mop[15:10];
    e.caddr  = mop[23:16];
    e.wr     = mop[25:24];
    e.rgrain = mop[27:26];
    e.rpos   = mop[30:28];
    e.rr     = mop[32:31];
    e.dst    = mop[38:33];
    e.ls0    = decode_ls(ls0);
    e.ls1    = decode_ls(ls1);

    // Shared resources
    m_r1   = (e.mac && !e.bsel) || e.mov;
    m_w    = e.mov || e.movr;
    m_rr   = e.movr;
    a_bank = bank_use(e.ls0.ld || e.ls0.st || e.ls0.stm, e.ls0.bank);
    b_bank = bank_use(e.ls1.ld || e.ls1.st || e.ls1.stm, e.ls1.bank);

    m_a_conflict = (m_r1 && e.ls0.stm) || (m_w && e.ls0.ld) || (m_rr && e.ls0.st);
    ab_conflict  = (e.ls0.stm && e.ls1.stm) || (e.ls0.ld && e.ls1.ld) || (e.ls0.st && e.ls1.st) ||
                   (|(a_bank & b_bank));
    mab_conflict = (m_r1 && e.ls1.stm) || (m_w && e.ls1.ld) || (m_rr && e.ls1.st);

    // Parts in slot order
    e.ls0_part = m_a_conflict;
    if (m_a_conflict) begin
      e.ls1_part = ab_conflict ? 2'd2 : 2'd1;
    end else begin
      e.ls1_part = (ab_conflict || mab_conflict) ? 2'd1 : 2'd0;
    end

    // Register matrix reads
    e.mread = '0;
    if (e.mac) begin
      e.mread = e.mread | element_mask(8'b1 << e.ra, 8'hFF);
    end
    if (m_r1) begin
      e.mread = e.mread | element_mask(access_rows(e.src), access_cols(e.src));
    end
    if (e.ls0.stm) begin
      e.mread = e.mread | element_mask(8'b1 << e.ls0.acc[5:3], 8'hFF);
    end
    if (e.ls1.stm) begin
      e.mread = e.mread | element_mask(8'b1 << e.ls1.acc[5:3], 8'hFF);
    end

    // Result row reads
    e.rread = '0;
    if (e.movr) begin
      e.rread = e.rread | (4'b0001 << e.rr);
    end
    if (e.ls0.st) begin
      e.rread = e.rread | (4'b0001 << e.ls0.rr);
    end
    if (e.ls1.st) begin
      e.rread = e.rread | (4'b0001 << e.ls1.rr);
    end

    return e;
  endfunction

  // ------------------------------------------------------------------
  // Bundle queue
  // ------------------------------------------------------------------

  entry_t     incoming;
  entry_t     head;
  entry_t     tail;
  logic       head_valid;
  logic       tail_valid;
  logic       ready_q;
  logic       accept;
  logic       leave;
  logic       done;
  logic       head_free;
  logic       head_load;
  logic       tail_load;
  logic       head_valid_next;
  logic       tail_valid_next;
  logic       head_clk;
  logic       tail_clk;

  assign incoming     = decode_bundle(bundle_data[38:0], bundle_data[68:48], bundle_data[108:88]);
  assign bundle_ready = ready_q && rst_n && cfg_rst_n;
  assign accept       = bundle_valid && bundle_ready;

  assign head_free       = !head_valid || done;
  assign head_load       = head_free && (tail_valid || accept);
  assign tail_load       = accept && (tail_valid || !head_free);
  assign head_valid_next = !head_free || tail_valid || accept;
  assign tail_valid_next = tail_valid ? (!done || accept) : (accept && !head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q    <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ready_q    <= !(head_valid_next && tail_valid_next);
    end
  end

  mvu_icg u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= tail_valid ? tail : incoming;
  end

  mvu_icg u_tail_gate (
    .clk     (clk),
    .en      (tail_load),
    .test_en (test_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= incoming;
  end

  // ------------------------------------------------------------------
  // Current part of the head bundle
  // ------------------------------------------------------------------

  logic [1:0] part;
  logic       first;
  logic       m_in;
  logic       a_in;
  logic       b_in;
  logic       m_mac;
  logic       m_r1;
  logic       m_w;
  logic       m_rr;
  logic       a_act;
  logic       b_act;
  logic       a_w;
  logic       b_w;
  logic       a_r1;
  logic       b_r1;
  logic       a_rr;
  logic       b_rr;
  logic       scalar_part;
  logic       rr_write;

  assign first = part == 2'd0;
  assign done  = leave && (head.ls1_part == part);

  assign m_in = first;
  assign a_in = {1'b0, head.ls0_part} == part;
  assign b_in = head.ls1_part == part;

  assign m_mac = m_in && head.mac;
  assign m_r1  = m_in && ((head.mac && !head.bsel) || head.mov);
  assign m_w   = m_in && (head.mov || head.movr);
  assign m_rr  = m_in && head.movr;
  assign a_act = a_in && (head.ls0.ld || head.ls0.st || head.ls0.stm);
  assign b_act = b_in && (head.ls1.ld || head.ls1.st || head.ls1.stm);
  assign a_w   = a_in && head.ls0.ld;
  assign b_w   = b_in && head.ls1.ld;
  assign a_r1  = a_in && head.ls0.stm;
  assign b_r1  = b_in && head.ls1.stm;
  assign a_rr  = a_in && head.ls0.st;
  assign b_rr  = b_in && head.ls1.st;

  assign scalar_part = m_mac && (head.wr == WR_SCALAR);
  assign rr_write    = m_mac && ((head.wr == WR_LANES) || (head.wr == WR_REDUCE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part <= 2'd0;
    end else if (done) begin
      part <= 2'd0;
    end else if (leave) begin
      part <= part + 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Issue fields of the current part
  // ------------------------------------------------------------------

  logic       w_en_next;
  logic [5:0] w_acc_next;
  logic [1:0] w_src_next;
  logic       r1_en_next;
  logic [5:0] r1_acc_next;
  logic       rr_rd_en_next;
  logic [1:0] rr_rd_sel_next;
  logic       ch0_en_next;
  logic       ch0_we_next;
  logic [1:0] ch0_bank_next;
  logic [7:0] ch0_addr_next;
  logic       ch0_wsrc_next;
  logic       ch1_en_next;

  assign w_en_next  = m_w || a_w || b_w;
  assign w_acc_next = m_w ? head.dst : (a_w ? head.ls0.acc : head.ls1.acc);
  assign w_src_next = m_w ? (head.mov ? WSRC_R1 : WSRC_RR) : WSRC_BANK;

  assign r1_en_next  = m_r1 || a_r1 || b_r1;
  assign r1_acc_next = m_r1 ? head.src : {(a_r1 ? head.ls0.acc[5:3] : head.ls1.acc[5:3]), 3'b000};

  assign rr_rd_en_next  = m_rr || a_rr || b_rr;
  assign rr_rd_sel_next = m_rr ? head.rr : (a_rr ? head.ls0.rr : head.ls1.rr);

  // The first bank access of a part goes on channel 0
  assign ch0_en_next   = a_act || b_act;
  assign ch0_we_next   = a_act ? (head.ls0.st || head.ls0.stm) : (head.ls1.st || head.ls1.stm);
  assign ch0_bank_next = a_act ? head.ls0.bank : head.ls1.bank;
  assign ch0_addr_next = a_act ? head.ls0.addr : head.ls1.addr;
  assign ch0_wsrc_next = a_act ? head.ls0.stm : head.ls1.stm;
  assign ch1_en_next   = a_act && b_act;

  // ------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------

  logic [63:0][2:0] mhold;
  logic [3:0][3:0]  rhold;
  logic [63:0]      mbusy;
  logic [3:0]       rbusy;
  logic [63:0]      mwrite;
  logic [3:0]       rwrite;
  logic             hazard;

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      mbusy[e] = |mhold[e];
    end
    for (int r = 0; r < 4; r++) begin
      rbusy[r] = |rhold[r];
    end
  end

  assign hazard = (|(head.mread & mbusy)) || (|(head.rread & rbusy));

  assign mwrite = (leave && w_en_next) ? element_mask(access_rows(w_acc_next), access_cols(w_acc_next)) : '0;
  assign rwrite = (leave && rr_write) ? (4'b0001 << head.rr) : 4'b0000;

  // An element that a part leaving at edge t writes at E8 may be read by a
  // part leaving from edge t+6 on, so readers wait while its count is not
  // zero. A result row written at E14 may be read from edge t+12 on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mhold <= '0;
      rhold <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (mwrite[e]) begin
          mhold[e] <= 3'(MREG_HOLD);
        end else if (mbusy[e]) begin
          mhold[e] <= mhold[e] - 3'd1;
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (rwrite[r]) begin
          rhold[r] <= 4'(RROW_HOLD);
        end else if (rbusy[r]) begin
          rhold[r] <= rhold[r] - 4'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Holds
  // ------------------------------------------------------------------

  logic credit_ok;
  logic mac_gap;
  logic bubble;
  logic bubble_wait;
  logic hold;

  if (MULTS_PER_LANE == 2) begin : g_mac_gap
    logic mac_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mac_last <= 1'b0;
      end else begin
        mac_last <= leave && m_mac;
      end
    end

    assign mac_gap = m_mac && mac_last;
  end else begin : g_no_mac_gap
    assign mac_gap = 1'b0;
  end

  // An AXI4 bubble that arrives between the parts of a bundle waits until the
  // bundle has left, and then takes the next cycle.
  assign bubble = bank_bubble || bubble_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_wait <= 1'b0;
    end else begin
      bubble_wait <= bubble && !first;
    end
  end

  // Every hold acts before the first part only. Holding a later part could
  // let it read what an earlier part of the same bundle writes. The credit
  // and the MAC spacing concern the matrix op, which is always in the first
  // part.
  assign hold  = first && (hazard || !cfg_rst_n || bubble || (scalar_part && !credit_ok) || mac_gap);
  assign leave = head_valid && !hold;

  // ------------------------------------------------------------------
  // Issue register (E1)
  // ------------------------------------------------------------------

  typedef struct packed {
    logic       mac;
    logic [1:0] wr;
    logic       r1_en;
    logic       w_en;
    logic       rr_rd_en;
    logic       ls0_en;
    logic       ls1_en;
    logic       cread;
  } control_t;

  typedef struct packed {
    logic       clr;
    logic       conj;
    logic [2:0] ra;
    logic       bsel;
    logic [5:0] r1_acc;
    logic [5:0] w_acc;
    logic [1:0] w_src;
    logic [1:0] rr_rd_sel;
    logic       ls0_we;
    logic [1:0] ls0_bank;
    logic [7:0] ls0_addr;
    logic       ls0_wsrc;
    logic       ls1_we;
    logic [1:0] ls1_bank;
    logic [7:0] ls1_addr;
    logic       ls1_wsrc;
    logic [1:0] rgrain;
    logic [2:0] rpos;
    logic [1:0] rr;
    logic [7:0] caddr;
  } fields_t;

  control_t issue_control;
  fields_t  issue_fields;
  fields_t  fields_next;
  logic     issue_clk;

  always_comb begin
    fields_next.clr       = head.clr;
    fields_next.conj      = head.conj;
    fields_next.ra        = head.ra;
    fields_next.bsel      = head.bsel;
    fields_next.r1_acc    = r1_acc_next;
    fields_next.w_acc     = w_acc_next;
    fields_next.w_src     = w_src_next;
    fields_next.rr_rd_sel = rr_rd_sel_next;
    fields_next.ls0_we    = ch0_we_next;
    fields_next.ls0_bank  = ch0_bank_next;
    fields_next.ls0_addr  = ch0_addr_next;
    fields_next.ls0_wsrc  = ch0_wsrc_next;
    fields_next.ls1_we    = head.ls1.st || head.ls1.stm;
    fields_next.ls1_bank  = head.ls1.bank;
    fields_next.ls1_addr  = head.ls1.addr;
    fields_next.ls1_wsrc  = head.ls1.stm;
    fields_next.rgrain    = head.rgrain;
    fields_next.rpos      = head.rpos;
    fields_next.rr        = head.rr;
    fields_next.caddr     = head.caddr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_control <= '0;
    end else begin
      issue_control.mac      <= leave && m_mac;
      issue_control.wr       <= (leave && m_mac) ? head.wr : WR_NONE;
      issue_control.r1_en    <= leave && r1_en_next;
      issue_control.w_en     <= leave && w_en_next;
      issue_control.rr_rd_en <= leave && rr_rd_en_next;
      issue_control.ls0_en   <= leave && ch0_en_next;
      issue_control.ls1_en   <= leave && ch1_en_next;
      issue_control.cread    <= leave && m_mac && head.bsel;
    end
  end

  mvu_icg u_issue_gate (
    .clk     (clk),
    .en      (leave),
    .test_en (test_en),
    .gclk    (issue_clk)
  );

  // A part takes the configuration held in the cycle before it leaves
  always_ff @(posedge issue_clk) begin
    issue_fields  <= fields_next;
    op_elem_shift <= elem_shift;
    issue_rshift  <= scalar_part ? scal_shift : elem_shift;
    issue_cbuf    <= cbuf_active;
  end

  assign op_mac       = issue_control.mac;
  assign op_wr        = issue_control.wr;
  assign op_r1_en     = issue_control.r1_en;
  assign op_w_en      = issue_control.w_en;
  assign op_rr_rd_en  = issue_control.rr_rd_en;
  assign op_ls0_en    = issue_control.ls0_en;
  assign op_ls1_en    = issue_control.ls1_en;
  assign issue_cread  = issue_control.cread;
  assign op_clr       = issue_fields.clr;
  assign op_conj      = issue_fields.conj;
  assign op_ra        = issue_fields.ra;
  assign op_bsel      = issue_fields.bsel;
  assign op_r1_acc    = issue_fields.r1_acc;
  assign op_w_acc     = issue_fields.w_acc;
  assign op_w_src     = issue_fields.w_src;
  assign op_rr_rd_sel = issue_fields.rr_rd_sel;
  assign op_ls0_we    = issue_fields.ls0_we;
  assign op_ls0_bank  = issue_fields.ls0_bank;
  assign op_ls0_addr  = issue_fields.ls0_addr;
  assign op_ls0_wsrc  = issue_fields.ls0_wsrc;
  assign op_ls1_we    = issue_fields.ls1_we;
  assign op_ls1_bank  = issue_fields.ls1_bank;
  assign op_ls1_addr  = issue_fields.ls1_addr;
  assign op_ls1_wsrc  = issue_fields.ls1_wsrc;
  assign op_rgrain    = issue_fields.rgrain;
  assign op_rpos      = issue_fields.rpos;
  assign op_rr_wr_sel = issue_fields.rr;
  assign issue_caddr  = issue_fields.caddr;

  // ------------------------------------------------------------------
  // Result queue and credit
  // ------------------------------------------------------------------

  localparam int PTR_BITS   = $clog2(RESULT_DEPTH);
  localparam int COUNT_BITS = $clog2(RESULT_DEPTH + 1);

  logic [RESULT_DEPTH-1:0][63:0] result_mem;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] credit;
  logic [COUNT_BITS-1:0] credit_next;
  logic                  result_q;
  logic [COUNT_BITS-1:0] result_count;
  logic [COUNT_BITS-1:0] result_count_next;
  logic                  push;
  logic                  pop;

  assign push = scalar_valid;
  assign pop  = result_valid && result_ready;

  assign result_valid = result_q && rst_n;
  assign result_data  = result_mem[read_ptr];

  // The credit is the free entries at the start of the cycle less the scalar
  // parts that have left and whose result has not entered the queue yet. A
  // scalar part leaves while it is above zero.
  assign credit_next       = credit - COUNT_BITS'(leave && scalar_part) + COUNT_BITS'(pop);
  assign result_count_next = result_count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      result_count <= '0;
      result_q     <= 1'b0;
      credit       <= COUNT_BITS'(RESULT_DEPTH);
      credit_ok    <= 1'b1;
    end else begin
      write_ptr    <= write_ptr + PTR_BITS'(push);
      read_ptr     <= read_ptr + PTR_BITS'(pop);
      result_count <= result_count_next;
      result_q     <= result_count_next != '0;
      credit       <= credit_next;
      credit_ok    <= credit_next != '0;
    end
  end

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_result
    logic        entry_clk;
    logic [63:0] entry;

    mvu_icg u_gate (
      .clk     (clk),
      .en      (push && (write_ptr == PTR_BITS'(i))),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= scalar_data;
    end

    assign result_mem[i] = entry;
  end

  // ------------------------------------------------------------------
  // Idle
  // ------------------------------------------------------------------

  // A part's last write lands at E14, thirteen edges after it leaves
  localparam int FLIGHT_CYCLES = LAST_STAGE - 1;

  logic [3:0] flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= 4'd0;
    end else if (leave) begin
      flight <= 4'(FLIGHT_CYCLES);
    end else if (flight != 4'd0) begin
      flight <= flight - 4'd1;
    end
  end

  assign idle = !head_valid && (flight == 4'd0);

endmodule
