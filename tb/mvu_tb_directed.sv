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
  logic [255:0] vector_c;
  logic [255:0] vector_d;

  initial begin
    vector_a = ramp(3, 1, -2, 1);
    vector_b = ramp(100, 7, -60, 5);
    vector_c = ramp(-40, 9, 12, -3);
    vector_d = ramp(5, -2, 8, 4);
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

  // Checks the intake over a stream that started on an empty queue and has
  // ended. leave[i] is the edge at which bundle first+i left the queue (its
  // last part). bundle_ready must be high after every edge that leaves an
  // entry free, and the queue never holds more than two bundles.
  task automatic check_intake(input int first, input longint leave[$], input string where);
    longint start;
    longint stop;
    int     occupancy;

    if (mvu_tb.u_bundle.sent_count() != first + leave.size())
      fail($sformatf("%s: %0d bundles accepted during the intake check, expected %0d", where,
                     mvu_tb.u_bundle.sent_count() - first, leave.size()));
    start = mvu_tb.u_bundle.sent_edge[first];
    stop  = start;
    foreach (leave[i]) begin
      if (leave[i] <= mvu_tb.u_bundle.sent_edge[first + i])
        fail($sformatf("%s: bundle %0d accepted at edge %0d left the queue at edge %0d", where, i,
                       mvu_tb.u_bundle.sent_edge[first + i], leave[i]));
      if (leave[i] > stop)
        stop = leave[i];
    end
    for (longint t = start; t <= stop; t++) begin
      occupancy = 0;
      foreach (leave[i]) begin
        if (mvu_tb.u_bundle.sent_edge[first + i] <= t)
          occupancy++;
        if (leave[i] <= t)
          occupancy--;
      end
      if (occupancy > 2)
        fail($sformatf("%s: %0d bundles in the intake queue after edge %0d", where, occupancy, t));
      if (occupancy < 2 && mvu_tb.u_bundle.ready_at[t + 1] !== 1'b1)
        fail($sformatf("%s: bundle_ready low in the cycle after edge %0d, with %0d of 2 entries taken",
                       where, t, occupancy));
    end
  endtask

  // With result_ready high and one result a cycle at most, a scalar result
  // taken at edge t came from a part that left the queue at edge t-14 (its E1).
  function automatic longint scalar_leave(input int result);
    return mvu_tb.u_result.seen_edge[result] - 14;
  endfunction

  // ------------------------------------------------------------------
  // Intake and result-queue holds
  // ------------------------------------------------------------------

  localparam int RESULT_ENTRIES = 8;
  localparam int INTAKE_ENTRIES = 2;
  localparam int RESULT_STAGES  = 13;

  // Plays the intake cycle by cycle for bundles presented back to back from
  // edge first on, into an idle unit with an empty result queue, up to edge
  // stop. Bundle k leaves in parts[k] parts, carries a scalar MAC when
  // scalar[k] is set, and its first part waits for edge leave(k-1) + hold[k]
  // when hold[k] is above zero (a hazard on an older write). A scalar result
  // enters the result queue RESULT_STAGES edges after its part leaves (E1 to
  // E14). result_ready is taken as it was sampled. Gives the acceptance edge
  // of each bundle, the edge at which its first part leaves and the edge at
  // which each scalar result is taken.
  task automatic predict_stream(input int parts[$], input bit scalar[$], input int hold[$], input longint first,
                                input longint stop, output longint accept[$], output longint first_leave[$],
                                output longint taken[$]);
    longint entry[$];
    int     accepted;
    int     left;
    int     part;
    int     intake;
    int     queued;
    int     in_flight;

    accept.delete();
    first_leave.delete();
    taken.delete();
    accepted = 0;
    left     = 0;
    part     = 0;
    queued   = 0;
    for (longint t = first; t <= stop; t++) begin
      // state at the start of the cycle that ends at edge t
      intake    = accepted - left;
      in_flight = entry.size();

      // the head leaves, or its next part does
      if (left < accepted) begin
        if (part > 0)
          part++;
        else if ((hold[left] <= 0 || t >= first_leave[left - 1] + hold[left]) &&
                 (!scalar[left] || RESULT_ENTRIES - queued > in_flight)) begin
          first_leave.push_back(t);
          part = 1;
          if (scalar[left])
            entry.push_back(t + RESULT_STAGES);
        end
        if (part == parts[left]) begin
          left++;
          part = 0;
        end
      end

      if (accepted < parts.size() && intake < INTAKE_ENTRIES) begin
        accept.push_back(t);
        accepted++;
      end

      // result queue: the head is taken, then the results of edge t enter
      if (queued > 0 && mvu_tb.u_result.ready_at.exists(t) && mvu_tb.u_result.ready_at[t] === 1'b1) begin
        taken.push_back(t);
        queued--;
      end
      while (entry.size() > 0 && entry[0] == t) begin
        void'(entry.pop_front());
        queued++;
      end

      if (left == parts.size() && entry.size() == 0 && queued == 0)
        break;
    end
  endtask

  // Checks the acceptance edge of every bundle sent from index base, and the
  // edge of every scalar result seen from index seen, against the holds.
  task automatic check_stream(input int base, input int seen, input int parts[$], input bit scalar[$],
                              input int hold[$], input string where, output longint first_leave[$]);
    longint accept[$];
    longint taken[$];

    predict_stream(parts, scalar, hold, mvu_tb.u_bundle.sent_edge[base], cycle, accept, first_leave, taken);
    if (accept.size() != parts.size() || first_leave.size() != parts.size()) begin
      fail($sformatf("%s: the stream of %0d bundles does not finish by edge %0d under the holds", where,
                     parts.size(), cycle));
      return;
    end
    if (mvu_tb.u_bundle.sent_count() - base != parts.size()) begin
      fail($sformatf("%s: %0d bundles accepted, expected %0d", where, mvu_tb.u_bundle.sent_count() - base,
                     parts.size()));
      return;
    end
    if (mvu_tb.u_result.seen_edge.size() - seen != taken.size()) begin
      fail($sformatf("%s: %0d scalar results taken, expected %0d", where, mvu_tb.u_result.seen_edge.size() - seen,
                     taken.size()));
      return;
    end
    foreach (accept[k])
      if (mvu_tb.u_bundle.sent_edge[base + k] != accept[k])
        fail($sformatf("%s: bundle %0d accepted at edge %0d, expected %0d", where, k,
                       mvu_tb.u_bundle.sent_edge[base + k], accept[k]));
    foreach (taken[j])
      if (mvu_tb.u_result.seen_edge[seen + j] != taken[j])
        fail($sformatf("%s: scalar result %0d taken at edge %0d, expected %0d", where, j,
                       mvu_tb.u_result.seen_edge[seen + j], taken[j]));
  endtask

  // ------------------------------------------------------------------
  // Sustained workload
  // ------------------------------------------------------------------

  task automatic run_workload();
    localparam int ROWS = 256;
    logic [255:0] stale[$];
    logic [31:0]  strobes[$];
    logic [1:0]   resp;
    bit           done;
    int           first;
    int           last;
    int           macs;
    int           unchecked;
    longint       cycles;
    real          rate;

    // Every result word of bank 2 first holds a pattern that no product gives,
    // so a store that never happened cannot pass for one that did.
    for (int half = 0; half < 2; half++) begin
      stale.delete();
      strobes.delete();
      for (int r = 0; r < ROWS / 2; r++) begin
        stale.push_back({8{element(16'h7F5A, 16'h80A5 + half * 128 + r)}});
        strobes.push_back('1);
      end
      mvu_tb.u_axi.write_burst(4'h2, vm_address(2, half * ROWS / 2), 8'(ROWS / 2 - 1), 3'd5, BURST_INCR, stale,
                               strobes, resp, done);
      if (!done || resp !== RESP_OKAY)
        fail("workload: the stale pattern was not written to bank 2");
    end

    mvu_tb.u_player.play("workload");
    first = mvu_tb.u_player.window_first;
    last  = mvu_tb.u_player.window_last;
    if (first < 0 || last < first || last >= mvu_tb.u_bundle.sent_count())
      fail("workload: the case marks no throughput window");

    // every product block was stored and read back against the model
    unchecked = 0;
    for (int r = 0; r < ROWS; r++)
      if (!mvu_tb.u_player.word_checked[2][r])
        unchecked++;
    if (unchecked != 0)
      fail($sformatf("workload: %0d result words of bank 2 were never read back and compared", unchecked));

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
    $display("[%0t] workload window: %0d bundles, %0d MACs in %0d cycles, %0d result words compared", $time,
             last - first + 1, macs, cycles, ROWS);
    $display("FIGURE cmac_per_cycle %0.3f", rate);
    if (rate < 8.0)
      fail($sformatf("workload: %0.3f complex MACs a cycle, below 8", rate));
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
    logic [255:0] row0;
    logic [255:0] row1;
    logic [127:0] mac_rows01;
    longint       accept_first;
    longint       accept_second;
    longint       transfer;

    mac_rows01 = bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3));
    mvu_tb.u_player.load_rows(vector_a, vector_b);
    mvu_tb.u_player.vector_write(vm_address(3, 2), vector_c);
    mvu_tb.u_player.vector_write(vm_address(3, 3), vector_d);

    // Idle unit: E0 is the accepting edge n, the result enters the result
    // queue at E14 and result_valid is high from edge n+14, so the transfer is at n+15.
    timed_pair(mac_rows01, '0, 1'b0, dot_result(vector_a, vector_b, 1'b0, 0), accept_first, accept_second, transfer);
    $display("[%0t] latency: idle MAC accepted at edge %0d, result taken at edge %0d", $time, accept_first, transfer);
    if (transfer != accept_first + 15)
      fail($sformatf("latency: MAC accepted at edge n into an idle unit gave its result at edge n+%0d, expected n+15",
                     transfer - accept_first));
    if (mvu_tb.u_result.ready_at[transfer - 1] !== 1'b1)
      fail("latency: result_ready was not high in the cycle before the transfer");

    // the MAC reads a row that the load ahead of it writes, so its E0 is six edges after the load's
    timed_pair(bundle('0, load_op(3, 2, row(2))), bundle(mac_op(1'b1, 1'b0, 2, 1'b0, row(1), 0, 3)), 1'b1,
               dot_result(vector_c, vector_b, 1'b0, 0), accept_first, accept_second, transfer);
    $display("[%0t] latency: load at edge %0d, MAC on its row at %0d, result at %0d", $time, accept_first, accept_second, transfer);
    if (transfer != accept_first + 6 + 15)
      fail($sformatf("latency: MAC held behind a load of its row gave its result at edge n+%0d after the load at n, expected n+21",
                     transfer - accept_first));

    // no element in common, so no hold
    timed_pair(bundle('0, load_op(3, 3, row(3))), mac_rows01, 1'b1,
               dot_result(vector_a, vector_b, 1'b0, 0), accept_first, accept_second, transfer);
    if (transfer != accept_second + 15)
      fail($sformatf("latency: MAC after a load of an unrelated row gave its result at edge n+%0d, expected n+15",
                     transfer - accept_second));

    // a column load meets one element of each row, and the hold is the same
    row0 = vector_a;
    row1 = vector_b;
    row0[32*7 +: 32] = vector_d[31:0];
    row1[32*7 +: 32] = vector_d[63:32];
    timed_pair(bundle('0, load_op(3, 3, access_field(1'b1, 2'd0, 7))), mac_rows01, 1'b1,
               dot_result(row0, row1, 1'b0, 0), accept_first, accept_second, transfer);
    if (transfer != accept_first + 6 + 15)
      fail($sformatf("latency: MAC held behind a column load gave its result at edge n+%0d after the load at n, expected n+21",
                     transfer - accept_first));

    // rows 0 and 1 again after the column load
    mvu_tb.u_player.load_rows(vector_a, vector_b);
    split_stream();
    row_hazard();
    load_slots();
  endtask

  // A load from each bank, alone in slot 1 and in slot 2 behind a store of
  // row 0 that shares its part. Each load fills its row and leaves its word
  // as it was.
  task automatic load_slots();
    logic [255:0] first_word;
    logic [255:0] second_word;
    logic [127:0] pair;
    int           other;
    int           out;

    for (int b = 0; b < 4; b++) begin
      first_word  = ramp(20 * b + 1, 3, -4 * b, -1);
      second_word = ramp(-11 * b, 2, 7 + b, 5);
      other       = (b + 1) % 4;
      out         = (b + 2) % 4;
      pair        = bundle('0, store_matrix_op(other, 82, 0), load_op(b, 81, row(5)));
      if (bundle_parts(pair) != 1)
        fail("latency: the bench splits a store and a load on two banks");
      mvu_tb.u_player.vector_write(vm_address(b, 80), first_word);
      mvu_tb.u_player.vector_write(vm_address(b, 81), second_word);
      mvu_tb.u_bundle.push(bundle('0, load_op(b, 80, row(4))));
      mvu_tb.u_bundle.push(pair);
      mvu_tb.u_bundle.push(bundle('0, store_matrix_op(out, 83, 4)));
      mvu_tb.u_bundle.push(bundle('0, store_matrix_op(out, 84, 5)));
      mvu_tb.u_player.drain("latency");
      mvu_tb.u_player.wait_idle("latency");
      mvu_tb.u_player.vector_check(vm_address(b, 80), first_word);
      mvu_tb.u_player.vector_check(vm_address(b, 81), second_word);
      mvu_tb.u_player.vector_check(vm_address(other, 82), vector_a);
      mvu_tb.u_player.vector_check(vm_address(out, 83), first_word);
      mvu_tb.u_player.vector_check(vm_address(out, 84), second_word);
    end
  endtask

  // Scalar MACs back to back, with bundles split on W and on R1 and one held
  // behind a load of its row. Every bundle carries a scalar MAC, so each part's
  // E0 follows from its result, and the result queue holds the stream back
  // after eight.
  task automatic split_stream();
    localparam int COUNT = 16;
    logic [127:0] stream[COUNT];
    logic [47:0]  mac;
    longint       leave[$];
    longint       first_leave[$];
    int           parts[$];
    int           hold[$];
    bit           scalar[$];
    int           base;
    int           seen;

    mac = mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3);
    for (int k = 0; k < COUNT; k++)
      stream[k] = bundle(mac);
    stream[4]  = bundle(mac, load_op(0, 50, row(6)), load_op(1, 50, row(7)));
    stream[8]  = bundle(mac, store_matrix_op(2, 40, 0));
    stream[10] = bundle(mac, load_op(3, 2, row(2)));
    stream[11] = bundle(mac_op(1'b1, 1'b0, 2, 1'b0, row(1), 0, 3));
    mvu_tb.u_player.vector_write(vm_address(0, 50), vector_a);
    mvu_tb.u_player.vector_write(vm_address(1, 50), vector_b);
    mvu_tb.u_player.wait_idle("latency");

    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_edge.size();
    for (int k = 0; k < COUNT; k++) begin
      mvu_tb.u_bundle.push(stream[k]);
      mvu_tb.u_result.expect_result(k == 11 ? dot_result(vector_c, vector_b, 1'b0, 0)
                                            : dot_result(vector_a, vector_b, 1'b0, 0));
    end
    mvu_tb.u_player.drain("latency");

    // each split takes one more edge, and the MAC on row 2 leaves six edges after the load
    for (int k = 0; k < COUNT; k++) begin
      parts.push_back(bundle_parts(stream[k]));
      scalar.push_back(1'b1);
      hold.push_back(k == 11 ? 6 : 0);
    end
    if (parts[4] != 2 || parts[8] != 2 || parts[10] != 1)
      fail("latency: the bench splits the stream's bundles wrongly");
    check_stream(base, seen, parts, scalar, hold, "latency, split stream", first_leave);
    for (int k = 0; k < COUNT; k++)
      leave.push_back(first_leave[k] + parts[k] - 1);
    check_intake(base, leave, "latency, split stream");
    $display("[%0t] latency: split stream accepted over %0d edges, held MAC left %0d edges after the load", $time,
             mvu_tb.u_bundle.sent_edge[base + COUNT - 1] - mvu_tb.u_bundle.sent_edge[base], first_leave[11] - first_leave[10]);
  endtask

  // A store of a result row right behind the MAC that writes it leaves the
  // queue 12 edges after the MAC and stores the new row.
  task automatic row_hazard();
    logic [255:0] stale;
    logic [255:0] fresh;
    logic [63:0]  value;
    longint       leave[$];
    longint       accept_mac;
    longint       store_leave;
    int           base;
    int           seen;

    stale = lane_result(vector_a, vector_b, 1'b1, 0);
    fresh = lane_result(vector_a, vector_b, 1'b0, 0);
    value = dot_result(vector_a, vector_b, 1'b0, 0);
    if (stale == fresh)
      fail("latency: the two result rows are equal");

    // RR2 holds the stale row first
    mvu_tb.u_player.wait_idle("latency");
    mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b1, 0, 1'b0, row(1), 0, 1, 0, 0, 2)));
    mvu_tb.u_bundle.push(bundle('0, store_result_op(2, 30, 2)));
    mvu_tb.u_player.drain("latency");
    mvu_tb.u_player.wait_idle("latency");
    mvu_tb.u_player.vector_check(vm_address(2, 30), stale);

    // MAC writing RR2, store of RR2, then two scalar MACs that show the store's E0
    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_edge.size();
    mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 1, 0, 0, 2)));
    mvu_tb.u_bundle.push(bundle('0, store_result_op(2, 31, 2)));
    mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3)));
    mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3)));
    mvu_tb.u_result.expect_result(value);
    mvu_tb.u_result.expect_result(value);
    mvu_tb.u_player.drain("latency");

    accept_mac  = mvu_tb.u_bundle.sent_edge[base];
    store_leave = scalar_leave(seen) - 1;
    $display("[%0t] latency: MAC on RR2 accepted at edge %0d, store of RR2 left at %0d, next bundle accepted at %0d",
             $time, accept_mac, store_leave, mvu_tb.u_bundle.sent_edge[base + 3]);
    if (store_leave != accept_mac + 1 + 12)
      fail($sformatf("latency: store of RR2 left the queue %0d edges after the MAC that writes RR2, expected 12",
                     store_leave - accept_mac - 1));
    if (mvu_tb.u_bundle.sent_edge[base + 3] != store_leave + 1)
      fail($sformatf("latency: bundle accepted %0d edges after the held store left the queue, expected 1",
                     mvu_tb.u_bundle.sent_edge[base + 3] - store_leave));
    leave.push_back(accept_mac + 1);
    leave.push_back(store_leave);
    leave.push_back(scalar_leave(seen));
    leave.push_back(scalar_leave(seen + 1));
    check_intake(base, leave, "latency, result-row hazard");
    mvu_tb.u_player.wait_idle("latency");
    mvu_tb.u_player.vector_check(vm_address(2, 31), fresh);
  endtask

  // ------------------------------------------------------------------
  // Hold distances
  // ------------------------------------------------------------------

  // Plays a writer, gap empty bundles and a reader back to back into an idle
  // unit. Without a hold the reader would leave gap+1 edges after the writer.
  // The leave edges come from scalar MACs: writer_mac is in the writer's
  // bundle when writer_scalar is set and otherwise right behind it, and the
  // reader carries one. Returns the distance between the two leave edges.
  task automatic hold_distance(input logic [127:0] writer, input bit writer_scalar, input logic [127:0] reader,
                               input int gap, input logic [63:0] writer_value, input logic [63:0] reader_value,
                               input string where, output int distance);
    logic [127:0] scalar_mac;
    longint       writer_leave;
    longint       reader_leave;
    int           base;
    int           seen;
    int           count;

    scalar_mac = bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3));
    mvu_tb.u_player.wait_idle(where);
    repeat (2) @(negedge clk);
    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_edge.size();
    mvu_tb.u_bundle.push(writer);
    if (!writer_scalar)
      mvu_tb.u_bundle.push(scalar_mac);
    for (int i = writer_scalar ? 0 : 1; i < gap; i++)
      mvu_tb.u_bundle.push('0);
    mvu_tb.u_bundle.push(reader);
    mvu_tb.u_result.expect_result(writer_value);
    mvu_tb.u_result.expect_result(reader_value);
    mvu_tb.u_player.drain(where);

    // accepted back to back, so the reader's unheld leave edge is known
    count = gap + 2;
    for (int i = 1; i < count; i++)
      if (mvu_tb.u_bundle.sent_edge[base + i] != mvu_tb.u_bundle.sent_edge[base] + i)
        fail($sformatf("%s: bundle %0d of %0d accepted at edge %0d, not back to back", where, i, count,
                       mvu_tb.u_bundle.sent_edge[base + i]));
    writer_leave = scalar_leave(seen) - (writer_scalar ? 0 : 1);
    reader_leave = scalar_leave(seen + 1);
    if (writer_leave != mvu_tb.u_bundle.sent_edge[base] + 1)
      fail($sformatf("%s: the writer accepted into an idle unit at edge %0d left at %0d", where,
                     mvu_tb.u_bundle.sent_edge[base], writer_leave));
    distance = int'(reader_leave - writer_leave);
  endtask

  // A reader of a register-matrix element that a load writes leaves 6 edges
  // after the load and no later, and a reader of a result row 12 edges after
  // the op that writes it. Each bound is met from one edge short of it (a
  // hold of one cycle), from exactly on it (no hold) and from one beyond.
  task automatic run_hold_distances();
    logic [255:0] loaded[3];
    logic [255:0] stale;
    logic [255:0] fresh;
    logic [63:0]  base_value;
    logic [127:0] writer;
    logic [127:0] reader;
    int           distance;
    int           expected;
    string        where;

    mvu_tb.u_player.reg_write(REG_SCALE, 32'h0);
    mvu_tb.u_player.load_rows(vector_a, vector_b);
    base_value = dot_result(vector_a, vector_b, 1'b0, 0);

    // register-matrix element written by a load: unheld distances 5, 6 and 7
    for (int i = 0; i < 3; i++) begin
      loaded[i] = ramp(-17 + 5 * i, 3, 9 - i, -2);
      mvu_tb.u_player.vector_write(vm_address(3, 90 + i), loaded[i]);
    end
    mvu_tb.u_player.vector_write(vm_address(3, 89), vector_c);
    mvu_tb.u_bundle.push(bundle('0, load_op(3, 89, row(2))));
    for (int i = 0; i < 3; i++) begin
      where    = $sformatf("hazards, load then a reader %0d edges behind", i + 5);
      writer   = bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3), load_op(3, 90 + i, row(2)));
      reader   = bundle(mac_op(1'b1, 1'b0, 2, 1'b0, row(1), 0, 3));
      if (bundle_parts(writer) != 1)
        fail("hazards: the bench splits a MAC and a load");
      if (dot_result(loaded[i], vector_b, 1'b0, 0) == dot_result(i == 0 ? vector_c : loaded[i - 1], vector_b, 1'b0, 0))
        fail("hazards: the loaded rows do not tell the reads apart");
      hold_distance(writer, 1'b1, reader, i + 4, base_value, dot_result(loaded[i], vector_b, 1'b0, 0), where,
                    distance);
      expected = i + 5 < 6 ? 6 : i + 5;
      $display("[%0t] %s: left %0d edges after the load, expected %0d", $time, where, distance, expected);
      if (distance != expected)
        fail($sformatf("%s: left %0d edges after the load, expected %0d", where, distance, expected));
    end

    // result row written by a lane write-back: unheld distances 11, 12 and 13
    stale = lane_result(vector_a, vector_b, 1'b1, 0);
    fresh = lane_result(vector_a, vector_b, 1'b0, 0);
    if (stale == fresh)
      fail("hazards: the two result rows are equal");
    for (int i = 0; i < 3; i++) begin
      where = $sformatf("hazards, result-row write then a store %0d edges behind", i + 11);
      mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b1, 0, 1'b0, row(1), 0, 1, 0, 0, 3)));
      writer = bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 1, 0, 0, 3));
      reader = bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3), store_result_op(2, 90 + i, 3));
      if (bundle_parts(reader) != 1)
        fail("hazards: the bench splits a MAC and a store");
      hold_distance(writer, 1'b0, reader, i + 10, base_value, base_value, where, distance);
      expected = i + 11 < 12 ? 12 : i + 11;
      $display("[%0t] %s: left %0d edges after the write-back, expected %0d", $time, where, distance, expected);
      if (distance != expected)
        fail($sformatf("%s: left %0d edges after the write-back, expected %0d", where, distance, expected));
      mvu_tb.u_player.wait_idle(where);
      mvu_tb.u_player.vector_check(vm_address(2, 90 + i), fresh);
    end
  endtask

  // ------------------------------------------------------------------
  // Register writes under traffic
  // ------------------------------------------------------------------

  // Plays a stream of one scalar MAC bundle and writes a register after the
  // first twelve are accepted. The write takes effect at an edge e between its
  // W handshake and its B response, and ops that leave the queue after e use
  // the new value. So every op that left at or before the W handshake must
  // give old_value, every op that left after the B response a new value, and
  // the stream switches once. With axi_delay >= 0 an AXI4 write of
  // axi_word to axi_addr starts that many cycles after AWVALID rises on the
  // AXI4-Lite port. The new ops then all give new_value or all give
  // alternate_value, and alternate tells which.
  task automatic switch_under_traffic(input logic [11:0] addr, input logic [31:0] data, input logic [127:0] op,
                                      input logic [63:0] old_value, input logic [63:0] new_value,
                                      input logic [63:0] alternate_value, input int axi_delay,
                                      input logic [15:0] axi_addr, input logic [255:0] axi_word,
                                      input string where, output bit alternate);
    localparam int OPS = 48;
    logic [63:0] value;
    longint      leave[$];
    longint      w_edge;
    longint      b_edge;
    longint      accept;
    bit          is_old;
    bit          is_new;
    bit          is_alternate;
    int          base;
    int          seen;
    int          olds;
    int          news;
    string       note;

    if (old_value == new_value || (axi_delay >= 0 && (alternate_value == old_value || alternate_value == new_value)))
      fail($sformatf("%s: the stream's results do not tell the cases apart", where));
    mvu_tb.u_player.wait_idle(where);
    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_data.size();
    mvu_tb.u_result.capture = 1'b1;
    for (int k = 0; k < OPS; k++)
      mvu_tb.u_bundle.push(op);

    wait_accepted(base + 12);
    fork
      mvu_tb.u_player.reg_write(addr, data);
      if (axi_delay >= 0) begin
        do begin
          @(negedge clk);
          #(0.4 * mvu_tb.period);
        end while (!mvu_tb.s_axil_awvalid);
        repeat (axi_delay) @(negedge clk);
        mvu_tb.u_player.vector_write(axi_addr, axi_word);
      end
    join
    w_edge = mvu_tb.u_axil.request_edge;
    b_edge = mvu_tb.u_axil.response_edge;
    if (mvu_tb.u_bundle.sent_count() >= base + OPS)
      fail($sformatf("%s: the stream ended before the B response", where));
    collect(seen + OPS, where);
    mvu_tb.u_result.capture = 1'b0;

    olds      = 0;
    news      = 0;
    alternate = 1'b0;
    for (int k = 0; k < OPS; k++) begin
      value        = mvu_tb.u_result.seen_data[seen + k];
      leave.push_back(scalar_leave(seen + k));
      accept       = mvu_tb.u_bundle.sent_edge[base + k];
      is_old       = value == old_value;
      is_new       = value == new_value;
      is_alternate = axi_delay >= 0 && value == alternate_value;
      if (!is_old && !is_new && !is_alternate)
        fail($sformatf("%s: op %0d gave %016h, expected the old %016h or a new %016h or %016h", where, k, value,
                       old_value, new_value, axi_delay >= 0 ? alternate_value : new_value));
      if (is_old && news > 0)
        fail($sformatf("%s: op %0d gave the old result after an earlier op gave a new one", where, k));
      if (!is_old && news == 0)
        alternate = is_alternate;
      if (!is_old && is_alternate != alternate)
        fail($sformatf("%s: op %0d gave %016h, but earlier new ops gave the other new result", where, k, value));
      if (!is_old && leave[k] <= w_edge)
        fail($sformatf("%s: op %0d left at edge %0d, not after the W handshake at %0d, and gave the new result",
                       where, k, leave[k], w_edge));
      if (is_old && leave[k] > b_edge)
        fail($sformatf("%s: op %0d left at edge %0d, after the B response at %0d, and gave the old result",
                       where, k, leave[k], b_edge));
      if (is_old && accept > b_edge)
        fail($sformatf("%s: bundle %0d accepted at edge %0d, after the B response at %0d, gave the old result",
                       where, k, accept, b_edge));
      if (is_old)
        olds++;
      else
        news++;
    end
    if (olds == 0 || news == 0)
      fail($sformatf("%s: %0d ops gave the old result and %0d a new one", where, olds, news));
    check_intake(base, leave, where);
    note = "";
    if (axi_delay >= 0)
      note = alternate ? ", AXI4 write before the swap" : ", AXI4 write after the swap";
    $display("[%0t] %s: W at edge %0d, B at edge %0d, %0d ops old, %0d new%s", $time, where, w_edge, b_edge, olds,
             news, note);
  endtask

  // An eight-beat fill of constant rows 60 to 67, paced so that a swap lands
  // in its middle. The beats before the swap go to the buffer that becomes
  // active, the rest to the new inactive one.
  task automatic swap_during_fill(input logic [31:0] active_after, input int shift);
    logic [255:0] first_words[$];
    logic [255:0] second_words[$];
    logic [255:0] fill_words[$];
    logic [255:0] read_word;
    logic [31:0]  strobes[$];
    logic [63:0]  value;
    logic [1:0]   resp;
    bit           done;
    bit           in_active[8];
    bit           in_inactive[8];
    longint       w_edge;
    longint       b_edge;
    int           boundary;
    int           late;
    int           seen;

    for (int i = 0; i < 8; i++) begin
      first_words.push_back(ramp(3 * i + 1, 2, -5, i + 1));
      second_words.push_back(ramp(-4 * i, 1, 11, -i));
      fill_words.push_back(ramp(7, i + 3, 2 * i, -2));
      strobes.push_back('1);
    end

    // first words in the buffer that is active during the fill, second words in the other
    mvu_tb.u_axi.write_burst(4'h6, const_address(60), 8'd7, 3'd5, BURST_INCR, first_words, strobes, resp, done);
    if (!done || resp !== RESP_OKAY)
      fail("swap: constant prefill burst failed");
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_axi.write_burst(4'h6, const_address(60), 8'd7, 3'd5, BURST_INCR, second_words, strobes, resp, done);
    if (!done || resp !== RESP_OKAY)
      fail("swap: constant prefill burst failed");

    // swap after the third beat
    mvu_tb.u_axi.beat_gap = 6;
    fork
      mvu_tb.u_axi.write_burst(4'h7, const_address(60), 8'd7, 3'd5, BURST_INCR, fill_words, strobes, resp, done);
      begin
        while (mvu_tb.u_axi.beat_edge.size() < 3)
          @(negedge clk);
        mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
        w_edge = mvu_tb.u_axil.request_edge;
        b_edge = mvu_tb.u_axil.response_edge;
      end
    join
    mvu_tb.u_axi.beat_gap = 0;
    if (!done || resp !== RESP_OKAY)
      fail($sformatf("swap: fill burst across a swap ended with done %0b BRESP %0d", done, resp));
    late = 0;
    foreach (mvu_tb.u_axi.beat_edge[i])
      if (mvu_tb.u_axi.beat_edge[i] > b_edge)
        late++;
    if (late == 0)
      fail("swap: the fill burst ended before the swap's B response");
    mvu_tb.u_player.reg_check(REG_CBUF, active_after);

    // where each beat landed, seen by AXI4 in the inactive buffer and by ops in the active one
    seen = mvu_tb.u_result.seen_data.size();
    mvu_tb.u_result.capture = 1'b1;
    for (int i = 0; i < 8; i++)
      mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b1, '0, 60 + i, 3)));
    collect(seen + 8, "swap");
    mvu_tb.u_result.capture = 1'b0;
    boundary = -1;
    for (int i = 0; i < 8; i++) begin
      mvu_tb.u_player.vector_read(const_address(60 + i), read_word);
      value = mvu_tb.u_result.seen_data[seen + i];
      if (dot_result(vector_a, fill_words[i], 1'b0, shift) == dot_result(vector_a, second_words[i], 1'b0, shift))
        fail("swap: fill and prefill rows give one result");
      in_active[i]   = value == dot_result(vector_a, fill_words[i], 1'b0, shift);
      in_inactive[i] = read_word == fill_words[i];
      if (!in_active[i] && value != dot_result(vector_a, second_words[i], 1'b0, shift))
        fail($sformatf("swap: op on constant row %0d gave %016h, from neither the fill nor the old row", 60 + i, value));
      if (!in_inactive[i] && read_word != first_words[i])
        fail($sformatf("swap: constant row %0d of the inactive buffer reads %064h, neither the fill nor the old row",
                       60 + i, read_word));
      if (in_active[i] == in_inactive[i])
        fail($sformatf("swap: beat %0d of the fill landed in %s buffer", i, in_active[i] ? "both" : "neither"));
      if (in_inactive[i] && boundary < 0)
        boundary = i;
      if (in_active[i] && boundary >= 0)
        fail($sformatf("swap: beat %0d of the fill reached the old inactive buffer after beat %0d went to the new one",
                       i, boundary));
      if (in_active[i] && mvu_tb.u_axi.beat_edge[i] > b_edge)
        fail($sformatf("swap: beat %0d, taken at edge %0d after the swap's B response at %0d, reached the active buffer",
                       i, mvu_tb.u_axi.beat_edge[i], b_edge));
    end
    $display("[%0t] swap: fill burst across a swap (W at edge %0d, B at %0d), beats %0d to 7 in the new inactive buffer",
             $time, w_edge, b_edge, boundary);
  endtask

  task automatic run_swap();
    logic [255:0] row_0;
    logic [255:0] row_1;
    logic [255:0] active_row;
    logic [255:0] inactive_row;
    logic [255:0] written;
    logic [127:0] const_mac;
    logic [127:0] row_mac;
    logic [31:0]  active;
    bit           alternate;

    row_0     = ramp(10, 1, 20, 1);
    row_1     = ramp(-30, -1, 0, 7);
    const_mac = bundle(mac_op(1'b1, 1'b0, 0, 1'b1, '0, 5, 3));
    row_mac   = bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3));
    mvu_tb.u_player.load_rows(vector_a, vector_b);

    // fill both buffers through the inactive one
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);
    mvu_tb.u_player.vector_write(const_address(5), row_1);
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h1);
    mvu_tb.u_player.vector_write(const_address(5), row_0);
    mvu_tb.u_player.vector_check(const_address(5), row_0);

    // buffer 1 active, then 0, then 1 again
    switch_under_traffic(REG_CBUF, 32'h2, const_mac, dot_result(vector_a, row_1, 1'b0, 0),
                         dot_result(vector_a, row_0, 1'b0, 0), '0, -1, '0, '0, "swap", alternate);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);
    mvu_tb.u_player.vector_check(const_address(5), row_1);
    switch_under_traffic(REG_CBUF, 32'h2, const_mac, dot_result(vector_a, row_0, 1'b0, 0),
                         dot_result(vector_a, row_1, 1'b0, 0), '0, -1, '0, '0, "swap", alternate);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h1);
    mvu_tb.u_player.vector_check(const_address(5), row_0);

    // SCAL from 0 to 3 under scalar MACs
    switch_under_traffic(REG_SCALE, 32'h0000_0300, row_mac, dot_result(vector_a, vector_b, 1'b0, 0),
                         dot_result(vector_a, vector_b, 1'b0, 3), '0, -1, '0, '0, "swap, SCALE", alternate);
    mvu_tb.u_player.reg_check(REG_SCALE, 32'h0000_0300);

    // an AXI4 write of the constant row at four offsets around a swap
    active       = 32'h1;
    active_row   = row_1;
    inactive_row = row_0;
    for (int delay = 0; delay < 4; delay++) begin
      written = ramp(50 + 9 * delay, -3, -20, delay + 2);
      switch_under_traffic(REG_CBUF, 32'h2, const_mac, dot_result(vector_a, active_row, 1'b0, 3),
                           dot_result(vector_a, inactive_row, 1'b0, 3), dot_result(vector_a, written, 1'b0, 3),
                           delay, const_address(5), written, $sformatf("swap, AXI4 write %0d cycles after AWVALID", delay),
                           alternate);
      active = active ^ 32'h1;
      mvu_tb.u_player.reg_check(REG_CBUF, active);
      if (alternate) begin
        inactive_row = active_row;
        active_row   = written;
      end else begin
        active_row   = inactive_row;
        inactive_row = written;
      end
      mvu_tb.u_player.vector_check(const_address(5), inactive_row);
    end

    swap_during_fill(active, 3);
  endtask

  // ------------------------------------------------------------------
  // AXI4 read address waiting behind a read burst
  // ------------------------------------------------------------------

  // The master presents the next read address during each burst. The slave
  // takes one read burst at a time, so it takes that address only after the
  // burst's last beat, and each burst returns its own words with its own ID.
  task automatic run_read_pairs();
    logic [255:0] words[$];
    logic [255:0] back[$];
    logic [1:0]   resps[$];
    logic [255:0] expected[$];
    logic [3:0]   id[2];
    logic [15:0]  addr[2];
    logic [7:0]   len[2];
    bit           done;

    for (int i = 0; i < 8; i++)
      words.push_back(ramp(70 - 6 * i, 2, -25 + i, 3));
    for (int i = 0; i < 8; i++)
      mvu_tb.u_player.vector_write(vm_address(0, 240 + i), words[i]);
    mvu_tb.u_player.vector_write(vm_address(1, 250), vector_c);
    mvu_tb.u_player.vector_write(const_address(60), vector_a);
    mvu_tb.u_player.vector_write(const_address(61), vector_d);

    for (int pair = 0; pair < 2; pair++) begin
      expected.delete();
      if (pair == 0) begin
        id[0]    = 4'h3;
        id[1]    = 4'hA;
        addr[0]  = vm_address(0, 240);
        addr[1]  = vm_address(0, 244);
        len[0]   = 8'd3;
        len[1]   = 8'd3;
        expected = words;
      end else begin
        id[0]   = 4'h5;
        id[1]   = 4'h6;
        addr[0] = vm_address(1, 250);
        addr[1] = const_address(60);
        len[0]  = 8'd0;
        len[1]  = 8'd1;
        expected.push_back(vector_c);
        expected.push_back(vector_a);
        expected.push_back(vector_d);
      end
      mvu_tb.u_axi.read_pair(id, addr, len, back, resps, done);
      if (!done || back.size() != expected.size())
        fail($sformatf("axi: read pair %0d returned %0d beats, expected %0d", pair, back.size(), expected.size()));
      foreach (expected[i])
        if (back[i] !== expected[i] || resps[i] !== RESP_OKAY)
          fail($sformatf("axi: read pair %0d beat %0d gave %064h RRESP %0d, expected %064h", pair, i, back[i],
                         resps[i], expected[i]));
      $display("[%0t] axi: read pair %0d, first address taken at edge %0d, its last beat at %0d, second address at %0d",
               $time, pair, mvu_tb.u_axi.pair_edge[0], mvu_tb.u_axi.read_edge[len[0]], mvu_tb.u_axi.pair_edge[1]);
    end
  endtask

  // ------------------------------------------------------------------
  // AXI4 beside ops that hold its bank
  // ------------------------------------------------------------------

  // A beat that finds its bank taken at E4 waits 16 cycles. The intake then
  // lets no bundle start to leave for one cycle, after at most one more part
  // of a bundle in progress, and the bank is free at E4 of that empty cycle,
  // four edges after its E0. So a beat is served at most 16 + 1 + 4 = 21
  // cycles later than on an idle bank. A read and a write waiting together
  // take turns, so each may also lose one free cycle to the other: 42 cycles.
  localparam int BEAT_WAIT = 16 + 1 + 4;

  // Times one AXI4 access to bank 0 rows 200 up: AW to B for a write, AR to
  // each R beat for a read. With both set, the write and the read run together.
  task automatic bank_access(input bit write, input bit read, input int beats, input logic [255:0] words[$],
                             input string where, output longint write_cycles, output longint read_cycles[$]);
    logic [255:0] back[$];
    logic [31:0]  strobes[$];
    logic [1:0]   resps[$];
    logic [1:0]   resp;
    bit           write_done;
    bit           read_done;

    for (int i = 0; i < beats; i++)
      strobes.push_back('1);
    write_done = 1'b1;
    read_done  = 1'b1;
    fork
      if (write)
        mvu_tb.u_axi.write_burst(4'h8, vm_address(0, 200), 8'(beats - 1), 3'd5, BURST_INCR, words, strobes, resp,
                                 write_done);
      if (read)
        mvu_tb.u_axi.read_burst(4'h9, vm_address(0, 200), 8'(beats - 1), 3'd5, BURST_INCR, back, resps, read_done);
    join
    if (!write_done || !read_done)
      fail({where, ": AXI4 access did not finish"});
    write_cycles = 0;
    read_cycles.delete();
    if (write) begin
      if (resp !== RESP_OKAY)
        fail($sformatf("%s: AXI4 write got BRESP %0d", where, resp));
      write_cycles = mvu_tb.u_axi.b_edge - mvu_tb.u_axi.aw_edge;
    end
    if (read) begin
      for (int i = 0; i < beats; i++) begin
        if (resps[i] !== RESP_OKAY)
          fail($sformatf("%s: AXI4 read beat %0d got RRESP %0d", where, i, resps[i]));
        if (back[i] !== words[i])
          fail($sformatf("%s: AXI4 read beat %0d gave %064h, expected %064h", where, i, back[i], words[i]));
        read_cycles.push_back(mvu_tb.u_axi.read_edge[i] - mvu_tb.u_axi.ar_edge);
      end
    end
  endtask

  // Bundles with two loads from bank 0 each leave in two parts, so bank 0 is
  // taken at E4 in every cycle while the queue stays full. AXI4 writes and
  // reads of bank 0 must still get through within the bound above.
  task automatic bank_starvation();
    localparam int BUNDLES = 500;
    localparam int SINGLE  = 0;
    localparam int BURST   = 1;
    logic [255:0] words[2][$];
    logic [255:0] word;
    bit           stall;
    longint       idle_write[2];
    longint       busy_write[2];
    longint       idle_read[2][$];
    longint       busy_read[2][$];
    longint       cycles;
    longint       allowed;
    longint       start;
    longint       stop;
    int           base;
    int           full;

    for (int n = 0; n < 2; n++)
      for (int i = 0; i < (n == SINGLE ? 1 : 4); i++)
        words[n].push_back(ramp(40 * n + 7 * i, 3, -9 * i, n + 1));
    stall = mvu_tb.u_axi.stall;
    mvu_tb.u_axi.stall = 1'b0;

    // idle bank: the same accesses untimed by ops
    mvu_tb.u_player.wait_idle("backpressure, idle bank");
    for (int n = 0; n < 2; n++) begin
      bank_access(1'b1, 1'b0, words[n].size(), words[n], "backpressure, idle bank", idle_write[n], idle_read[n]);
      bank_access(1'b0, 1'b1, words[n].size(), words[n], "backpressure, idle bank", cycles, idle_read[n]);
    end

    // every bundle needs bank 0 twice
    base = mvu_tb.u_bundle.sent_count();
    for (int k = 0; k < BUNDLES; k++)
      mvu_tb.u_bundle.push(bundle('0, load_op(0, 100 + k % 8, row(6)), load_op(0, 108 + k % 8, row(7))));
    if (bundle_parts(bundle('0, load_op(0, 100, row(6)), load_op(0, 108, row(7)))) != 2)
      fail("backpressure: the bench does not split a bundle with two loads from one bank");
    wait_accepted(base + 8);
    start = cycle;

    // new words, so that each read returns what the write before it left
    for (int n = 0; n < 2; n++)
      for (int i = 0; i < words[n].size(); i++)
        words[n][i] = ~words[n][i];
    for (int n = 0; n < 2; n++) begin
      bank_access(1'b1, 1'b0, words[n].size(), words[n], "backpressure, bank 0 taken", busy_write[n], busy_read[n]);
      allowed = idle_write[n] + BEAT_WAIT * words[n].size();
      $display("[%0t] backpressure: %0d-beat AXI4 write to a taken bank, AW to B in %0d cycles (idle %0d, bound %0d)",
               $time, words[n].size(), busy_write[n], idle_write[n], allowed);
      if (busy_write[n] > allowed)
        fail($sformatf("backpressure: %0d-beat AXI4 write to a bank taken by ops took %0d cycles from AW to B, over %0d",
                       words[n].size(), busy_write[n], allowed));

      bank_access(1'b0, 1'b1, words[n].size(), words[n], "backpressure, bank 0 taken", cycles, busy_read[n]);
      foreach (busy_read[n][i]) begin
        allowed = idle_read[n][i] + BEAT_WAIT * (i + 1);
        if (i > 0)
          allowed = busy_read[n][i - 1] + (idle_read[n][i] - idle_read[n][i - 1]) + BEAT_WAIT;
        if (busy_read[n][i] > allowed)
          fail($sformatf("backpressure: AXI4 read beat %0d from a bank taken by ops came %0d cycles after AR, over %0d",
                         i, busy_read[n][i], allowed));
      end
      $display("[%0t] backpressure: %0d-beat AXI4 read of a taken bank, last beat %0d cycles after AR (idle %0d)",
               $time, words[n].size(), busy_read[n][$], idle_read[n][$]);
    end

    // a write and a read together take turns for the free cycles
    bank_access(1'b1, 1'b1, words[BURST].size(), words[BURST], "backpressure, bank 0 taken", busy_write[BURST],
                busy_read[BURST]);
    allowed = idle_write[BURST] + 2 * BEAT_WAIT * words[BURST].size();
    if (busy_write[BURST] > allowed)
      fail($sformatf("backpressure: AXI4 write beside a read, both to a taken bank, took %0d cycles from AW to B, over %0d",
                     busy_write[BURST], allowed));
    foreach (busy_read[BURST][i]) begin
      allowed = idle_read[BURST][i] + 2 * BEAT_WAIT * (i + 1);
      if (busy_read[BURST][i] > allowed)
        fail($sformatf("backpressure: AXI4 read beat %0d beside a write, both to a taken bank, came %0d cycles after AR, over %0d",
                       i, busy_read[BURST][i], allowed));
    end
    $display("[%0t] backpressure: write and read together on a taken bank, B %0d and last R %0d cycles after their addresses",
             $time, busy_write[BURST], busy_read[BURST][$]);
    stop = cycle;

    // the queue stayed full throughout, so the ops kept the bank
    full = 0;
    for (longint t = start + 1; t <= stop; t++)
      if (mvu_tb.u_bundle.ready_at[t] === 1'b0)
        full++;
    if (mvu_tb.u_bundle.sent_count() >= base + BUNDLES || full < (stop - start) / 4)
      fail($sformatf("backpressure: the load stream did not hold the queue full (bundle_ready low in %0d of %0d cycles)",
                     full, stop - start));
    mvu_tb.u_player.drain("backpressure");
    mvu_tb.u_player.wait_idle("backpressure");
    mvu_tb.u_player.vector_read(vm_address(0, 200), word);
    if (word !== words[BURST][0])
      fail("backpressure: bank 0 row 200 lost the last write");
    mvu_tb.u_axi.stall = stall;
  endtask

  // ------------------------------------------------------------------
  // Backpressure and order-free accesses
  // ------------------------------------------------------------------

  task automatic run_backpressure();
    localparam int OPS       = 120;
    localparam int WINDOW    = 100;
    localparam int SUSTAINED = 40;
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
    longint       leave[$];
    longint       accept[$];
    longint       first_leave[$];
    longint       taken[$];
    int           parts[$];
    int           hold[$];
    bit           scalar[$];
    int           window_accepted;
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
    seen = mvu_tb.u_result.seen_edge.size();
    for (int k = 0; k < OPS; k++) begin
      mvu_tb.u_bundle.push(bundle(mac_op(k == 0, 1'b0, 0, 1'b0, row(1), 0, 3)));
      mvu_tb.u_result.expect_result(dot_result(vector_a, vector_b, 1'b0, 1, k + 1));
      parts.push_back(1);
      scalar.push_back(1'b1);
      hold.push_back(0);
    end
    wait_accepted(base + 1);
    first = mvu_tb.u_bundle.sent_edge[base];
    while (cycle + 1 < first + WINDOW)
      @(negedge clk);
    window_accepted = mvu_tb.u_bundle.sent_count() - base;
    $display("[%0t] backpressure: %0d bundles accepted in the %0d cycles without result_ready", $time,
             window_accepted, WINDOW);

    // Every scalar MAC that leaves takes a result entry for good, so the
    // eighth is the last to leave and two more wait in the intake.
    predict_stream(parts, scalar, hold, first, first + WINDOW - 1, accept, first_leave, taken);
    if (accept.size() != RESULT_ENTRIES + INTAKE_ENTRIES || first_leave.size() != RESULT_ENTRIES || taken.size() != 0)
      fail($sformatf("backpressure: the holds give %0d acceptances and %0d leaves without result_ready",
                     accept.size(), first_leave.size()));
    if (window_accepted != accept.size())
      fail($sformatf("backpressure: %0d bundles accepted while result_ready was low, expected %0d result entries and %0d intake entries",
                     window_accepted, RESULT_ENTRIES, INTAKE_ENTRIES));
    if (!mvu_tb.result_valid)
      fail("backpressure: no result presented while result_ready was low");
    mvu_tb.u_result.ready_mode = 0;
    mvu_tb.u_player.drain("backpressure");
    check_stream(base, seen, parts, scalar, hold, "backpressure, result_ready low then high", first_leave);

    // irregular result_ready
    mvu_tb.u_result.ready_mode = 2;
    for (int k = 0; k < 40; k++) begin
      mvu_tb.u_bundle.push(bundle(mac_op(1'b0, 1'b0, 0, 1'b0, row(1), 0, 3)), k % 7 == 3);
      mvu_tb.u_result.expect_result(dot_result(vector_a, vector_b, 1'b0, 1, OPS + k + 1));
    end
    mvu_tb.u_player.drain("backpressure");
    mvu_tb.u_result.ready_mode = 0;

    // scalar MACs back to back with result_ready high: eight leave, then the
    // queue holds the stream until the first results have gone
    mvu_tb.u_player.wait_idle("backpressure");
    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_edge.size();
    parts.delete();
    scalar.delete();
    hold.delete();
    for (int k = 0; k < SUSTAINED; k++) begin
      mvu_tb.u_bundle.push(bundle(mac_op(k == 0, 1'b0, 0, 1'b0, row(1), 0, 3)));
      mvu_tb.u_result.expect_result(dot_result(vector_a, vector_b, 1'b0, 1, k + 1));
      parts.push_back(1);
      scalar.push_back(1'b1);
      hold.push_back(0);
    end
    mvu_tb.u_player.drain("backpressure");
    check_stream(base, seen, parts, scalar, hold, "backpressure, scalar MACs with result_ready high", first_leave);
    leave.delete();
    for (int k = 0; k < SUSTAINED; k++)
      leave.push_back(first_leave[k]);
    check_intake(base, leave, "backpressure, sustained scalar MACs");
    $display("[%0t] backpressure: %0d scalar MACs with result_ready high accepted over %0d edges, left over %0d", $time,
             SUSTAINED, mvu_tb.u_bundle.sent_edge[base + SUSTAINED - 1] - mvu_tb.u_bundle.sent_edge[base] + 1,
             first_leave[SUSTAINED - 1] - first_leave[0] + 1);

    bank_starvation();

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

    // a store op after an AXI4 write of its word, with no AXI4 access between
    mvu_tb.u_player.vector_write(vm_address(2, 11), old_words[2]);
    mvu_tb.u_bundle.push(bundle('0, store_matrix_op(2, 11, 0)));
    mvu_tb.u_player.drain("backpressure");
    mvu_tb.u_player.wait_idle("backpressure");
    mvu_tb.u_player.vector_check(vm_address(2, 11), vector_a);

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
