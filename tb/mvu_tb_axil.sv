// ------------------------------------------------------------------
// mvu_tb_axil.sv: AXI4-Lite master on the cfg_clk edges
// ------------------------------------------------------------------

module mvu_tb_axil (
  input  logic        clk,
  input  longint      cycle,
  input  logic        cfg_phase,

  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  output logic [11:0] s_axil_araddr,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready
);

  import mvu_tb_pkg::*;

  // The master changes its outputs only in the clk cycle after a cfg_clk edge, which
  // cfg_phase marks in the cycle before it.
  // A write and a read may run together. bready_delay and rready_delay hold a
  // response back for that many cfg_clk edges.
  int     epoch          = 0;
  bit     write_busy     = 1'b0;
  bit     read_busy      = 1'b0;
  int     bready_delay   = 0;
  int     rready_delay   = 0;
  longint request_edge   = 0;
  longint response_edge  = 0;
  longint write_request  = 0;
  longint write_response = 0;
  longint read_request   = 0;
  longint read_response  = 0;
  real    sample_delay   = 0.5;

  initial begin
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    sample_delay   = 0.4 * period_ns();
  end

  function automatic bit busy();
    return write_busy || read_busy;
  endfunction

  // Called once a configuration reset has begun: pending transactions are dropped.
  task automatic drop();
    epoch++;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  // Waits for the falling edge that follows a cfg_clk edge, or for a drop.
  task automatic after_cfg_edge(input int start);
    bit phase;
    phase = 1'b0;
    while (!phase && epoch == start) begin
      @(negedge clk);
      #(sample_delay);
      phase = cfg_phase;
    end
    @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Write
  // ------------------------------------------------------------------

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit done);
    int  start;
    int  wait_edges;
    bit  aw_done;
    bit  w_done;
    bit  aw_hs;
    bit  w_hs;
    bit  b_hs;

    start   = epoch;
    aw_done = 1'b0;
    w_done  = 1'b0;
    b_hs    = 1'b0;
    resp    = 2'b00;
    done    = 1'b0;
    if (write_busy)
      fail("bench: two AXI4-Lite writes started together");
    write_busy = 1'b1;

    after_cfg_edge(start);
    if (epoch != start) begin
      write_busy = 1'b0;
      return;
    end
    s_axil_awaddr  = addr;
    s_axil_wdata   = data;
    s_axil_wstrb   = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;

    // request, judged at cfg_clk edges only
    while (!(aw_done && w_done)) begin
      #(sample_delay);
      if (epoch != start) begin
        write_busy = 1'b0;
        return;
      end
      aw_hs = 1'b0;
      w_hs  = 1'b0;
      if (cfg_phase) begin
        aw_hs = s_axil_awvalid && s_axil_awready;
        w_hs  = s_axil_wvalid && s_axil_wready;
        if (aw_hs || w_hs) begin
          request_edge  = cycle + 1;
          write_request = cycle + 1;
        end
      end
      @(negedge clk);
      if (epoch != start) begin
        write_busy = 1'b0;
        return;
      end
      if (aw_hs) begin
        aw_done        = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (w_hs) begin
        w_done        = 1'b1;
        s_axil_wvalid = 1'b0;
      end
    end

    // response, after an optional hold of bready
    wait_edges = 0;
    while (!b_hs) begin
      s_axil_bready = wait_edges >= bready_delay;
      #(sample_delay);
      if (epoch != start) begin
        write_busy = 1'b0;
        return;
      end
      if (cfg_phase) begin
        wait_edges++;
        if (s_axil_bvalid && s_axil_bready) begin
          b_hs           = 1'b1;
          resp           = s_axil_bresp;
          response_edge  = cycle + 1;
          write_response = cycle + 1;
        end
      end
      @(negedge clk);
    end
    s_axil_bready = 1'b0;
    done          = 1'b1;
    write_busy    = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Read
  // ------------------------------------------------------------------

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done);
    int start;
    int wait_edges;
    bit ar_hs;
    bit r_hs;

    start = epoch;
    ar_hs = 1'b0;
    r_hs  = 1'b0;
    data  = '0;
    resp  = 2'b00;
    done  = 1'b0;
    if (read_busy)
      fail("bench: two AXI4-Lite reads started together");
    read_busy = 1'b1;

    after_cfg_edge(start);
    if (epoch != start) begin
      read_busy = 1'b0;
      return;
    end
    s_axil_araddr  = addr;
    s_axil_arvalid = 1'b1;

    while (!ar_hs) begin
      #(sample_delay);
      if (epoch != start) begin
        read_busy = 1'b0;
        return;
      end
      if (cfg_phase && s_axil_arvalid && s_axil_arready) begin
        ar_hs        = 1'b1;
        request_edge = cycle + 1;
        read_request = cycle + 1;
      end
      @(negedge clk);
      if (epoch != start) begin
        read_busy = 1'b0;
        return;
      end
      if (ar_hs)
        s_axil_arvalid = 1'b0;
    end

    wait_edges = 0;
    while (!r_hs) begin
      s_axil_rready = wait_edges >= rready_delay;
      #(sample_delay);
      if (epoch != start) begin
        read_busy = 1'b0;
        return;
      end
      if (cfg_phase) begin
        wait_edges++;
        if (s_axil_rvalid && s_axil_rready) begin
          r_hs          = 1'b1;
          data          = s_axil_rdata;
          resp          = s_axil_rresp;
          response_edge = cycle + 1;
          read_response = cycle + 1;
        end
      end
      @(negedge clk);
    end
    s_axil_rready = 1'b0;
    done          = 1'b1;
    read_busy     = 1'b0;
  endtask

endmodule
