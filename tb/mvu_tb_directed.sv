// ------------------------------------------------------------------
// mvu_tb_directed.sv: workload, latency, swap and backpressure runs
// ------------------------------------------------------------------

module mvu_tb_directed (
  input logic   clk,
  input longint cycle
);

  import mvu_tb_pkg::*;

  localparam int COLLECT_CYCLES = 4000;

  logic [255:0] vector_a;
  logic [255:0] vector_b;

  initial begin
    vector_a = ramp(3, 1, -2, 1);
    vector_b = ramp(100, 7, -60, 5);
  end

  function automatic logic [5:0] row(input int index);
    return access_field(1'b0, 2'd0, index);
  endfunction

  // Waits until the result log holds count entries.
  task automatic collect(input int count, input string where);
    int waited;
    waited = 0;
    while (mvu_tb.u_result.seen_data.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > COLLECT_CYCLES)
        fail($sformatf("%s: %0d of %0d results arrived", where, mvu_tb.u_result.seen_data.size(), count));
    end
  endtask

  task automatic wait_accepted(input int count);
    while (mvu_tb.u_bundle.sent_count() < count)
      @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------------

  task automatic run_workload();
    int     first;
    int     last;
    int     macs;
    longint cycles;
    real    rate;

    mvu_tb.u_player.play("workload");
    first = mvu_tb.u_player.window_first;
    last  = mvu_tb.u_player.window_last;
    if (first < 0 || last < first || last >= mvu_tb.u_bundle.sent_count())
      fail("workload: the case marks no throughput window");

    // one acceptance in every cycle of the window
    macs = 0;
    for (int i = first; i <= last; i++) begin
      if (mvu_tb.u_bundle.sent_data[i][3:0] == 4'd1)
        macs++;
      if (i > first && mvu_tb.u_bundle.sent_edge[i] != mvu_tb.u_bundle.sent_edge[i - 1] + 1)
        fail($sformatf("workload: bundle %0d of the window accepted %0d cycles after the one before",
                       i - first, mvu_tb.u_bundle.sent_edge[i] - mvu_tb.u_bundle.sent_edge[i - 1]));
    end
    // a product pair (C and C') takes 16 MACs
    if (macs < 64 * 16)
      fail($sformatf("workload: the window holds %0d MAC bundles, fewer than 64 product pairs", macs));

    cycles = mvu_tb.u_bundle.sent_edge[last] - mvu_tb.u_bundle.sent_edge[first] + 1;
    rate   = 8.0 * real'(macs) / real'(cycles);
    $display("[%0t] workload window: %0d bundles, %0d MACs in %0d cycles", $time, last - first + 1, macs, cycles);
    $display("FIGURE cmac_per_cycle %0.3f", rate);
  endtask

  // ------------------------------------------------------------------
  // Latency
  // ------------------------------------------------------------------

  // Plays bundles into an idle unit and returns the acceptance edges and the
  // transfer edge of the single result.
  task automatic timed_pair(input logic [127:0] first, input logic [127:0] second, input bit two,
                            input logic [63:0] expected, output longint accept_first,
                            output longint accept_second, output longint transfer);
    int base;
    int seen;

    mvu_tb.u_player.wait_idle("latency");
    repeat (4) @(negedge clk);
    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_edge.size();
    mvu_tb.u_bundle.push(first);
    if (two)
      mvu_tb.u_bundle.push(second);
    mvu_tb.u_result.expect_result(expected);
    mvu_tb.u_player.drain("latency");
    accept_first  = mvu_tb.u_bundle.sent_edge[base];
    accept_second = two ? mvu_tb.u_bundle.sent_edge[base + 1] : accept_first;
    transfer      = mvu_tb.u_result.seen_edge[seen];
    if (two && accept_second != accept_first + 1)
      fail("latency: the second bundle was not accepted in the cycle after the first");
  endtask

  task automatic run_latency();
    logic [255:0] vector_c;
    logic [255:0] vector_d;
    logic [255:0] row0;
    logic [255:0] row1;
    logic [127:0] mac_rows01;
    longint       accept_first;
    longint       accept_second;
    longint       transfer;

    vector_c   = ramp(-40, 9, 12, -3);
    vector_d   = ramp(5, -2, 8, 4);
    mac_rows01 = bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3));
    mvu_tb.u_player.load_rows(vector_a, vector_b);
    mvu_tb.u_player.vector_write(vm_address(3, 2), vector_c);
    mvu_tb.u_player.vector_write(vm_address(3, 3), vector_d);

    // idle unit: result_valid from edge n+15, so the transfer is at n+16
    timed_pair(mac_rows01, '0, 1'b0, dot_result(vector_a, vector_b, 1'b0, 0), accept_first, accept_second, transfer);
    $display("[%0t] latency: idle MAC accepted at edge %0d, result taken at edge %0d", $time, accept_first, transfer);
    if (transfer != accept_first + 16)
      fail($sformatf("latency: MAC accepted at edge n into an idle unit gave its result at edge n+%0d, expected n+16",
                     transfer - accept_first));

    // the MAC reads a row that the load ahead of it writes, so it leaves six edges after the load
    timed_pair(bundle('0, load_op(3, 2, row(2))), bundle(mac_op(1'b1, 1'b0, 2, 1'b0, row(1), 0, 3)), 1'b1,
               dot_result(vector_c, vector_b, 1'b0, 0), accept_first, accept_second, transfer);
    $display("[%0t] latency: load at edge %0d, MAC on its row at %0d, result at %0d", $time, accept_first, accept_second, transfer);
    if (transfer != accept_first + 1 + 6 + 15)
      fail($sformatf("latency: MAC held behind a load of its row gave its result at edge n+%0d after the load at n, expected n+22",
                     transfer - accept_first));

    // no element in common, so no hold
    timed_pair(bundle('0, load_op(3, 3, row(3))), mac_rows01, 1'b1,
               dot_result(vector_a, vector_b, 1'b0, 0), accept_first, accept_second, transfer);
    if (transfer != accept_second + 16)
      fail($sformatf("latency: MAC after a load of an unrelated row gave its result at edge n+%0d, expected n+16",
                     transfer - accept_second));

    // a column load meets one element of each row, and the hold is the same
    row0 = vector_a;
    row1 = vector_b;
    row0[32*7 +: 32] = vector_d[31:0];
    row1[32*7 +: 32] = vector_d[63:32];
    timed_pair(bundle('0, load_op(3, 3, access_field(1'b1, 2'd0, 7))), mac_rows01, 1'b1,
               dot_result(row0, row1, 1'b0, 0), accept_first, accept_second, transfer);
    if (transfer != accept_first + 1 + 6 + 15)
      fail($sformatf("latency: MAC held behind a column load gave its result at edge n+%0d after the load at n, expected n+22",
                     transfer - accept_first));
  endtask

  // ------------------------------------------------------------------
  // Constant buffer swap
  // ------------------------------------------------------------------

  // Swaps the buffers under a stream of constant-row MACs. Results leave the queue
  // one edge after they enter it while result_ready is high, so a result taken at
  // edge t came from an op that left the intake queue at edge t-15.
  task automatic swap_under_traffic(input logic [255:0] old_row, input logic [255:0] new_row,
                                    input logic [31:0] active_after);
    localparam int OPS = 48;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] value;
    longint      w_edge;
    longint      b_edge;
    longint      leave;
    longint      accept;
    int          base;
    int          seen;
    int          olds;
    int          news;

    old_value = dot_result(vector_a, old_row, 1'b0, 0);
    new_value = dot_result(vector_a, new_row, 1'b0, 0);
    if (old_value == new_value)
      fail("swap: the two constant rows give one result");
    mvu_tb.u_player.wait_idle("swap");
    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_data.size();
    mvu_tb.u_result.capture = 1'b1;
    for (int k = 0; k < OPS; k++)
      mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b1, '0, 5, 3)));

    wait_accepted(base + 12);
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    w_edge = mvu_tb.u_axil.request_edge;
    b_edge = mvu_tb.u_axil.response_edge;
    if (mvu_tb.u_bundle.sent_count() >= base + OPS)
      fail("swap: the stream ended before the B response");
    collect(seen + OPS, "swap");
    mvu_tb.u_result.capture = 1'b0;

    olds = 0;
    news = 0;
    for (int k = 0; k < OPS; k++) begin
      value  = mvu_tb.u_result.seen_data[seen + k];
      leave  = mvu_tb.u_result.seen_edge[seen + k] - 15;
      accept = mvu_tb.u_bundle.sent_edge[base + k];
      if (value != old_value && value != new_value)
        fail($sformatf("swap: op %0d gave %016h, which neither buffer gives (%016h, %016h)", k, value, old_value, new_value));
      if (leave <= accept)
        fail($sformatf("swap: op %0d accepted at edge %0d gave its result at edge %0d, under 16 edges later",
                       k, accept, leave + 15));
      if (value == old_value && news > 0)
        fail($sformatf("swap: op %0d read the old buffer after an earlier op read the new one", k));
      if (value == new_value && leave < w_edge)
        fail($sformatf("swap: op %0d left at edge %0d, before the W handshake at %0d, and read the new buffer",
                       k, leave, w_edge));
      if (value == old_value && leave > b_edge)
        fail($sformatf("swap: op %0d left at edge %0d, after the B response at %0d, and read the old buffer",
                       k, leave, b_edge));
      if (value == old_value && accept > b_edge)
        fail($sformatf("swap: bundle %0d accepted at edge %0d, after the B response at %0d, read the old buffer",
                       k, accept, b_edge));
      if (value == old_value)
        olds++;
      else
        news++;
    end
    if (olds == 0 || news == 0)
      fail($sformatf("swap: %0d ops read the old buffer and %0d the new one", olds, news));
    $display("[%0t] swap: W at edge %0d, B at edge %0d, %0d ops on the old buffer, %0d on the new", $time,
             w_edge, b_edge, olds, news);
    mvu_tb.u_player.reg_check(REG_CBUF, active_after);
  endtask

  task automatic run_swap();
    logic [255:0] row_0;
    logic [255:0] row_1;

    row_0 = ramp(10, 1, 20, 1);
    row_1 = ramp(-30, -1, 0, 7);
    mvu_tb.u_player.load_rows(vector_a, vector_b);

    // fill both buffers through the inactive one
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);
    mvu_tb.u_player.vector_write(const_address(5), row_1);
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h1);
    mvu_tb.u_player.vector_write(const_address(5), row_0);
    mvu_tb.u_player.vector_check(const_address(5), row_0);

    // buffer 1 active, then 0, then 1 again
    swap_under_traffic(row_1, row_0, 32'h0);
    mvu_tb.u_player.vector_check(const_address(5), row_1);
    swap_under_traffic(row_0, row_1, 32'h1);
    mvu_tb.u_player.vector_check(const_address(5), row_0);
  endtask

  // ------------------------------------------------------------------
  // Backpressure and order-free accesses
  // ------------------------------------------------------------------

  task automatic run_backpressure();
    localparam int OPS = 120;
    logic [255:0] old_words[4];
    logic [255:0] new_words[4];
    logic [255:0] read_words[$];
    logic [255:0] write_words[$];
    logic [31:0]  strobes[$];
    logic [1:0]   resps[$];
    logic [1:0]   resp;
    logic [63:0]  value;
    logic [255:0] word;
    bit           write_done;
    bit           read_done;
    longint       first;
    int           base;
    int           seen;

    for (int i = 0; i < 4; i++) begin
      old_words[i] = ramp(10 * i, 1, -3 * i, 2);
      new_words[i] = ramp(-7 * i, 3, 4 * i, -1);
    end

    // AXI4 case with bready, rready and write-data stalls
    mvu_tb.u_axi.stall = 1'b1;
    mvu_tb.u_player.play("axi");
    mvu_tb.u_player.wait_idle("backpressure");

    // result_ready low for 100 cycles under one scalar MAC a cycle
    mvu_tb.u_player.reg_write(REG_SCALE, 32'h0000_0100);
    mvu_tb.u_player.load_rows(vector_a, vector_b);
    mvu_tb.u_result.ready_mode = 1;
    base = mvu_tb.u_bundle.sent_count();
    for (int k = 0; k < OPS; k++) begin
      mvu_tb.u_bundle.push(bundle(mac_op(k == 0, 1'b0, 0, 1'b0, row(1), 0, 3)));
      mvu_tb.u_result.expect_result(dot_result(vector_a, vector_b, 1'b0, 1, k + 1));
    end
    wait_accepted(base + 1);
    first = mvu_tb.u_bundle.sent_edge[base];
    while (cycle + 1 < first + 100)
      @(negedge clk);
    $display("[%0t] backpressure: %0d bundles accepted in the 100 cycles without result_ready", $time,
             mvu_tb.u_bundle.sent_count() - base);
    if (mvu_tb.u_bundle.sent_count() - base > 10)
      fail($sformatf("backpressure: %0d bundles accepted while result_ready was low, more than 8 result entries and 2 queue entries",
                     mvu_tb.u_bundle.sent_count() - base));
    if (!mvu_tb.result_valid)
      fail("backpressure: no result presented while result_ready was low");
    mvu_tb.u_result.ready_mode = 0;
    mvu_tb.u_player.drain("backpressure");

    // irregular result_ready
    mvu_tb.u_result.ready_mode = 2;
    for (int k = 0; k < 40; k++) begin
      mvu_tb.u_bundle.push(bundle(mac_op(1'b0, 1'b0, 0, 1'b0, row(1), 0, 3)), k % 7 == 3);
      mvu_tb.u_result.expect_result(dot_result(vector_a, vector_b, 1'b0, 1, OPS + k + 1));
    end
    mvu_tb.u_player.drain("backpressure");
    mvu_tb.u_result.ready_mode = 0;

    // AXI4 beside a load on its bank in every cycle: the intake frees the bank within 16 cycles
    base = mvu_tb.u_bundle.sent_count();
    for (int k = 0; k < 80; k++)
      mvu_tb.u_bundle.push(bundle('0, load_op(0, 100 + k % 8, row(6))));
    wait_accepted(base + 4);
    mvu_tb.u_player.vector_write(vm_address(0, 220), new_words[0]);
    if (mvu_tb.u_axi.b_edge - mvu_tb.u_axi.aw_edge > 40 || mvu_tb.u_bundle.sent_count() >= base + 80)
      fail($sformatf("backpressure: AXI4 write beside loads on its bank took %0d cycles", mvu_tb.u_axi.b_edge - mvu_tb.u_axi.aw_edge));
    $display("[%0t] backpressure: AXI4 write beside loads on its bank took %0d cycles from AW to B", $time,
             mvu_tb.u_axi.b_edge - mvu_tb.u_axi.aw_edge);
    mvu_tb.u_player.vector_read(vm_address(0, 220), word);
    if (word !== new_words[0] || mvu_tb.u_axi.ar_edge + 40 < cycle || mvu_tb.u_bundle.sent_count() >= base + 80)
      fail("backpressure: AXI4 read beside loads on its bank was late or wrong");
    mvu_tb.u_player.drain("backpressure");

    // read and write bursts on one address: each read beat is the old or the new word
    for (int i = 0; i < 4; i++) begin
      mvu_tb.u_player.vector_write(vm_address(1, 60 + i), old_words[i]);
      write_words.push_back(new_words[i]);
      strobes.push_back('1);
    end
    fork
      mvu_tb.u_axi.write_burst(4'h3, vm_address(1, 60), 8'd3, 3'd5, BURST_INCR, write_words, strobes, resp, write_done);
      begin
        @(negedge clk);
        mvu_tb.u_axi.read_burst(4'h5, vm_address(1, 60), 8'd3, 3'd5, BURST_INCR, read_words, resps, read_done);
      end
    join
    if (!write_done || resp !== RESP_OKAY || !read_done)
      fail("backpressure: overlapping AXI4 bursts did not complete with OKAY");
    for (int i = 0; i < 4; i++) begin
      if (resps[i] !== RESP_OKAY || (read_words[i] !== old_words[i] && read_words[i] !== new_words[i]))
        fail($sformatf("backpressure: read beat %0d beside a write burst gave %064h", i, read_words[i]));
      mvu_tb.u_player.vector_check(vm_address(1, 60 + i), new_words[i]);
    end

    // a store op beside an AXI4 read of its word
    mvu_tb.u_player.vector_write(vm_address(2, 9), old_words[0]);
    mvu_tb.u_player.wait_idle("backpressure");
    mvu_tb.u_bundle.push(bundle('0, store_matrix_op(2, 9, 0)));
    mvu_tb.u_player.vector_read(vm_address(2, 9), word);
    if (word !== old_words[0] && word !== vector_a)
      fail($sformatf("backpressure: AXI4 read beside a store gave %064h", word));
    mvu_tb.u_player.drain("backpressure");
    mvu_tb.u_player.wait_idle("backpressure");
    mvu_tb.u_player.vector_check(vm_address(2, 9), vector_a);

    // a load op beside an AXI4 write of its word: the row holds one word whole
    mvu_tb.u_player.vector_write(vm_address(2, 10), old_words[1]);
    mvu_tb.u_player.wait_idle("backpressure");
    mvu_tb.u_bundle.push(bundle('0, load_op(2, 10, row(4))));
    mvu_tb.u_player.vector_write(vm_address(2, 10), new_words[1]);
    mvu_tb.u_player.drain("backpressure");
    mvu_tb.u_player.wait_idle("backpressure");
    seen = mvu_tb.u_result.seen_data.size();
    mvu_tb.u_result.capture = 1'b1;
    mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 4, 1'b0, row(1), 0, 3)));
    collect(seen + 1, "backpressure");
    mvu_tb.u_result.capture = 1'b0;
    value = mvu_tb.u_result.seen_data[seen];
    if (value !== dot_result(old_words[1], vector_b, 1'b0, 1) && value !== dot_result(new_words[1], vector_b, 1'b0, 1))
      fail($sformatf("backpressure: a load beside an AXI4 write gave a row that is neither word (MAC result %016h)", value));
    mvu_tb.u_axi.stall = 1'b0;
  endtask

endmodule
