// ------------------------------------------------------------------
// mvu_axi.sv: AXI4 slave for vector and constant memory
// ------------------------------------------------------------------

module mvu_axi
  import mvu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         both_rst_n,
  input  logic         test_en,

  // Write address
  input  logic [3:0]   s_axi_awid,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,

  // Write data
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  // The beat count comes from AWLEN, so WLAST is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axi_wlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,

  // Write response
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,

  // Read address
  input  logic [3:0]   s_axi_arid,
  input  logic [15:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,

  // Read data
  output logic [3:0]   s_axi_rid,
  output logic [255:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // Banks used by the part in the issue register (E1)
  input  logic         issue_ls0_en,
  input  logic [1:0]   issue_ls0_bank,
  input  logic         issue_ls1_en,
  input  logic [1:0]   issue_ls1_bank,
  output logic         bank_bubble,

  // Vector memory
  output logic         vm_en,
  output logic [3:0]   vm_we,
  output logic [1:0]   vm_bank,
  output logic [7:0]   vm_addr,
  input  logic [255:0] vm_rdata,

  // Constant memory
  output logic         cm_en,
  output logic         cm_we,
  output logic [7:0]   cm_addr,
  input  logic         cm_wait,
  input  logic         cm_go,
  input  logic [255:0] cm_rdata,

  // Write data to both memories
  output logic [255:0] mem_wdata
);

  // ------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------

  // Beat i > 0 lies at the burst address aligned to the size plus i sizes
  function automatic logic [15:0] next_addr(input logic [15:0] addr, input logic [2:0] size);
    logic [15:0] step;
    step = 16'd1 << size;
    return (addr & ~(step - 16'd1)) + step;
  endfunction

  function automatic logic bank_busy(input logic [1:0] bank, input logic en0, input logic [1:0] bank0,
                                     input logic en1, input logic [1:0] bank1);
    return (en0 && (bank0 == bank)) || (en1 && (bank1 == bank));
  endfunction

  // ------------------------------------------------------------------
  // Write burst
  // ------------------------------------------------------------------

  logic        w_active;
  logic        w_taken;
  logic [3:0]  w_id;
  logic [15:0] w_addr;
  logic [2:0]  w_size;
  logic [7:0]  w_left;
  logic        w_ok;
  logic        w_err;
  logic        w_drop;
  logic        w_vm;
  logic        w_cm;
  logic        w_bank_busy;
  logic        w_slot;
  logic        w_hs;
  logic        w_mem;
  logic        aw_hs;
  logic        b_hs;
  logic [3:0]  slice_full;
  logic [3:0]  slice_empty;
  logic        strobe_err;
  logic        beat_err;
  logic [3:0]  beat_slice_we;
  logic        beat_cm_we;

  assign s_axi_awready = !w_active && rst_n;
  assign aw_hs         = s_axi_awvalid && s_axi_awready;
  assign b_hs          = s_axi_bvalid && s_axi_bready;

  assign w_vm        = w_ok && !w_drop && !w_addr[15];
  assign w_cm        = w_ok && !w_drop && (w_addr[15:13] == 3'b100);
  assign w_bank_busy = bank_busy(w_addr[14:13], issue_ls0_en, issue_ls0_bank, issue_ls1_en, issue_ls1_bank);

  // Strobes act per slice word on vector memory and per row on constant memory
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_full[k]  = &s_axi_wstrb[8*k +: 8];
      slice_empty[k] = ~|s_axi_wstrb[8*k +: 8];
    end
  end

  assign strobe_err    = w_vm ? |(~slice_full & ~slice_empty) : !((&slice_full) || (&slice_empty));
  assign beat_err      = !(w_vm || w_cm) || strobe_err;
  assign beat_slice_we = (w_vm && !beat_err) ? slice_full : 4'b0000;
  assign beat_cm_we    = w_cm && !beat_err && (&slice_full);

  // Burst tracking
  // Only a reset of both pins clears it. A burst that is open at a core
  // reset is finished after the release with its beats dropped and SLVERR,
  // because the master need not be reset with the core.
  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      w_active <= 1'b0;
      w_taken  <= 1'b0;
      w_err    <= 1'b0;
      w_drop   <= 1'b0;
    end else if (!rst_n) begin
      w_err  <= w_err || w_active;
      w_drop <= w_active;
    end else begin
      if (aw_hs) begin
        w_active <= 1'b1;
        w_err    <= 1'b0;
        w_drop   <= 1'b0;
      end else if (b_hs) begin
        w_active <= 1'b0;
        w_taken  <= 1'b0;
      end
      if (w_hs) begin
        w_err <= w_err || beat_err;
        if (w_left == 8'd0) begin
          w_taken <= 1'b1;
        end
      end
    end
  end

  logic w_burst_clk;
  logic w_beat_clk;

  mvu_icg u_w_burst_gate (
    .clk     (clk),
    .en      (aw_hs),
    .test_en (test_en),
    .gclk    (w_burst_clk)
  );

  always_ff @(posedge w_burst_clk) begin
    w_id   <= s_axi_awid;
    w_size <= s_axi_awsize;
    w_ok   <= (s_axi_awburst == BURST_INCR) && (s_axi_awsize <= 3'd5);
  end

  mvu_icg u_w_beat_gate (
    .clk     (clk),
    .en      (aw_hs || w_hs),
    .test_en (test_en),
    .gclk    (w_beat_clk)
  );

  always_ff @(posedge w_beat_clk) begin
    w_addr <= aw_hs ? s_axi_awaddr : next_addr(w_addr, w_size);
    w_left <= aw_hs ? s_axi_awlen : w_left - 8'd1;
  end

  // ------------------------------------------------------------------
  // Read burst
  // ------------------------------------------------------------------

  logic        r_active;
  logic        r_issued;
  logic        r_flight;
  logic        r_valid_q;
  logic [3:0]  r_id;
  logic [15:0] r_addr;
  logic [2:0]  r_size;
  logic [7:0]  r_left;
  logic        r_ok;
  logic        r_drop;
  logic        r_undo;
  logic        r_vm;
  logic        r_cm;
  logic        r_bank_busy;
  logic        r_want;
  logic        r_can;
  logic        r_go;
  logic        r_prio;
  logic        ar_hs;
  logic        r_hs;
  logic        beat_last;

  assign s_axi_arready = !r_active && rst_n;
  assign ar_hs         = s_axi_arvalid && s_axi_arready;
  assign r_hs          = s_axi_rvalid && s_axi_rready;

  assign r_vm        = r_ok && !r_drop && !r_addr[15];
  assign r_cm        = r_ok && !r_drop && (r_addr[15:13] == 3'b100);
  assign r_bank_busy = bank_busy(r_addr[14:13], issue_ls0_en, issue_ls0_bank, issue_ls1_en, issue_ls1_bank);

  // A beat that was read but not transferred when a core reset began is
  // returned again, so the count goes back by one.
  assign r_undo = !rst_n && (r_flight || r_valid_q);

  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      r_active <= 1'b0;
      r_issued <= 1'b0;
      r_drop   <= 1'b0;
    end else if (!rst_n) begin
      r_drop <= r_active;
      if (r_undo) begin
        r_issued <= 1'b0;
      end
    end else begin
      if (ar_hs) begin
        r_active <= 1'b1;
        r_drop   <= 1'b0;
      end else if (r_hs && s_axi_rlast) begin
        r_active <= 1'b0;
        r_issued <= 1'b0;
      end
      if (r_go && (r_left == 8'd0)) begin
        r_issued <= 1'b1;
      end
    end
  end

  logic r_burst_clk;
  logic r_beat_clk;

  mvu_icg u_r_burst_gate (
    .clk     (clk),
    .en      (ar_hs),
    .test_en (test_en),
    .gclk    (r_burst_clk)
  );

  always_ff @(posedge r_burst_clk) begin
    r_id   <= s_axi_arid;
    r_size <= s_axi_arsize;
    r_ok   <= (s_axi_arburst == BURST_INCR) && (s_axi_arsize <= 3'd5);
  end

  mvu_icg u_r_beat_gate (
    .clk     (clk),
    .en      (ar_hs || r_go || r_undo),
    .test_en (test_en),
    .gclk    (r_beat_clk)
  );

  always_ff @(posedge r_beat_clk) begin
    if (r_undo) begin
      r_left <= r_left + 8'd1;
    end else begin
      r_addr    <= ar_hs ? s_axi_araddr : next_addr(r_addr, r_size);
      r_left    <= ar_hs ? s_axi_arlen : r_left - 8'd1;
      beat_last <= r_left == 8'd0;
    end
  end

  // ------------------------------------------------------------------
  // Memory access register
  // ------------------------------------------------------------------

  // One access a cycle. A vector-memory access reaches the banks two edges
  // after it is loaded here and a constant-memory access one edge after, so
  // a constant access never follows a vector access directly.
  logic acc_free;
  logic acc_cm_ok;
  logic acc_load;
  logic acc_clk;
  logic data_clk;

  assign acc_free  = !(cm_en && cm_wait);
  assign acc_cm_ok = !vm_en;

  // Writes and reads take turns when both can go. Dropped write beats touch
  // no memory and are taken at once.
  assign w_slot = w_active && !w_taken && acc_free &&
                  !(w_vm && w_bank_busy) && !(w_cm && !acc_cm_ok);
  assign r_want = r_active && !r_issued && !r_flight && !s_axi_rvalid && rst_n;
  assign r_can  = r_want && acc_free && !(r_vm && r_bank_busy) && !(r_cm && !acc_cm_ok);

  assign s_axi_wready = (w_drop ? (w_active && !w_taken) : (w_slot && !(r_prio && r_can))) && rst_n;
  assign w_hs         = s_axi_wvalid && s_axi_wready;
  assign w_mem        = w_hs && !w_drop;
  assign r_go         = r_can && !w_mem;
  assign acc_load     = w_mem || r_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_prio <= 1'b0;
      vm_en  <= 1'b0;
      vm_we  <= 4'b0000;
      cm_en  <= 1'b0;
    end else begin
      if (r_go) begin
        r_prio <= 1'b0;
      end else if (w_mem && r_can) begin
        r_prio <= 1'b1;
      end
      vm_en <= (w_mem && (|beat_slice_we)) || (r_go && r_vm);
      vm_we <= w_mem ? beat_slice_we : 4'b0000;
      if (acc_load) begin
        cm_en <= (w_mem && beat_cm_we) || (r_go && r_cm);
      end else if (cm_go) begin
        cm_en <= 1'b0;
      end
    end
  end

  mvu_icg u_acc_gate (
    .clk     (clk),
    .en      (acc_load),
    .test_en (test_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    cm_we   <= w_mem;
    vm_bank <= w_mem ? w_addr[14:13] : r_addr[14:13];
    vm_addr <= w_mem ? w_addr[12:5] : r_addr[12:5];
  end

  assign cm_addr = vm_addr;

  mvu_icg u_data_gate (
    .clk     (clk),
    .en      (w_mem),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    mem_wdata <= s_axi_wdata;
  end

  // ------------------------------------------------------------------
  // Write response
  // ------------------------------------------------------------------

  // The response waits until the last beat has reached its memory
  logic last_in_acc;
  logic last_done;
  logic b_pending;
  logic b_valid_q;

  assign last_done = last_in_acc && acc_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_in_acc <= 1'b0;
      b_pending   <= 1'b0;
    end else begin
      if (w_hs && (w_left == 8'd0)) begin
        last_in_acc <= 1'b1;
      end else if (last_done) begin
        last_in_acc <= 1'b0;
      end
      b_pending <= last_done;
    end
  end

  // A response is owed across a core reset once every beat has been taken
  always_ff @(posedge clk) begin
    if (!both_rst_n) begin
      b_valid_q <= 1'b0;
    end else if (!rst_n) begin
      b_valid_q <= w_active && w_taken;
    end else if (b_pending) begin
      b_valid_q <= 1'b1;
    end else if (b_hs) begin
      b_valid_q <= 1'b0;
    end
  end

  assign s_axi_bvalid = b_valid_q && rst_n;
  assign s_axi_bid    = w_id;
  assign s_axi_bresp  = w_err ? RESP_SLVERR : RESP_OKAY;

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  // A vector word is in the slices' read registers three edges after the
  // access register is loaded, and a constant row one edge after the macro
  // access. Bit k of vm_read_at is set k edges after the access register.
  logic [4:1] vm_read_at;
  logic       cm_read_done;
  logic       none_read;
  logic       r_load;
  logic       rdata_clk;

  assign none_read = r_go && !r_vm && !r_cm;
  assign r_load    = vm_read_at[4] || cm_read_done || none_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vm_read_at   <= '0;
      cm_read_done <= 1'b0;
      r_flight     <= 1'b0;
      r_valid_q    <= 1'b0;
    end else begin
      vm_read_at   <= {vm_read_at[3:1], r_go && r_vm};
      cm_read_done <= cm_go && !cm_we;
      if (r_go && !none_read) begin
        r_flight <= 1'b1;
      end else if (r_load) begin
        r_flight <= 1'b0;
      end
      if (r_load) begin
        r_valid_q <= 1'b1;
      end else if (r_hs) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  mvu_icg u_rdata_gate (
    .clk     (clk),
    .en      (r_load),
    .test_en (test_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (vm_read_at[4]) begin
      s_axi_rdata <= vm_rdata;
    end else if (cm_read_done) begin
      s_axi_rdata <= cm_rdata;
    end else begin
      s_axi_rdata <= '0;
    end
  end

  logic rresp_clk;

  mvu_icg u_rresp_gate (
    .clk     (clk),
    .en      (r_load || !rst_n),
    .test_en (test_en),
    .gclk    (rresp_clk)
  );

  always_ff @(posedge rresp_clk) begin
    if (!rst_n) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rlast <= 1'b0;
    end else begin
      s_axi_rresp <= none_read ? RESP_SLVERR : RESP_OKAY;
      s_axi_rlast <= none_read ? (r_left == 8'd0) : beat_last;
    end
  end

  assign s_axi_rvalid = r_valid_q && rst_n;
  assign s_axi_rid    = r_id;

  // ------------------------------------------------------------------
  // Bank bubble
  // ------------------------------------------------------------------

  // A vector beat that has waited BANK_WAIT cycles asks the intake for one
  // cycle in which no bundle starts, so every bank is free at E4 of it.
  logic       vm_blocked;
  logic [3:0] wait_count;

  assign vm_blocked = (w_active && !w_taken && s_axi_wvalid && w_vm && w_bank_busy) ||
                      (r_want && r_vm && r_bank_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count  <= 4'd0;
      bank_bubble <= 1'b0;
    end else begin
      bank_bubble <= vm_blocked && (wait_count == 4'(BANK_WAIT - 1));
      if (!vm_blocked || (wait_count == 4'(BANK_WAIT - 1))) begin
        wait_count <= 4'd0;
      end else begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

endmodule
