// ------------------------------------------------------------------
// mvu_tb_axi.sv: AXI4 master for memory fills and drains
// ------------------------------------------------------------------

module mvu_tb_axi (
  input  logic         clk,
  input  longint       cycle,

  output logic [3:0]   s_axi_awid,
  output logic [15:0]  s_axi_awaddr,
  output logic [7:0]   s_axi_awlen,
  output logic [2:0]   s_axi_awsize,
  output logic [1:0]   s_axi_awburst,
  output logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  output logic [255:0] s_axi_wdata,
  output logic [31:0]  s_axi_wstrb,
  output logic         s_axi_wlast,
  output logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  input  logic [3:0]   s_axi_bid,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_bvalid,
  output logic         s_axi_bready,
  output logic [3:0]   s_axi_arid,
  output logic [15:0]  s_axi_araddr,
  output logic [7:0]   s_axi_arlen,
  output logic [2:0]   s_axi_arsize,
  output logic [1:0]   s_axi_arburst,
  output logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  input  logic [3:0]   s_axi_rid,
  input  logic [255:0] s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rlast,
  input  logic         s_axi_rvalid,
  output logic         s_axi_rready
);

  import mvu_tb_pkg::*;

  // Stall mode inserts write-data gaps and drops bready and rready in a fixed pseudo-random pattern.
  // beat_gap and read_gap hold wvalid and rready low for that many cycles after each beat.
  bit          stall        = 1'b0;
  int          epoch        = 0;
  bit          write_busy   = 1'b0;
  bit          read_busy    = 1'b0;
  longint      aw_edge      = 0;
  longint      ar_edge      = 0;
  longint      b_edge       = 0;
  longint      beat_edge[$];
  longint      read_edge[$];
  longint      pair_edge[$];
  int          beat_gap     = 0;
  int          read_gap     = 0;
  logic [15:0] lfsr_w       = 16'h1D0F;
  logic [15:0] lfsr_b       = 16'h6A31;
  logic [15:0] lfsr_r       = 16'hC3E7;
  real         sample_delay = 0.5;

  initial begin
    s_axi_awid    = '0;
    s_axi_awaddr  = '0;
    s_axi_awlen   = '0;
    s_axi_awsize  = '0;
    s_axi_awburst = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wlast   = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arid    = '0;
    s_axi_araddr  = '0;
    s_axi_arlen   = '0;
    s_axi_arsize  = '0;
    s_axi_arburst = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    sample_delay  = 0.4 * period_ns();
  end

  function automatic logic [15:0] step(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // Called right after a core reset is asserted: bursts in progress are dropped.
  task automatic drop();
    epoch++;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Write burst
  // ------------------------------------------------------------------

  task automatic write_burst(input logic [3:0] id, input logic [15:0] addr, input logic [7:0] len,
                             input logic [2:0] size, input logic [1:0] burst,
                             input logic [255:0] data[$], input logic [31:0] strb[$],
                             output logic [1:0] resp, output bit done);
    int  start;
    int  beat;
    int  gap_left;
    bit  aw_done;
    bit  w_hs;
    bit  b_hs;

    start    = epoch;
    beat     = 0;
    gap_left = 0;
    aw_done  = 1'b0;
    w_hs    = 1'b0;
    b_hs    = 1'b0;
    resp    = 2'b00;
    done    = 1'b0;
    if (data.size() != int'(len) + 1 || strb.size() != int'(len) + 1)
      fail("AXI4 write burst with a wrong number of beats");
    if (write_busy)
      fail("bench: two AXI4 write bursts started together");
    write_busy = 1'b1;
    beat_edge.delete();

    @(negedge clk);
    if (epoch != start) begin
      write_busy = 1'b0;
      return;
    end
    s_axi_awid    = id;
    s_axi_awaddr  = addr;
    s_axi_awlen   = len;
    s_axi_awsize  = size;
    s_axi_awburst = burst;
    s_axi_awvalid = 1'b1;

    // address and data
    while (!aw_done || beat <= int'(len)) begin
      if (beat <= int'(len) && !s_axi_wvalid && gap_left > 0) begin
        gap_left--;
      end else if (beat <= int'(len) && !s_axi_wvalid) begin
        lfsr_w = step(lfsr_w);
        if (!stall || lfsr_w[2:0] != 3'b000) begin
          s_axi_wdata  = data[beat];
          s_axi_wstrb  = strb[beat];
          s_axi_wlast  = beat == int'(len);
          s_axi_wvalid = 1'b1;
        end
      end
      #(sample_delay);
      if (epoch != start) begin
        write_busy = 1'b0;
        return;
      end
      w_hs = s_axi_wvalid && s_axi_wready;
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
        aw_edge = cycle + 1;
      end
      @(negedge clk);
      if (epoch != start) begin
        write_busy = 1'b0;
        return;
      end
      if (aw_done)
        s_axi_awvalid = 1'b0;
      if (w_hs) begin
        beat++;
        gap_left     = beat_gap;
        s_axi_wvalid = 1'b0;
        beat_edge.push_back(cycle);
      end
    end

    // response
    while (!b_hs) begin
      lfsr_b = step(lfsr_b);
      s_axi_bready = !stall || lfsr_b[1:0] != 2'b00;
      #(sample_delay);
      if (epoch != start) begin
        write_busy = 1'b0;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        b_hs   = 1'b1;
        b_edge = cycle + 1;
        resp   = s_axi_bresp;
        if (s_axi_bid !== id)
          fail($sformatf("AXI4 BID %0h for a burst with ID %0h", s_axi_bid, id));
      end
      @(negedge clk);
    end
    s_axi_bready = 1'b0;
    done         = 1'b1;
    write_busy   = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Read burst
  // ------------------------------------------------------------------

  task automatic read_burst(input logic [3:0] id, input logic [15:0] addr, input logic [7:0] len,
                            input logic [2:0] size, input logic [1:0] burst,
                            output logic [255:0] data[$], output logic [1:0] resp[$], output bit done);
    int start;
    int gap_left;
    bit ar_done;

    start    = epoch;
    gap_left = 0;
    ar_done  = 1'b0;
    done     = 1'b0;
    data.delete();
    resp.delete();
    if (read_busy)
      fail("bench: two AXI4 read bursts started together");
    read_busy = 1'b1;
    read_edge.delete();

    @(negedge clk);
    if (epoch != start) begin
      read_busy = 1'b0;
      return;
    end
    s_axi_arid    = id;
    s_axi_araddr  = addr;
    s_axi_arlen   = len;
    s_axi_arsize  = size;
    s_axi_arburst = burst;
    s_axi_arvalid = 1'b1;

    while (data.size() <= int'(len)) begin
      lfsr_r = step(lfsr_r);
      s_axi_rready = ar_done && gap_left == 0 && (!stall || lfsr_r[1:0] != 2'b00);
      if (gap_left > 0)
        gap_left--;
      #(sample_delay);
      if (epoch != start) begin
        read_busy = 1'b0;
        return;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
        ar_edge = cycle + 1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (s_axi_rid !== id)
          fail($sformatf("AXI4 RID %0h for a burst with ID %0h", s_axi_rid, id));
        if (s_axi_rlast !== (data.size() == int'(len)))
          fail($sformatf("AXI4 RLAST %0b on beat %0d of a burst of %0d", s_axi_rlast, data.size(), int'(len) + 1));
        data.push_back(s_axi_rdata);
        resp.push_back(s_axi_rresp);
        read_edge.push_back(cycle + 1);
        gap_left = read_gap;
      end
      @(negedge clk);
      if (epoch != start) begin
        read_busy = 1'b0;
        return;
      end
      if (ar_done)
        s_axi_arvalid = 1'b0;
    end
    s_axi_rready = 1'b0;
    done         = 1'b1;
    read_busy    = 1'b0;
  endtask

  // Two INCR read bursts of whole words. The second address is presented from
  // the cycle after the first is accepted and stays valid until it is taken,
  // so the slave sees it throughout the first burst.
  task automatic read_pair(input logic [3:0] id[2], input logic [15:0] addr[2], input logic [7:0] len[2],
                           output logic [255:0] data[$], output logic [1:0] resp[$], output bit done);
    int burst;
    int beats;
    int last_beat;
    bit second;

    burst  = 0;
    beats  = 0;
    second = 1'b0;
    done   = 1'b0;
    data.delete();
    resp.delete();
    if (read_busy)
      fail("bench: two AXI4 read bursts started together");
    read_busy = 1'b1;
    read_edge.delete();
    pair_edge.delete();

    @(negedge clk);
    s_axi_arid    = id[0];
    s_axi_araddr  = addr[0];
    s_axi_arlen   = len[0];
    s_axi_arsize  = 3'd5;
    s_axi_arburst = BURST_INCR;
    s_axi_arvalid = 1'b1;

    last_beat = int'(len[0]) + int'(len[1]) + 1;
    while (beats <= last_beat) begin
      s_axi_rready = pair_edge.size() > 0;
      #(sample_delay);
      if (s_axi_arvalid && s_axi_arready)
        pair_edge.push_back(cycle + 1);
      if (s_axi_rvalid && s_axi_rready) begin
        burst = beats > int'(len[0]) ? 1 : 0;
        if (pair_edge.size() <= burst)
          fail($sformatf("AXI4 read beat %0d of burst %0d before its address was taken", beats, burst));
        if (s_axi_rid !== id[burst])
          fail($sformatf("AXI4 RID %0h on beat %0d of a pair of bursts with IDs %0h and %0h", s_axi_rid, beats,
                         id[0], id[1]));
        if (s_axi_rlast !== (beats == int'(len[0]) || beats == last_beat))
          fail($sformatf("AXI4 RLAST %0b on beat %0d of bursts of %0d and %0d beats", s_axi_rlast, beats,
                         int'(len[0]) + 1, int'(len[1]) + 1));
        data.push_back(s_axi_rdata);
        resp.push_back(s_axi_rresp);
        read_edge.push_back(cycle + 1);
        beats++;
      end
      @(negedge clk);
      if (pair_edge.size() == 1 && !second) begin
        second       = 1'b1;
        s_axi_arid   = id[1];
        s_axi_araddr = addr[1];
        s_axi_arlen  = len[1];
      end else if (pair_edge.size() == 2) begin
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_rready = 1'b0;
    done         = 1'b1;
    read_busy    = 1'b0;
  endtask

endmodule
