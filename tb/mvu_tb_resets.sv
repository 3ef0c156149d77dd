// ------------------------------------------------------------------
// mvu_tb_resets.sv: runs of each reset alone and of release orders
// ------------------------------------------------------------------

module mvu_tb_resets (
  input logic clk
);

  import mvu_tb_pkg::*;

  localparam int STREAM_SCALARS = 48;
  localparam int STREAM_LENGTH  = 3 * STREAM_SCALARS;

  logic [255:0] vector_a;
  logic [255:0] vector_b;
  logic [255:0] matrix[8];
  bit           traffic       = 1'b0;
  bit           reads_stop    = 1'b0;
  longint       first_request = 0;
  int           pending       = 0;

  initial begin
    vector_a = ramp(-9, 2, 4, -1);
    vector_b = ramp(60, -5, 33, 3);
    for (int r = 0; r < 8; r++)
      matrix[r] = ramp(2 + r, 1, 2 * r - 7, 2);
  end

  function automatic logic [5:0] row(input int index);
    return access_field(1'b0, 2'd0, index);
  endfunction

  function automatic logic [127:0] mac_rows01();
    return bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3));
  endfunction

  // Waits for the forked requests of a run.
  task automatic join_all();
    for (int i = 0; pending > 0; i++) begin
      @(negedge clk);
      if (i > 4000)
        fail($sformatf("%0d forked requests never finished", pending));
    end
  endtask

  task automatic sample_point();
    @(negedge clk);
    #(0.4 * mvu_tb.period);
  endtask

  // The next sample point, which may still lie in the current cycle.
  task automatic next_sample();
    realtime target;
    target = mvu_tb.rise_time + 0.9 * mvu_tb.period;
    if ($realtime < target)
      #(target - $realtime);
    else
      sample_point();
  endtask

  function automatic logic [11:0] ready_valid_outputs();
    return {mvu_tb.bundle_ready, mvu_tb.result_valid, mvu_tb.s_axi_awready, mvu_tb.s_axi_wready,
            mvu_tb.s_axi_bvalid, mvu_tb.s_axi_arready, mvu_tb.s_axi_rvalid, mvu_tb.s_axil_awready,
            mvu_tb.s_axil_wready, mvu_tb.s_axil_arready, mvu_tb.s_axil_bvalid, mvu_tb.s_axil_rvalid};
  endfunction

  // ------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------

  // Rows 0 to 7 of the register matrix hold matrix[0] to matrix[7].
  task automatic load_matrix(input string where);
    for (int r = 0; r < 8; r++)
      mvu_tb.u_player.vector_write(vm_address(3, 40 + r), matrix[r]);
    for (int r = 0; r < 8; r += 2)
      mvu_tb.u_bundle.push(bundle('0, load_op(3, 40 + r, row(r)), load_op(3, 41 + r, row(r + 1))));
    mvu_tb.u_player.drain(where);
    mvu_tb.u_player.wait_idle(where);
  endtask

  // Bundle k of a stream. Every third is a scalar MAC on its own pair of rows,
  // so that each result tells which op made it, and the others are MACs
  // without write-back. One scalar result in three cycles never meets the
  // result-queue hold, and nothing is written, so no bundle is held and the
  // queue never fills.
  function automatic bit stream_scalar(input int k);
    return k % 3 == 0;
  endfunction

  function automatic int stream_a(input int k);
    return (k / 3) % 8;
  endfunction

  function automatic int stream_b(input int k);
    return ((k / 3) % 8 + 1 + (k / 24) % 3) % 8;
  endfunction

  function automatic logic [127:0] stream_bundle(input int k);
    if (!stream_scalar(k))
      return bundle(mac_op(1'b0, 1'b0, k % 8, 1'b0, row((k + 3) % 8), 0, 0));
    return bundle(mac_op(1'b1, k / 3 >= 24, stream_a(k), 1'b0, row(stream_b(k)), 0, 3));
  endfunction

  function automatic logic [63:0] stream_value(input int k, input int shift);
    return dot_result(matrix[stream_a(k)], matrix[stream_b(k)], k / 3 >= 24, shift);
  endfunction

  task automatic check_distinct(input int shift_a, input int shift_b, input string where);
    logic [63:0] values[$];
    for (int k = 0; k < STREAM_LENGTH; k += 3) begin
      values.push_back(stream_value(k, shift_a));
      if (shift_b != shift_a)
        values.push_back(stream_value(k, shift_b));
    end
    foreach (values[i])
      for (int j = 0; j < i; j++)
        if (values[i] == values[j])
          fail($sformatf("%s: the stream's results do not tell its ops apart", where));
  endtask

  // AXI4-Lite writes of SCALE, each read back, until traffic is cleared. Only
  // ELEM changes, which no scalar result uses.
  task automatic axil_traffic(input logic [31:0] scal_field, input string where);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;

    for (int i = 0; traffic; i++) begin
      value = scal_field | 32'(i % 32);
      mvu_tb.u_axil.write(REG_SCALE, value, 4'hF, resp, done);
      if (!done || resp !== RESP_OKAY)
        fail($sformatf("%s: AXI4-Lite write of SCALE across a core reset: done %0b BRESP %0d", where, done, resp));
      mvu_tb.u_axil.read(REG_SCALE, data, resp, done);
      if (!done || resp !== RESP_OKAY || data !== value)
        fail($sformatf("%s: SCALE reads %08h RRESP %0d after a write of %08h", where, data, resp, value));
    end
  endtask

  // AXI4-Lite reads of ID until a configuration reset drops one.
  task automatic axil_reads(input string where);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;

    done = 1'b1;
    while (done && !reads_stop) begin
      mvu_tb.u_axil.read(REG_ID, data, resp, done);
      if (done && (data !== ID_VALUE || resp !== RESP_OKAY))
        fail($sformatf("%s: AXI4-Lite read of ID gave %08h RRESP %0d", where, data, resp));
    end
  endtask

  // AXI4 write and read-back bursts of bank 2 rows 16 to 31, until traffic is
  // cleared. The master is not reset. A burst that is open when a core reset
  // begins is completed after the release with SLVERR: write beats taken before
  // the reset may land and later ones must not, and read beats not yet
  // transferred come back as zero.
  task automatic axi_traffic(input string where);
    logic [255:0] words[$];
    logic [255:0] back[$];
    logic [31:0]  strobes[$];
    logic [1:0]   resps[$];
    logic [1:0]   resp;
    logic [255:0] held[16];
    logic [255:0] maybe[16];
    longint       began;
    bit           done;
    bit           open;

    for (int i = 0; i < 16; i++)
      strobes.push_back('1);
    for (int round = 0; round == 0 || traffic; round++) begin
      words.delete();
      for (int i = 0; i < 16; i++)
        words.push_back(ramp(round * 16 + i, 3, -i, round + 1));
      mvu_tb.u_axi.write_burst(4'(round), vm_address(2, 16), 8'd15, 3'd5, BURST_INCR, words, strobes, resp, done);
      if (!done)
        fail({where, ": AXI4 write burst dropped"});
      began = mvu_tb.core_begin;
      open  = mvu_tb.u_axi.aw_edge <= began && began < mvu_tb.u_axi.b_edge;
      if (resp !== (open ? RESP_SLVERR : RESP_OKAY))
        fail($sformatf("%s: AXI4 write burst %s a core reset got BRESP %0d", where, open ? "open at" : "clear of",
                       resp));
      for (int i = 0; i < 16; i++) begin
        if (round == 0 || !open) begin
          held[i]  = words[i];
          maybe[i] = words[i];
        end else if (mvu_tb.u_axi.beat_edge[i] <= began) begin
          maybe[i] = words[i];
        end
      end

      mvu_tb.u_axi.read_burst(4'(round + 1), vm_address(2, 16), 8'd15, 3'd5, BURST_INCR, back, resps, done);
      if (!done)
        fail({where, ": AXI4 read burst dropped"});
      began = mvu_tb.core_begin;
      open  = mvu_tb.u_axi.ar_edge <= began && began < mvu_tb.u_axi.read_edge[15];
      for (int i = 0; i < 16; i++) begin
        if (open && mvu_tb.u_axi.read_edge[i] > began) begin
          if (back[i] !== '0 || resps[i] !== RESP_SLVERR)
            fail($sformatf("%s: AXI4 read beat %0d after a core reset gave %064h RRESP %0d, expected zero and SLVERR",
                           where, i, back[i], resps[i]));
        end else begin
          if (resps[i] !== RESP_OKAY || (back[i] !== held[i] && back[i] !== maybe[i]))
            fail($sformatf("%s: AXI4 read-back beat %0d gave %064h RRESP %0d", where, i, back[i], resps[i]));
          held[i]  = back[i];
          maybe[i] = back[i];
        end
      end
    end
  endtask

  // From the fall of a reset pin until that reset begins, bundle_ready stays
  // high, because the stream never fills the queue. Until the AXI4-Lite
  // readies fall, s_axil_arready is high at every cfg_clk edge with no read
  // response pending. Sampled before each edge.
  task automatic readies_until_reset(input bit core, input string where);
    int domain_edges;
    int lite_edges;
    bit bundle_done;
    bit lite_done;

    bundle_done = 1'b0;
    lite_done   = 1'b0;
    while (!(bundle_done && lite_done)) begin
      next_sample();
      domain_edges = core ? mvu_tb.core_low_edges : mvu_tb.config_low_edges;
      lite_edges   = core ? mvu_tb.lite_core_edges : mvu_tb.config_low_edges;
      bundle_done  = bundle_done || domain_edges >= 2;
      lite_done    = lite_done || lite_edges >= 2;
      if (!bundle_done && mvu_tb.bundle_ready !== 1'b1)
        fail($sformatf("%s: bundle_ready low before edge %0d, ahead of the edge at which the reset begins", where,
                       mvu_tb.cycle + 1));
      if (!lite_done && mvu_tb.cfg_phase === 1'b1 && mvu_tb.s_axil_rvalid === 1'b0 && mvu_tb.s_axil_arready !== 1'b1)
        fail($sformatf("%s: s_axil_arready low before cfg_clk edge %0d with no read pending, ahead of the edge at which it may fall",
                       where, mvu_tb.cycle + 1));
    end
  endtask

  task automatic collect_all(input int count, input string where);
    int waited;
    waited = 0;
    while (mvu_tb.u_result.seen_data.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("%s: %0d of %0d results arrived", where, mvu_tb.u_result.seen_data.size(), count));
    end
  endtask

  // ------------------------------------------------------------------
  // Core reset alone
  // ------------------------------------------------------------------

  task automatic run_core();
    logic [255:0] const_0;
    logic [255:0] const_1;

    const_0 = ramp(-6, 4, 13, -1);
    const_1 = ramp(25, -2, -9, 3);
    mvu_tb.u_player.reg_write(REG_SCALE, 32'h0000_0200);
    load_matrix("reset_core");

    // buffer 1 active when the resets come, constant row 9 different in each buffer
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);
    mvu_tb.u_player.vector_write(const_address(9), const_1);
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h1);
    mvu_tb.u_player.vector_write(const_address(9), const_0);
    mvu_tb.u_player.wait_idle("reset_core");

    core_mid_traffic();

    // the core reset cleared ACTIVE, so ops read buffer 0 and AXI4 reaches buffer 1
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);
    mvu_tb.u_player.reg_write(REG_SCALE, 32'h0000_0300);
    mvu_tb.u_player.reg_check(REG_SCALE, 32'h0000_0300);
    for (int k = 0; k < 6; k++) begin
      mvu_tb.u_bundle.push(mac_rows01());
      mvu_tb.u_result.expect_result(dot_result(matrix[0], matrix[1], 1'b0, 3));
    end
    mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b1, '0, 9, 3)));
    mvu_tb.u_result.expect_result(dot_result(matrix[0], const_0, 1'b0, 3));
    mvu_tb.u_player.vector_check(const_address(9), const_1);
    mvu_tb.u_player.drain("reset_core");
    mvu_tb.u_player.wait_idle("reset_core");

    open_bursts();
    rows_across_reset();
    stores_across_reset();
  endtask

  // Core resets whose pin falls at three points inside a cycle while bundles,
  // AXI4 bursts and AXI4-Lite requests run. The reset begins at the second clk
  // edge after the pin falls. Every bundle taken up to that edge is dropped or
  // finishes, and every result is delivered once, in order, before the reset
  // begins or after it ends. Bundles, AXI4 bursts and AXI4-Lite requests
  // waiting at the release are taken at their first ready and carried out.
  task automatic core_mid_traffic();
    logic [63:0] value;
    logic [31:0] scal_field;
    longint      asserted;
    longint      began;
    longint      released;
    longint      edge_number;
    longint      first_after;
    longint      lite_after;
    real         fraction;
    int          early[$];
    int          late[$];
    int          base;
    int          seen;
    int          next;
    int          window;
    string       where;

    scal_field = 32'h0000_0200;
    check_distinct(2, 2, "reset_core");
    mvu_tb.u_axi.stall = 1'b1;
    for (int pulse = 0; pulse < 3; pulse++) begin
      fraction = pulse == 0 ? 0.15 : (pulse == 1 ? 0.55 : 0.85);
      where    = $sformatf("reset_core, pin falling %0.2f into a cycle", fraction);
      base     = mvu_tb.u_bundle.sent_count();
      seen     = mvu_tb.u_result.seen_data.size();
      mvu_tb.u_result.capture = 1'b1;
      for (int k = 0; k < STREAM_LENGTH; k++)
        mvu_tb.u_bundle.push(stream_bundle(k));

      // the second run holds an AXI4-Lite read response across the reset
      mvu_tb.u_axil.rready_delay = pulse == 1 ? 20 : 0;
      traffic = 1'b1;
      pending += 2;
      fork
        begin
          axil_traffic(scal_field, where);
          pending--;
        end
        begin
          axi_traffic(where);
          pending--;
        end
      join_none
      while (mvu_tb.u_bundle.sent_count() < base + 24 + 7 * pulse || (pulse == 1 && !mvu_tb.s_axil_rvalid))
        @(negedge clk);

      mvu_tb.set_resets(1'b0, 1'b1, asserted, fraction);
      fork
        readies_until_reset(1'b1, where);
        mvu_tb.reset_begun(1'b1, asserted, began);
      join
      mvu_tb.u_axil.rready_delay = 0;
      repeat (12) @(negedge clk);
      mvu_tb.set_resets(1'b1, 1'b1, released, 1.0 - fraction);
      for (int i = 0; i < 14 && mvu_tb.u_axil.request_edge <= released; i++)
        @(negedge clk);
      lite_after = mvu_tb.u_axil.request_edge;
      repeat (16) @(negedge clk);
      traffic = 1'b0;
      join_all();
      mvu_tb.u_player.drain(where);
      mvu_tb.u_player.wait_idle(where);
      repeat (20) @(negedge clk);
      mvu_tb.u_result.capture = 1'b0;

      // bundles: taken in every cycle up to the edge at which the reset began, then after the release
      early.delete();
      late.delete();
      window      = 0;
      first_after = -1;
      for (int k = 0; k < STREAM_LENGTH; k++) begin
        edge_number = mvu_tb.u_bundle.sent_edge[base + k];
        if (edge_number > began && edge_number <= released)
          fail($sformatf("%s: bundle %0d taken at edge %0d, inside the core reset (edges %0d to %0d)", where, k,
                         edge_number, began, released));
        if (edge_number > asserted && edge_number <= began)
          window++;
        if (edge_number > released && first_after < 0)
          first_after = edge_number;
        if (stream_scalar(k)) begin
          if (edge_number <= began)
            early.push_back(k);
          else
            late.push_back(k);
        end
      end
      if (window != began - asserted)
        fail($sformatf("%s: %0d bundles taken between the pin's fall and the reset's first edge, expected %0d", where,
                       window, began - asserted));
      if (mvu_tb.u_bundle.sent_edge[base + STREAM_LENGTH - 1] <= released)
        fail($sformatf("%s: the stream ended before the release", where));

      // results: a prefix of the ops taken before the reset, then every op taken after it
      next = seen;
      for (int i = 0; next < mvu_tb.u_result.seen_data.size() && mvu_tb.u_result.seen_edge[next] <= began; i++) begin
        value = mvu_tb.u_result.seen_data[next];
        if (i >= early.size() || value !== stream_value(early[i], 2))
          fail($sformatf("%s: result %0d before the reset is %016h, not the result of op %0d", where, i, value,
                         i < early.size() ? early[i] : -1));
        next++;
      end
      $display("[%0t] %s: pin fell after edge %0d, reset began at %0d, AXI4-Lite readies fell at %0d, released after %0d; %0d results before, %0d ops dropped, %0d after",
               $time, where, asserted, began, mvu_tb.lite_begin, released, next - seen, early.size() - (next - seen),
               late.size());
      if (mvu_tb.lite_begin <= began)
        fail($sformatf("%s: the bench saw no lowering edge of the AXI4-Lite readies", where));
      foreach (late[i]) begin
        if (next >= mvu_tb.u_result.seen_data.size())
          fail($sformatf("%s: %0d of %0d results of ops taken after the release arrived", where, i, late.size()));
        value = mvu_tb.u_result.seen_data[next];
        if (mvu_tb.u_result.seen_edge[next] <= released)
          fail($sformatf("%s: result taken at edge %0d, inside the core reset", where, mvu_tb.u_result.seen_edge[next]));
        if (value !== stream_value(late[i], 2))
          fail($sformatf("%s: result %0d after the release is %016h, expected %016h from op %0d", where, i, value,
                         stream_value(late[i], 2), late[i]));
        next++;
      end
      if (next != mvu_tb.u_result.seen_data.size())
        fail($sformatf("%s: %0d results more than the ops taken", where, mvu_tb.u_result.seen_data.size() - next));
      if (first_after > released + 9)
        fail($sformatf("%s: first bundle after the release taken at edge %0d, over 8 cycles after it", where,
                       first_after));
      if (lite_after <= released || lite_after > released + 12)
        fail($sformatf("%s: AXI4-Lite request waiting at the release taken at edge %0d, expected within 12 cycles",
                       where, lite_after));
    end
    mvu_tb.u_axi.stall = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // AXI4 bursts open at a core reset
  // ------------------------------------------------------------------

  // Fails with a message if the bursts of this step are still open after the
  // given number of cycles, rather than leaving it to the watchdog.
  int guard_step = 0;

  task automatic guard(input int cycles, input string where);
    int step;
    step = ++guard_step;
    fork
      begin
        repeat (cycles) @(negedge clk);
        if (guard_step == step)
          fail($sformatf("%s: the bursts open at the reset were not completed within %0d cycles", where, cycles));
      end
    join_none
  endtask

  // Pulses rst_n alone once the write burst in progress has taken write_beats
  // beats and the read burst read_beats beats. The AXI4 master runs on.
  task automatic pulse_after_beats(input int write_beats, input int read_beats, output longint asserted,
                                   output longint began, output longint released);
    @(negedge clk);
    while (mvu_tb.u_axi.beat_edge.size() < write_beats || mvu_tb.u_axi.read_edge.size() < read_beats)
      @(negedge clk);
    mvu_tb.set_resets(1'b0, 1'b1, asserted, 0.4);
    mvu_tb.reset_begun(1'b1, asserted, began);
    repeat (10) @(negedge clk);
    mvu_tb.set_resets(1'b1, 1'b1, released, 0.7);
  endtask

  // Checks an eight-beat write of new words to bank 1 rows 100 up, cut by a
  // core reset, and updates held[] from a read-back. Beats taken before the
  // reset may have landed, the rest must not.
  task automatic check_cut_write(input logic [1:0] resp, input bit done, input logic [255:0] words[$],
                                 input longint beat_edge[$], input longint began, input longint released,
                                 input int beats_expected, inout logic [255:0] held[8], input string where);
    logic [255:0] word;
    int           taken;

    if (!done || resp !== RESP_SLVERR)
      fail($sformatf("%s: write burst open at the reset ended with done %0b BRESP %0d, expected SLVERR", where, done,
                     resp));
    taken = 0;
    foreach (beat_edge[i]) begin
      if (beat_edge[i] <= began)
        taken++;
      else if (beat_edge[i] <= released)
        fail($sformatf("%s: write beat %0d taken at edge %0d, inside the reset", where, i, beat_edge[i]));
    end
    if (beat_edge.size() != 8 || (beats_expected >= 0 && taken != beats_expected))
      fail($sformatf("%s: %0d write beats taken, %0d of them before the reset", where, beat_edge.size(), taken));
    for (int i = 0; i < 8; i++) begin
      mvu_tb.u_player.vector_read(vm_address(1, 100 + i), word);
      if (word !== held[i] && !(i < taken && word === words[i]))
        fail($sformatf("%s: row %0d reads %064h after a write beat %s the reset", where, 100 + i, word,
                       i < taken ? "taken before" : "discarded after"));
      held[i] = word;
    end
  endtask

  task automatic check_cut_read(input logic [255:0] back[$], input logic [1:0] resps[$], input bit done,
                                input logic [255:0] known[8], input longint began, input longint released,
                                input int beats_expected, input string where);
    int taken;

    if (!done || back.size() != 8)
      fail($sformatf("%s: read burst open at the reset ended with done %0b and %0d beats", where, done, back.size()));
    taken = 0;
    for (int i = 0; i < 8; i++) begin
      if (mvu_tb.u_axi.read_edge[i] <= began) begin
        taken++;
        if (back[i] !== known[i] || resps[i] !== RESP_OKAY)
          fail($sformatf("%s: read beat %0d before the reset gave %064h RRESP %0d", where, i, back[i], resps[i]));
      end else begin
        if (mvu_tb.u_axi.read_edge[i] <= released)
          fail($sformatf("%s: read beat %0d transferred at edge %0d, inside the reset", where, i,
                         mvu_tb.u_axi.read_edge[i]));
        if (back[i] !== '0 || resps[i] !== RESP_SLVERR)
          fail($sformatf("%s: read beat %0d after the reset gave %064h RRESP %0d, expected zero and SLVERR", where, i,
                         back[i], resps[i]));
      end
    end
    if (beats_expected >= 0 && taken != beats_expected)
      fail($sformatf("%s: %0d read beats before the reset, expected %0d", where, taken, beats_expected));
  endtask

  // An eight-beat write and an eight-beat read, each cut by rst_n alone while
  // the AXI4 master keeps running, one at a time and then together. Each
  // burst is completed after the release with SLVERR and the burst's ID, and
  // the next access of its direction is taken within 4 cycles of that and
  // lands at its own address only.
  task automatic open_bursts();
    logic [255:0] held[8];
    logic [255:0] known[8];
    logic [255:0] words[$];
    logic [255:0] back[$];
    logic [255:0] fresh;
    logic [255:0] word;
    logic [31:0]  strobes[$];
    logic [1:0]   resps[$];
    logic [1:0]   resp;
    bit           write_done;
    bit           read_done;
    longint       asserted;
    longint       began;
    longint       released;
    longint       closed;
    longint       beat_edges[$];
    string        where;

    // bank 1 rows 100 to 107 and 120 to 121 hold old words, rows 110 to 117 known ones
    words.delete();
    for (int i = 0; i < 8; i++) begin
      held[i]  = ramp(11 * i, -1, 3, i);
      known[i] = ramp(-5 * i, 2, -40, 3);
      words.push_back(held[i]);
    end
    write_words(vm_address(1, 100), words);
    words.delete();
    for (int i = 0; i < 8; i++)
      words.push_back(known[i]);
    write_words(vm_address(1, 110), words);
    mvu_tb.u_player.vector_write(vm_address(1, 120), vector_a);
    mvu_tb.u_player.vector_write(vm_address(1, 121), vector_b);
    for (int i = 0; i < 8; i++)
      strobes.push_back('1);

    // write burst, reset after its third beat
    where = "reset_core, write burst open at the reset";
    words.delete();
    for (int i = 0; i < 8; i++)
      words.push_back(ramp(7 * i + 1, 5, -3 * i, -2));
    mvu_tb.u_axi.beat_gap = 6;
    guard(400, where);
    fork
      mvu_tb.u_axi.write_burst(4'hB, vm_address(1, 100), 8'd7, 3'd5, BURST_INCR, words, strobes, resp, write_done);
      pulse_after_beats(3, 0, asserted, began, released);
    join
    guard_step++;
    mvu_tb.u_axi.beat_gap = 0;
    closed     = mvu_tb.u_axi.b_edge;
    beat_edges = mvu_tb.u_axi.beat_edge;
    $display("[%0t] %s: reset began at edge %0d, released after %0d, BRESP %0d with ID %0h at edge %0d", $time, where,
             began, released, resp, mvu_tb.s_axi_bid, closed);

    // the next write lands at its own address only
    fresh = ramp(90, -7, 31, 1);
    mvu_tb.u_player.vector_write(vm_address(1, 120), fresh);
    if (mvu_tb.u_axi.aw_edge > (closed > released ? closed : released) + 5)
      fail($sformatf("%s: next write's address taken at edge %0d, over 4 cycles after the burst closed at %0d", where,
                     mvu_tb.u_axi.aw_edge, closed));
    check_cut_write(resp, write_done, words, beat_edges, began, released, 3, held, where);
    mvu_tb.u_player.vector_check(vm_address(1, 120), fresh);
    mvu_tb.u_player.vector_check(vm_address(1, 121), vector_b);

    // read burst, reset after its third beat
    where = "reset_core, read burst open at the reset";
    mvu_tb.u_axi.read_gap = 6;
    guard(400, where);
    fork
      mvu_tb.u_axi.read_burst(4'hD, vm_address(1, 110), 8'd7, 3'd5, BURST_INCR, back, resps, read_done);
      pulse_after_beats(0, 3, asserted, began, released);
    join
    guard_step++;
    mvu_tb.u_axi.read_gap = 0;
    closed = mvu_tb.u_axi.read_edge[7];
    check_cut_read(back, resps, read_done, known, began, released, 3, where);
    $display("[%0t] %s: reset began at edge %0d, released after %0d, last beat at edge %0d", $time, where, began,
             released, closed);
    for (int i = 0; i < 8; i++) begin
      mvu_tb.u_player.vector_read(vm_address(1, 110 + i), word);
      if (i == 0 && mvu_tb.u_axi.ar_edge > (closed > released ? closed : released) + 5)
        fail($sformatf("%s: next read's address taken at edge %0d, over 4 cycles after the burst closed at %0d", where,
                       mvu_tb.u_axi.ar_edge, closed));
      if (word !== known[i])
        fail($sformatf("%s: row %0d reads %064h after the cut read", where, 110 + i, word));
    end

    // both open at one reset
    where = "reset_core, write and read bursts open at one reset";
    words.delete();
    for (int i = 0; i < 8; i++)
      words.push_back(ramp(-13 * i, 4, 17, i - 3));
    mvu_tb.u_axi.beat_gap = 6;
    mvu_tb.u_axi.read_gap = 6;
    guard(400, where);
    fork
      mvu_tb.u_axi.write_burst(4'h5, vm_address(1, 100), 8'd7, 3'd5, BURST_INCR, words, strobes, resp, write_done);
      mvu_tb.u_axi.read_burst(4'h6, vm_address(1, 110), 8'd7, 3'd5, BURST_INCR, back, resps, read_done);
      pulse_after_beats(3, 3, asserted, began, released);
    join
    guard_step++;
    mvu_tb.u_axi.beat_gap = 0;
    mvu_tb.u_axi.read_gap = 0;
    check_cut_read(back, resps, read_done, known, began, released, -1, where);
    check_cut_write(resp, write_done, words, mvu_tb.u_axi.beat_edge, began, released, -1, held, where);
    fresh = ~fresh;
    mvu_tb.u_player.vector_write(vm_address(1, 121), fresh);
    mvu_tb.u_player.vector_check(vm_address(1, 121), fresh);
    mvu_tb.u_player.vector_check(vm_address(1, 120), ~fresh);
    for (int i = 0; i < 8; i++)
      mvu_tb.u_player.vector_check(vm_address(1, 100 + i), held[i]);
    $display("[%0t] %s: both completed with SLVERR, next accesses land at their own rows", $time, where);
  endtask

  // Core resets in the middle of a stream of lane write-backs, at four points
  // of the stream. Result row r only ever receives the products of matrix row
  // 4+r with column 1, so after each release every element of it holds its
  // old value or that product, however many writes of the dropped ops took
  // place. The operands come from a column, so the column path is also busy
  // at every reset.
  task automatic rows_across_reset();
    localparam int OPS = 48;
    localparam int ORDER[16] = '{0, 1, 2, 3, 1, 3, 0, 2, 3, 2, 1, 0, 2, 0, 3, 1};
    logic [255:0] column;
    logic [255:0] old_row[4];
    logic [255:0] new_row[4];
    logic [255:0] word;
    logic [31:0]  scale;
    logic [5:0]   source;
    longint       asserted;
    longint       began;
    longint       released;
    int           base;
    int           result_row;

    // operands small enough that no product saturates, with no zero imaginary part
    load_matrix("reset_core");
    mvu_tb.u_player.reg_read(REG_SCALE, scale);
    source = access_field(1'b1, 2'd0, 1);
    for (int m = 0; m < 8; m++)
      column[32*m +: 32] = matrix[m][63:32];
    for (int r = 0; r < 4; r++) begin
      old_row[r] = lane_result(matrix[4 + r], column, 1'b1, int'(scale[4:0]));
      new_row[r] = lane_result(matrix[4 + r], column, 1'b0, int'(scale[4:0]));
      for (int m = 0; m < 8; m++)
        if (old_row[r][32*m +: 32] == new_row[r][32*m +: 32])
          fail("reset_core: old and new result rows share an element");
    end

    // conjugated products first
    for (int r = 0; r < 4; r++)
      mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b1, 4 + r, 1'b0, source, 0, 1, 0, 0, r)));
    mvu_tb.u_player.drain("reset_core");
    mvu_tb.u_player.wait_idle("reset_core");

    for (int point = 0; point < 4; point++) begin
      base = mvu_tb.u_bundle.sent_count();
      for (int k = 0; k < OPS; k++) begin
        result_row = ORDER[k % 16];
        mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 4 + result_row, 1'b0, source, 0, 1, 0, 0, result_row)));
      end
      while (mvu_tb.u_bundle.sent_count() < base + 20 + point)
        @(negedge clk);
      mvu_tb.set_resets(1'b0, 1'b1, asserted, 0.3 + 0.15 * point);
      mvu_tb.reset_begun(1'b1, asserted, began);
      mvu_tb.u_bundle.flush();
      mvu_tb.u_result.flush();
      repeat (6) @(negedge clk);
      mvu_tb.set_resets(1'b1, 1'b1, released);
      mvu_tb.expect_bundle_ready(released, "reset_core, lane write-backs");

      // first bundles after the release: a scalar MAC on the same column, then the rows
      mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 4, 1'b0, source, 0, 3)));
      mvu_tb.u_result.expect_result(dot_result(matrix[4], column, 1'b0, int'(scale[12:8])));
      for (int r = 0; r < 4; r++)
        mvu_tb.u_bundle.push(bundle('0, store_result_op(2, 120 + r, r)));
      mvu_tb.u_player.drain("reset_core");
      mvu_tb.u_player.wait_idle("reset_core");
      for (int r = 0; r < 4; r++) begin
        mvu_tb.u_player.vector_read(vm_address(2, 120 + r), word);
        for (int m = 0; m < 8; m++)
          if (word[32*m +: 32] !== old_row[r][32*m +: 32] && word[32*m +: 32] !== new_row[r][32*m +: 32])
            fail($sformatf("reset_core: RR%0d position %0d reads %08h after a reset in its write-backs (point %0d), neither its old %08h nor the %08h that the stream writes",
                           r, m, word[32*m +: 32], point, old_row[r][32*m +: 32], new_row[r][32*m +: 32]));
      end
      $display("[%0t] reset_core: reset began at edge %0d, after %0d lane write-backs were accepted; result rows hold old or new elements",
               $time, began, mvu_tb.u_bundle.sent_count() - base);
    end
  endtask

  // Core resets in a train of matrix-row stores to banks 1, 1, 3, 1, 1, 3 and
  // so on, with the pin falling at three points of the train, so that every
  // pair of neighbouring banks meets the edge at which the reset begins. A
  // store in flight at a reset may be dropped, but every slice sees the reset
  // at the same edge, so each vector holds its old words or the stored row in
  // all four slices.
  task automatic stores_across_reset();
    localparam int STORES = 8;
    logic [255:0] old_words[$];
    logic [255:0] back[$];
    logic [1:0]   resps[$];
    logic [255:0] word;
    logic [3:0]   stored;
    logic [3:0]   kept;
    longint       asserted;
    longint       began;
    longint       released;
    int           base;
    int           taken;
    int           written;
    int           bank;
    int           first_row;
    bit           done;
    string        where;

    load_matrix("reset_core");
    for (int k = 0; k < STORES; k++) begin
      old_words.push_back(ramp(-100 - 9 * k, 1, 50 + k, -1));
      for (int s = 0; s < 4; s++)
        if (old_words[k][64*s +: 64] == matrix[k][64*s +: 64])
          fail("reset_core: an old word equals the row stored over it");
    end

    for (int point = 0; point < 3; point++) begin
      where     = $sformatf("reset_core, stores at a reset (point %0d)", point);
      first_row = 200 + STORES * point;
      write_words(vm_address(1, first_row), old_words);
      write_words(vm_address(3, first_row), old_words);
      mvu_tb.u_player.wait_idle(where);

      base = mvu_tb.u_bundle.sent_count();
      for (int k = 0; k < STORES; k++)
        mvu_tb.u_bundle.push(bundle('0, store_matrix_op(k % 3 == 2 ? 3 : 1, first_row + k, k)));
      while (mvu_tb.u_bundle.sent_count() < base + 3 + point)
        @(negedge clk);
      mvu_tb.set_resets(1'b0, 1'b1, asserted, 0.3 + 0.2 * point);
      mvu_tb.reset_begun(1'b1, asserted, began);
      mvu_tb.u_bundle.flush();
      repeat (6) @(negedge clk);
      mvu_tb.set_resets(1'b1, 1'b1, released);
      mvu_tb.expect_bundle_ready(released, where);
      taken = mvu_tb.u_bundle.sent_count() - base;

      // every target whole, every other word untouched
      written = 0;
      for (int b = 1; b <= 3; b += 2) begin
        mvu_tb.u_axi.read_burst(4'h7, vm_address(b, first_row), 8'(STORES - 1), 3'd5, BURST_INCR, back, resps, done);
        if (!done)
          fail($sformatf("%s: read-back of bank %0d dropped", where, b));
        for (int k = 0; k < STORES; k++) begin
          bank = k % 3 == 2 ? 3 : 1;
          word = back[k];
          for (int s = 0; s < 4; s++) begin
            stored[s] = word[64*s +: 64] === matrix[k][64*s +: 64];
            kept[s]   = word[64*s +: 64] === old_words[k][64*s +: 64];
          end
          if (resps[k] !== RESP_OKAY)
            fail($sformatf("%s: read-back of V[%0d][%0d] got RRESP %0d", where, b, first_row + k, resps[k]));
          if (b != bank || k >= taken) begin
            if (kept != 4'b1111)
              fail($sformatf("%s: V[%0d][%0d] reads %064h, written by no store that was taken", where, b,
                             first_row + k, word));
          end else if (stored == 4'b1111) begin
            written++;
          end else if (kept != 4'b1111) begin
            fail($sformatf("%s: the store of row %0d to V[%0d][%0d], taken at edge %0d, landed in slices %04b only (old words in %04b, reset began at %0d)",
                           where, k, b, first_row + k, mvu_tb.u_bundle.sent_edge[base + k], stored, kept, began));
          end
        end
      end
      $display("[%0t] %s: reset began at edge %0d, %0d stores taken from edge %0d, %0d written whole and the rest dropped whole",
               $time, where, began, taken, mvu_tb.u_bundle.sent_edge[base], written);
    end
  endtask

  // ------------------------------------------------------------------
  // Swap taken during a core reset
  // ------------------------------------------------------------------

  localparam int SWAP_CASES = 15;

  bit         cfg_seen[longint];
  logic [2:0] lite_seen[longint];
  logic       bvalid_seen[longint];

  // Raises AWVALID and WVALID of a swap just after cfg_clk edge raise_edge and
  // returns the edge at which the slave took it.
  task automatic timed_swap(input longint raise_edge, output longint taken, output logic [1:0] resp);
    longint raised;
    bit     done;

    if (mvu_tb.cycle > raise_edge - 2)
      fail($sformatf("bench: a swap due after edge %0d cannot be raised at edge %0d", raise_edge, mvu_tb.cycle));
    while (mvu_tb.cycle < raise_edge - 2)
      @(negedge clk);

    raised = -1;
    fork
      begin
        @(posedge mvu_tb.s_axil_awvalid);
        raised = mvu_tb.cycle;
      end
      mvu_tb.u_axil.write(REG_CBUF, 32'h2, 4'hF, resp, done);
    join
    taken = mvu_tb.u_axil.write_request;
    if (raised != raise_edge || !done)
      fail($sformatf("bench: swap raised after edge %0d, planned after %0d", raised, raise_edge));
  endtask

  // Holds rst_n alone low from just after fall_edge for length cycles of clk.
  task automatic pulse_core(input longint fall_edge, input int length, output logic phase, output longint began,
                            output longint released);
    longint asserted;

    while (mvu_tb.cycle < fall_edge - 1)
      @(negedge clk);
    mvu_tb.set_resets(1'b0, 1'b1, asserted);
    phase = mvu_tb.cfg_phase;
    if (asserted != fall_edge)
      fail($sformatf("bench: rst_n fell after edge %0d, planned after %0d", asserted, fall_edge));

    fork
      mvu_tb.reset_begun(1'b1, asserted, began);
      begin
        repeat (length - 1)
          @(posedge clk);
        mvu_tb.set_resets(1'b1, 1'b1, released);
      end
    join
  endtask

  // Records, before each edge up to last_edge, whether it is a cfg_clk edge,
  // and the AXI4-Lite readies (aw, w, ar) and bvalid that it sees.
  task automatic watch_lite(input longint last_edge);
    cfg_seen.delete();
    lite_seen.delete();
    bvalid_seen.delete();
    while (mvu_tb.cycle < last_edge - 1) begin
      sample_point();
      cfg_seen[mvu_tb.cycle + 1]    = mvu_tb.cfg_phase === 1'b1;
      lite_seen[mvu_tb.cycle + 1]   = {mvu_tb.s_axil_awready, mvu_tb.s_axil_wready, mvu_tb.s_axil_arready};
      bvalid_seen[mvu_tb.cycle + 1] = mvu_tb.s_axil_bvalid;
    end
  endtask

  // One core reset of length cycles, its pin falling while cfg_phase is at
  // phase, with a swap taken at cfg_clk edge slot of the interval from the
  // reset's first edge to the fall of the AXI4-Lite readies. lead is the
  // number of edges from raising the valids to the handshake.
  task automatic swap_case(input int length, input bit phase, input int slot, input int lead, inout int cases);
    logic [31:0] active;
    logic [1:0]  resp;
    logic        fall_phase;
    longint      first_cfg;
    longint      fall_edge;
    longint      began;
    longint      lite_edge;
    longint      target;
    longint      taken;
    longint      released;
    string       where;

    // plan from the next cfg_clk edge
    do
      sample_point();
    while (mvu_tb.cfg_phase !== 1'b1);
    first_cfg = mvu_tb.cycle + 1;
    fall_edge = first_cfg + lead + 2 + phase;
    lite_edge = fall_edge + 6 - phase;
    target    = fall_edge + 2 + phase + 2 * slot;
    where     = $sformatf("reset_swap, %0d-cycle core reset with cfg_phase %0d at the fall, swap taken at edge %0d",
                          length, phase, target);

    fork
      watch_lite(lite_edge + 1);
      timed_swap(target - lead, taken, resp);
      pulse_core(fall_edge, length, fall_phase, began, released);
    join

    // edges as planned
    if (fall_phase !== phase)
      fail($sformatf("%s: cfg_phase was %b as rst_n fell", where, fall_phase));
    for (longint e = began; e <= lite_edge + 1; e++)
      if (cfg_seen[e] != ((e - first_cfg) % 2 == 0))
        fail($sformatf("%s: cfg_phase %s edge %0d as a cfg_clk edge, against the plan", where,
                       cfg_seen[e] ? "marked" : "did not mark", e));
    if (taken != target)
      fail($sformatf("%s: the slave took the swap at edge %0d instead (core reset began at %0d, readies due to fall at %0d)",
                     where, taken, began, lite_edge));
    if (resp !== RESP_OKAY)
      fail($sformatf("%s: BRESP %0d", where, resp));

    // readies up to the edge at which they fall, and low after it
    for (longint e = began; e <= lite_edge; e++)
      if (cfg_seen[e] && lite_seen[e][0] !== 1'b1)
        fail($sformatf("%s: s_axil_arready low before edge %0d, ahead of edge %0d at which the readies fall", where,
                       e, lite_edge));
    if (lite_seen[lite_edge + 1] !== 3'b000)
      fail($sformatf("%s: AXI4-Lite readies aw/w/ar %03b after edge %0d, the second cfg_clk edge after the core reset began at %0d",
                     where, lite_seen[lite_edge + 1], lite_edge, began));

    // lost swap, then one after the release
    mvu_tb.u_player.reg_read(REG_CBUF, active);
    if (active !== 32'h0)
      fail($sformatf("%s: CBUF reads %08h after the release, expected ACTIVE cleared by the core reset", where, active));
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.reg_read(REG_CBUF, active);
    if (active !== 32'h1)
      fail($sformatf("%s: CBUF reads %08h after a swap written after the release, expected 1", where, active));
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);

    cases++;
    $display("[%0t] %s: pin fell after edge %0d, reset began at %0d, released after %0d, readies fell at %0d; ACTIVE 0 after the release",
             $time, where, fall_edge, began, released, lite_edge);
  endtask

  // Core resets of two to four cycles, the pin falling at either phase of
  // cfg_clk, and a swap taken at each cfg_clk edge from the reset's first
  // edge up to and including the edge at which the AXI4-Lite readies fall.
  // Every such swap is lost.
  task automatic run_swap_at_reset();
    logic [1:0] resp;
    longint     first_cfg;
    longint     taken;
    int         lead;
    int         cases;

    // handshake lead with no reset
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);
    do
      sample_point();
    while (mvu_tb.cfg_phase !== 1'b1);
    first_cfg = mvu_tb.cycle + 1;
    timed_swap(first_cfg + 2, taken, resp);
    lead = int'(taken - first_cfg - 2);
    if (resp !== RESP_OKAY || lead < 2 || lead > 8 || lead % 2 != 0)
      fail($sformatf("reset_swap: swap raised after edge %0d taken at edge %0d with BRESP %0d", first_cfg + 2, taken,
                     resp));
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h1);
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);

    // sweep
    cases = 0;
    for (int length = 2; length <= 4; length++)
      for (int phase = 0; phase < 2; phase++)
        for (int slot = 0; slot < 3 - phase; slot++)
          swap_case(length, phase[0], slot, lead, cases);
    $display("[%0t] reset_swap: %0d of %0d swaps taken during a core reset were lost, a swap after each release took effect (handshake %0d edges after the valids)",
             $time, cases, SWAP_CASES, lead);
    if (cases != SWAP_CASES)
      fail($sformatf("reset_swap: %0d of %0d cases ran", cases, SWAP_CASES));
  endtask

  // ------------------------------------------------------------------
  // Configuration reset alone
  // ------------------------------------------------------------------

  // The configuration reset begins at the second cfg_clk edge after its pin
  // falls. Bundles taken up to that edge, and waiting bundles after the
  // release, all run once: ops that left by that edge with the old SCAL, the
  // rest after the release with the reset value. AXI4 runs on untouched, and
  // AXI4-Lite requests pending at that edge are dropped.
  task automatic run_config();
    logic [255:0] const_0;
    logic [255:0] const_1;
    logic [255:0] kept_words[$];
    logic [255:0] old_words[$];
    logic [255:0] fill_words[$];
    logic [255:0] read_words[$];
    logic [31:0]  fill_strobes[$];
    logic [1:0]   fill_resp;
    logic [1:0]   held_resp;
    bit           fill_done;
    bit           held_done;
    int           beats_before;
    int           beats_after;
    logic [63:0]  value;
    longint       asserted;
    longint       began;
    longint       released;
    longint       leave;
    longint       taken;
    longint       edge_number;
    int           base;
    int           seen;
    int           scalars;
    int           window;
    int           finished;
    int           resumed;
    string        where;

    where   = "reset_cfg";
    const_0 = ramp(2, 3, -1, 1);
    const_1 = ramp(-12, 1, 9, -2);
    for (int i = 0; i < 16; i++) begin
      read_words.push_back(ramp(5 * i, -1, i - 7, 2));
    end
    for (int i = 0; i < 8; i++) begin
      kept_words.push_back(ramp(-3 * i, 2, 40, -i));
      old_words.push_back(ramp(i, 5, -2 * i, 1));
      fill_words.push_back(ramp(60 - i, -4, 3 * i, 3));
      fill_strobes.push_back('1);
      if (dot_result(matrix[0], kept_words[i], 1'b0, 0) == dot_result(matrix[0], fill_words[i], 1'b0, 0))
        fail("reset_cfg: fill and kept constant rows give one result");
    end
    load_matrix(where);
    write_words(vm_address(2, 16), read_words);
    check_distinct(3, 0, where);

    // buffer 1 active; rows 40 to 47 of each buffer known before the fill
    mvu_tb.u_player.vector_write(const_address(7), const_1);
    write_words(const_address(40), kept_words);
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.vector_write(const_address(7), const_0);
    write_words(const_address(40), old_words);
    mvu_tb.u_player.reg_write(REG_SCALE, 32'h0000_0300);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h1);
    mvu_tb.u_player.wait_idle(where);

    // stream, a slow constant fill, AXI4 reads, AXI4-Lite reads and a write whose response is held
    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_data.size();
    mvu_tb.u_result.capture = 1'b1;
    for (int k = 0; k < STREAM_LENGTH; k++)
      mvu_tb.u_bundle.push(stream_bundle(k));
    mvu_tb.u_axi.stall    = 1'b1;
    mvu_tb.u_axi.beat_gap = 12;
    traffic    = 1'b1;
    reads_stop = 1'b0;
    mvu_tb.u_axil.bready_delay = 40;
    pending += 4;
    fork
      begin
        mvu_tb.u_axi.write_burst(4'hC, const_address(40), 8'd7, 3'd5, BURST_INCR, fill_words, fill_strobes,
                                 fill_resp, fill_done);
        pending--;
      end
      begin
        axi_read_traffic(read_words);
        pending--;
      end
      begin
        mvu_tb.u_axil.write(REG_SCALE, 32'h0000_0307, 4'hF, held_resp, held_done);
        pending--;
      end
      begin
        axil_reads(where);
        pending--;
      end
    join_none
    while (!(mvu_tb.s_axil_bvalid && mvu_tb.u_result.seen_data.size() >= seen + 5 &&
             mvu_tb.u_axi.beat_edge.size() >= 2 && mvu_tb.u_axi.write_busy))
      sample_point();

    // the pin falls in the low half of a cycle
    mvu_tb.set_resets(1'b1, 1'b0, asserted, 0.7);
    fork
      readies_until_reset(1'b0, where);
      mvu_tb.reset_begun(1'b0, asserted, began);
    join
    reads_stop = 1'b1;
    mvu_tb.u_axil.drop();
    mvu_tb.u_axil.bready_delay = 0;
    repeat (2) @(negedge clk);
    if (held_done)
      fail("reset_cfg: the AXI4-Lite write pending at the reset got its response");

    // requests that wait for the release; ACTIVE is kept and SCALE returns to 0
    pending += 1;
    fork
      begin
        mvu_tb.u_player.reg_check(REG_CBUF, 32'h1);
        first_request = mvu_tb.u_axil.request_edge;
        mvu_tb.u_player.reg_check(REG_SCALE, 32'h0000_0000);
        mvu_tb.u_player.reg_write(REG_SCALE, 32'h0000_0005);
        mvu_tb.u_player.reg_check(REG_SCALE, 32'h0000_0005);
        pending--;
      end
    join_none
    repeat (30) @(negedge clk);

    // release; the AXI4 bursts run on
    mvu_tb.set_resets(1'b1, 1'b1, released, 0.3);
    repeat (40) @(negedge clk);
    traffic = 1'b0;
    join_all();
    if (first_request <= released || first_request > released + 12)
      fail($sformatf("reset_cfg: AXI4-Lite read accepted %0d edges after the release, expected within 12 cycles",
                     first_request - released));
    mvu_tb.u_player.drain(where);
    collect_all(seen + STREAM_SCALARS, where);
    repeat (30) @(negedge clk);
    mvu_tb.u_result.capture = 1'b0;
    mvu_tb.u_axi.stall    = 1'b0;
    mvu_tb.u_axi.beat_gap = 0;
    if (mvu_tb.u_result.seen_data.size() != seen + STREAM_SCALARS)
      fail($sformatf("reset_cfg: %0d results for %0d scalar ops", mvu_tb.u_result.seen_data.size() - seen,
                     STREAM_SCALARS));

    // the constant fill ran across the reset and was answered OKAY
    beats_before = 0;
    beats_after  = 0;
    foreach (mvu_tb.u_axi.beat_edge[i]) begin
      if (mvu_tb.u_axi.beat_edge[i] <= asserted)
        beats_before++;
      if (mvu_tb.u_axi.beat_edge[i] > released)
        beats_after++;
    end
    if (!fill_done || fill_resp !== RESP_OKAY)
      fail($sformatf("reset_cfg: constant fill across the reset ended with done %0b BRESP %0d", fill_done, fill_resp));
    if (beats_before == 0 || beats_after == 0)
      fail($sformatf("reset_cfg: constant fill did not span the reset (%0d beats before it, %0d after)", beats_before, beats_after));

    // every bundle taken once: up to the reset's first edge and after the release, never inside
    window   = 0;
    scalars  = 0;
    finished = 0;
    resumed  = 0;
    for (int k = 0; k < STREAM_LENGTH; k++) begin
      edge_number = mvu_tb.u_bundle.sent_edge[base + k];
      if (edge_number > began && edge_number <= released)
        fail($sformatf("reset_cfg: bundle %0d taken at edge %0d, inside the configuration reset (edges %0d to %0d)", k,
                       edge_number, began, released));
      if (edge_number > asserted && edge_number <= began)
        window++;
      if (edge_number > released)
        resumed++;
      if (!stream_scalar(k))
        continue;

      // ops that left by the reset's first edge carry the old SCAL, later ones the reset value
      value = mvu_tb.u_result.seen_data[seen + scalars];
      taken = mvu_tb.u_result.seen_edge[seen + scalars];
      leave = taken - 14;
      scalars++;
      if (taken > began && taken <= released)
        finished++;
      if (leave > began && leave <= released + 1)
        fail($sformatf("reset_cfg: op %0d left the queue at edge %0d, during the configuration reset (edges %0d to %0d)",
                       k, leave, began, released));
      if (leave <= began && value !== stream_value(k, 3))
        fail($sformatf("reset_cfg: op %0d that left at edge %0d gave %016h, expected %016h with the old SCAL", k, leave,
                       value, stream_value(k, 3)));
      if (leave > began && value !== stream_value(k, 0))
        fail($sformatf("reset_cfg: op %0d that left at edge %0d gave %016h, expected %016h with SCAL reset", k, leave,
                       value, stream_value(k, 0)));
    end
    $display("[%0t] reset_cfg: pin fell after edge %0d, reset began at %0d, released after %0d; %0d bundles taken between, %0d results during the reset, %0d bundles after, AXI4-Lite +%0d",
             $time, asserted, began, released, window, finished, resumed, first_request - released);
    if (window != began - asserted)
      fail($sformatf("reset_cfg: %0d bundles taken between the pin's fall and the reset's first edge, expected %0d",
                     window, began - asserted));
    if (finished == 0)
      fail("reset_cfg: no op in flight finished during the configuration reset");
    if (resumed == 0)
      fail("reset_cfg: no bundle accepted after the release");
    if (mvu_tb.u_bundle.sent_edge[base + STREAM_LENGTH - resumed] > released + 9)
      fail("reset_cfg: bundle_ready not high within 8 cycles of the release");

    // ACTIVE kept, so ops still read buffer 1 and AXI4 still reaches buffer 0
    mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b1, '0, 7, 3)));
    mvu_tb.u_result.expect_result(dot_result(matrix[0], const_1, 1'b0, 0));
    mvu_tb.u_player.drain(where);
    mvu_tb.u_player.vector_check(const_address(7), const_0);

    // the whole fill in buffer 0, and buffer 1 untouched
    for (int i = 0; i < 8; i++) begin
      mvu_tb.u_player.vector_check(const_address(40 + i), fill_words[i]);
      mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b1, '0, 40 + i, 3)));
      mvu_tb.u_result.expect_result(dot_result(matrix[0], kept_words[i], 1'b0, 0));
    end
    mvu_tb.u_player.drain(where);
    $display("[%0t] reset_cfg: constant fill of 8 beats, %0d before the reset and %0d after, all in the inactive buffer",
             $time, beats_before, beats_after);
    mvu_tb.u_player.wait_idle(where);

    split_across_reset();
  endtask

  // A bundle split on R1 whose first part leaves at the edge at which a
  // configuration reset begins. Its second part leaves on the next edge all
  // the same, so the store in it takes row 5 as it was before the bundle.
  task automatic split_across_reset();
    logic [255:0] old_row;
    logic [255:0] new_row;
    logic [127:0] split;
    longint       asserted;
    longint       began;
    longint       released;
    longint       first_part;
    int           base;
    int           seen;

    old_row = ramp(14, -2, 6, 3);
    new_row = ramp(-8, 5, -30, 1);
    split   = bundle(mac_op(1'b1, 1'b0, 0, 1'b0, row(1), 0, 3), load_op(3, 61, row(5)), store_matrix_op(2, 70, 5));
    if (bundle_parts(split) != 2)
      fail("reset_cfg: the bench splits the bundle wrongly");
    mvu_tb.u_player.vector_write(vm_address(3, 60), old_row);
    mvu_tb.u_player.vector_write(vm_address(3, 61), new_row);
    mvu_tb.u_bundle.push(bundle('0, load_op(3, 60, row(5))));
    mvu_tb.u_player.drain("reset_cfg");
    mvu_tb.u_player.wait_idle("reset_cfg");
    repeat (4) @(negedge clk);

    // Just before a cfg_clk edge p the bundle is queued and the pin falls. The
    // bundle is taken at p+1 and its first part leaves at p+2, the second
    // cfg_clk edge after the fall.
    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_edge.size();
    do
      next_sample();
    while (mvu_tb.cfg_phase !== 1'b1);
    mvu_tb.u_bundle.push(split);
    mvu_tb.u_result.expect_result(dot_result(matrix[0], matrix[1], 1'b0, 0));
    #(0.05 * mvu_tb.period);
    mvu_tb.set_resets_now(1'b1, 1'b0, asserted);
    mvu_tb.reset_begun(1'b0, asserted, began);
    mvu_tb.u_axil.drop();
    repeat (16) @(negedge clk);
    mvu_tb.set_resets(1'b1, 1'b1, released);
    mvu_tb.u_player.drain("reset_cfg");
    mvu_tb.u_player.wait_idle("reset_cfg");

    first_part = mvu_tb.u_result.seen_edge[seen] - 14;
    $display("[%0t] reset_cfg: split bundle taken at edge %0d, first part left at %0d, reset began at %0d",
             $time, mvu_tb.u_bundle.sent_edge[base], first_part, began);
    if (mvu_tb.u_bundle.sent_edge[base] != began - 1)
      fail($sformatf("reset_cfg: the split bundle was taken at edge %0d, expected %0d", mvu_tb.u_bundle.sent_edge[base],
                     began - 1));
    if (first_part != began)
      fail($sformatf("reset_cfg: the split bundle's first part left at edge %0d, not at the edge %0d at which the reset began",
                     first_part, began));
    mvu_tb.u_player.vector_check(vm_address(2, 70), old_row);
  endtask

  task automatic write_words(input logic [15:0] addr, input logic [255:0] words[$]);
    logic [31:0] strobes[$];
    logic [1:0]  resp;
    bit          done;
    foreach (words[i])
      strobes.push_back('1);
    mvu_tb.u_axi.write_burst(4'h4, addr, 8'(words.size() - 1), 3'd5, BURST_INCR, words, strobes, resp, done);
    if (!done || resp !== RESP_OKAY)
      fail($sformatf("AXI4 write burst to %04h: done %0b BRESP %0d", addr, done, resp));
  endtask

  // AXI4 read bursts of bank 2 rows 16 to 31, each checked, until traffic is cleared.
  task automatic axi_read_traffic(input logic [255:0] words[$]);
    logic [255:0] back[$];
    logic [1:0]   resps[$];
    bit           done;
    int           round;

    round = 0;
    while (traffic) begin
      mvu_tb.u_axi.read_burst(4'(round), vm_address(2, 16), 8'd15, 3'd5, BURST_INCR, back, resps, done);
      if (!done)
        fail("AXI4 read burst dropped beside a configuration reset");
      for (int i = 0; i < 16; i++)
        if (back[i] !== words[i] || resps[i] !== RESP_OKAY)
          fail($sformatf("AXI4 read beat %0d beside a configuration reset gave %064h RRESP %0d", i, back[i], resps[i]));
      round++;
    end
  endtask

  // ------------------------------------------------------------------
  // Swap taken at a configuration reset
  // ------------------------------------------------------------------

  localparam int CONFIG_SWAP_CASES = 8;

  // Holds cfg_rst_n alone low from just after fall_edge for length cycles of
  // cfg_clk, and drops the AXI4-Lite requests once the reset has begun.
  task automatic pulse_config(input longint fall_edge, input int length, output logic phase, output longint began,
                              output longint released);
    longint asserted;

    while (mvu_tb.cycle < fall_edge - 1)
      @(negedge clk);
    mvu_tb.set_resets(1'b1, 1'b0, asserted);
    phase = mvu_tb.cfg_phase;
    if (asserted != fall_edge)
      fail($sformatf("bench: cfg_rst_n fell after edge %0d, planned after %0d", asserted, fall_edge));

    fork
      begin
        mvu_tb.reset_begun(1'b0, asserted, began);
        mvu_tb.u_axil.drop();
      end
      begin
        repeat (2 * length - 1)
          @(posedge clk);
        mvu_tb.set_resets(1'b1, 1'b1, released);
      end
    join
  endtask

  // One configuration reset of length cfg_clk cycles, its pin falling while
  // cfg_phase is at phase, with ACTIVE at start and a swap taken at the
  // cfg_clk edge before the reset's first edge, or at that edge when at_edge
  // is set. lead is as in swap_case.
  task automatic config_swap_case(input int length, input bit phase, input bit at_edge, input logic start,
                                  input int lead, inout int cases);
    logic [31:0] active;
    logic [31:0] expected;
    logic [1:0]  resp;
    logic        fall_phase;
    longint      first_cfg;
    longint      fall_edge;
    longint      planned_begin;
    longint      began;
    longint      target;
    longint      raised;
    longint      taken;
    longint      released;
    longint      last_edge;
    bit          done;
    string       moment;
    string       where;

    // known ACTIVE
    mvu_tb.u_player.reg_read(REG_CBUF, active);
    if (active[0] !== start)
      mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.reg_check(REG_CBUF, {31'd0, start});

    // plan from the next cfg_clk edge
    do
      sample_point();
    while (mvu_tb.cfg_phase !== 1'b1);
    first_cfg     = mvu_tb.cycle + 1;
    fall_edge     = first_cfg + lead + 2 + phase;
    planned_begin = fall_edge + 4 - phase;
    target        = at_edge ? planned_begin : planned_begin - 2;
    last_edge     = fall_edge + 2 * length + 14;
    moment        = at_edge ? "as the reset begins" : "one cfg_clk edge before it";
    where         = $sformatf("reset_cfg, configuration reset of %0d cfg_clk cycles with cfg_phase %0d at the fall, swap taken at edge %0d %s",
                              length, phase, target, moment);

    // The B response is held back, so that in the early case it is still
    // pending when the reset begins and must be dropped.
    raised = -1;
    mvu_tb.u_axil.bready_delay = 1000;
    fork
      watch_lite(last_edge);
      begin
        while (mvu_tb.cycle < target - lead - 2)
          @(negedge clk);
        fork
          begin
            @(posedge mvu_tb.s_axil_awvalid);
            raised = mvu_tb.cycle;
          end
          mvu_tb.u_axil.write(REG_CBUF, 32'h2, 4'hF, resp, done);
        join
      end
      pulse_config(fall_edge, length, fall_phase, began, released);
    join
    mvu_tb.u_axil.bready_delay = 0;
    taken = mvu_tb.u_axil.write_request;

    // edges as planned
    if (fall_phase !== phase)
      fail($sformatf("%s: cfg_phase was %b as cfg_rst_n fell", where, fall_phase));
    if (began != planned_begin)
      fail($sformatf("%s: the configuration reset began at edge %0d, planned at %0d", where, began, planned_begin));
    for (longint e = first_cfg + 1; e <= last_edge; e++)
      if (cfg_seen[e] != ((e - first_cfg) % 2 == 0))
        fail($sformatf("%s: cfg_phase %s edge %0d as a cfg_clk edge, against the plan", where,
                       cfg_seen[e] ? "marked" : "did not mark", e));
    if (raised != target - lead)
      fail($sformatf("bench: swap raised after edge %0d, planned after %0d", raised, target - lead));
    if (taken != target)
      fail($sformatf("%s: the slave took the swap at edge %0d instead (pin fell after edge %0d, reset began at %0d)",
                     where, taken, fall_edge, began));

    // bvalid pending up to the reset in the early case, then low; readies low until the release
    if (!at_edge && bvalid_seen[began] !== 1'b1)
      fail($sformatf("%s: s_axil_bvalid %b before edge %0d, with the response to the swap taken at edge %0d pending",
                     where, bvalid_seen[began], began, target));
    for (longint e = began + 1; e <= last_edge; e++)
      if (bvalid_seen[e] !== 1'b0)
        fail($sformatf("%s: s_axil_bvalid %b before edge %0d, after the configuration reset began at edge %0d (released after %0d)",
                       where, bvalid_seen[e], e, began, released));
    for (longint e = began + 1; e <= released; e++)
      if (lite_seen[e] !== 3'b000)
        fail($sformatf("%s: AXI4-Lite readies aw/w/ar %03b before edge %0d, inside the configuration reset (edges %0d to %0d)",
                       where, lite_seen[e], e, began, released));

    // the early swap took effect, the one at the reset's first edge was lost
    expected = {31'd0, at_edge ? start : !start};
    mvu_tb.u_player.reg_read(REG_CBUF, active);
    if (active !== expected)
      fail($sformatf("%s: CBUF reads %08h after the release, expected %08h (ACTIVE %0d before the swap; pin fell after edge %0d, swap taken at %0d, reset began at %0d, released after %0d)",
                     where, active, expected, start, fall_edge, taken, began, released));
    if (active[0] !== start) begin
      mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
      mvu_tb.u_player.reg_check(REG_CBUF, {31'd0, start});
    end

    cases++;
    $display("[%0t] %s: pin fell after edge %0d, reset began at %0d, released after %0d; ACTIVE %0d before, %0d after",
             $time, where, fall_edge, began, released, start, active[0]);
  endtask

  // Configuration resets of two and three cfg_clk cycles, the pin falling at
  // either phase of cfg_clk, and a swap taken at the cfg_clk edge before the
  // reset's first edge, which takes effect, or at that edge, which is lost.
  // Each kind of case starts once from either value of ACTIVE.
  task automatic run_swap_at_config_reset();
    logic [31:0] entry;
    logic [31:0] active;
    logic [1:0]  resp;
    longint      first_cfg;
    longint      taken;
    int          lead;
    int          cases;

    // handshake lead with no reset
    mvu_tb.u_player.reg_read(REG_CBUF, entry);
    do
      sample_point();
    while (mvu_tb.cfg_phase !== 1'b1);
    first_cfg = mvu_tb.cycle + 1;
    timed_swap(first_cfg + 2, taken, resp);
    lead = int'(taken - first_cfg - 2);
    if (resp !== RESP_OKAY || lead < 2 || lead > 8 || lead % 2 != 0)
      fail($sformatf("reset_cfg: swap raised after edge %0d taken at edge %0d with BRESP %0d", first_cfg + 2, taken,
                     resp));
    mvu_tb.u_player.reg_check(REG_CBUF, {31'd0, !entry[0]});

    // sweep
    cases = 0;
    for (int length = 2; length <= 3; length++)
      for (int phase = 0; phase < 2; phase++)
        for (int at_edge = 0; at_edge < 2; at_edge++)
          config_swap_case(length, phase[0], at_edge[0], (length + phase) % 2 == 1, lead, cases);
    $display("[%0t] reset_cfg: %0d of %0d swaps at a configuration reset ran, those taken before its first edge took effect and those at it were lost",
             $time, cases, CONFIG_SWAP_CASES);
    if (cases != CONFIG_SWAP_CASES)
      fail($sformatf("reset_cfg: %0d of %0d swap cases ran", cases, CONFIG_SWAP_CASES));

    // ACTIVE as found
    mvu_tb.u_player.reg_read(REG_CBUF, active);
    if (active[0] !== entry[0])
      mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.reg_check(REG_CBUF, entry);
  endtask

  // ------------------------------------------------------------------
  // Both resets and release orders
  // ------------------------------------------------------------------

  // Called with the clock held low just after both pins fell. Every ready and
  // valid output must be low at once and stay low, and the clock then runs again.
  task automatic stopped_clock(input string where);
    #(0.1 * mvu_tb.period);
    if (ready_valid_outputs() !== '0)
      fail($sformatf("%s: ready or valid outputs %012b with both reset pins low and the clock held", where,
                     ready_valid_outputs()));
    #(10.0 * mvu_tb.period);
    if (ready_valid_outputs() !== '0)
      fail($sformatf("%s: ready or valid outputs %012b after ten periods with both reset pins low and the clock held",
                     where, ready_valid_outputs()));
    mvu_tb.clock_run = 1'b1;
  endtask

  // Presents a request on every port while the resets are held, releases them in
  // the given order, and checks that each port takes its request in time.
  task automatic release_in_order(input bit config_first, input logic [31:0] scale, input logic [63:0] expected,
                                  input bit known, input string where);
    logic [255:0] words[$];
    logic [255:0] read_words[$];
    logic [31:0]  strobes[$];
    logic [1:0]   resps[$];
    logic [1:0]   resp;
    bit           write_done;
    bit           read_done;
    longint       first_release;
    longint       released;
    int           base;
    int           seen;

    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_data.size();
    mvu_tb.u_result.capture = !known;
    mvu_tb.u_bundle.push(mac_rows01());
    if (known)
      mvu_tb.u_result.expect_result(expected);
    words.push_back(ramp(17, 1, -17, 2));
    strobes.push_back('1);
    pending += 3;
    fork
      begin
        mvu_tb.u_axi.write_burst(4'h1, vm_address(3, 0), 8'd0, 3'd5, BURST_INCR, words, strobes, resp, write_done);
        pending--;
      end
      begin
        mvu_tb.u_axi.read_burst(4'h2, vm_address(3, 1), 8'd0, 3'd5, BURST_INCR, read_words, resps, read_done);
        pending--;
      end
      begin
        mvu_tb.u_player.reg_write(REG_SCALE, scale);
        pending--;
      end
    join_none
    repeat (10) @(negedge clk);

    // first release, 20 cycles before the second
    if (config_first)
      mvu_tb.set_resets(1'b0, 1'b1, first_release);
    else
      mvu_tb.set_resets(1'b1, 1'b0, first_release);
    repeat (20) @(negedge clk);
    if (mvu_tb.u_bundle.sent_count() != base)
      fail({where, ": bundle accepted with one domain still in reset"});
    if (!config_first && (mvu_tb.u_axi.aw_edge <= first_release || mvu_tb.u_axi.aw_edge > first_release + 5 ||
                          mvu_tb.u_axi.ar_edge <= first_release || mvu_tb.u_axi.ar_edge > first_release + 5))
      fail({where, ": AXI4 requests not accepted within 4 cycles of the core reset release"});
    mvu_tb.set_resets(1'b1, 1'b1, released);
    join_all();
    $display("[%0t] %s: first release after edge %0d, second after %0d; bundle +%0d, AW +%0d, AR +%0d, AXI4-Lite +%0d",
             $time, where, first_release, released, mvu_tb.u_bundle.sent_edge[base] - released,
             mvu_tb.u_axi.aw_edge - released, mvu_tb.u_axi.ar_edge - released, mvu_tb.u_axil.request_edge - released);

    if (mvu_tb.u_bundle.sent_edge[base] <= released || mvu_tb.u_bundle.sent_edge[base] > released + 9)
      fail($sformatf("%s: bundle accepted %0d edges after both resets were released", where,
                     mvu_tb.u_bundle.sent_edge[base] - released));
    if (mvu_tb.u_axil.request_edge <= released || mvu_tb.u_axil.request_edge > released + 12)
      fail($sformatf("%s: AXI4-Lite write accepted %0d edges after both resets were released", where,
                     mvu_tb.u_axil.request_edge - released));
    if (config_first && (mvu_tb.u_axi.aw_edge > released + 5 || mvu_tb.u_axi.ar_edge > released + 5))
      fail({where, ": AXI4 requests not accepted within 4 cycles of the core reset release"});
    if (!write_done || resp !== RESP_OKAY || !read_done || resps[0] !== RESP_OKAY)
      fail({where, ": AXI4 requests waiting on the reset did not complete"});
    if (known && read_words[0] !== vector_b)
      fail({where, ": AXI4 read waiting on the reset returned the wrong word"});
    if (!known) begin
      while (mvu_tb.u_result.seen_data.size() < seen + 1)
        @(negedge clk);
      mvu_tb.u_result.capture = 1'b0;
    end
    mvu_tb.u_player.drain(where);
  endtask

  task automatic run_order();
    longint edge_number;

    // power-up with cfg_rst_n released first, then a register write
    mvu_tb.u_result.armed = 1'b1;
    release_in_order(1'b1, 32'hFFFF_FFFF, '0, 1'b0, "reset_order, configuration first");
    mvu_tb.u_player.reg_check(REG_SCALE, 32'h0000_1F1F);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);
    mvu_tb.u_player.reg_check(REG_ID, ID_VALUE);

    // known operands, buffer 1 active
    mvu_tb.u_player.load_rows(vector_a, vector_b);
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h1);
    mvu_tb.u_player.reg_write(REG_SCALE, 32'h0000_0102);
    for (int k = 0; k < 20; k++) begin
      mvu_tb.u_bundle.push(mac_rows01());
      mvu_tb.u_result.expect_result(dot_result(vector_a, vector_b, 1'b0, 1));
    end
    repeat (24) @(negedge clk);

    // both pins fall together mid-traffic while the clock is held low
    @(negedge clk);
    mvu_tb.clock_run = 1'b0;
    #(0.3 * mvu_tb.period);
    if (ready_valid_outputs() === '0)
      fail("reset_order: no ready or valid was high when the clock stopped");
    $display("[%0t] reset_order: clock held with ready and valid outputs %012b, both reset pins falling", $time,
             ready_valid_outputs());
    mvu_tb.set_resets_now(1'b0, 1'b0, edge_number);
    stopped_clock("reset_order, both pins low mid-traffic");
    mvu_tb.u_bundle.flush();
    mvu_tb.u_result.flush();
    mvu_tb.u_axi.drop();
    mvu_tb.u_axil.drop();
    repeat (16) @(negedge clk);
    release_in_order(1'b0, 32'h0000_0005, dot_result(vector_a, vector_b, 1'b0, 0), 1'b1,
                     "reset_order, core first");
    mvu_tb.u_player.reg_check(REG_SCALE, 32'h0000_0005);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);
    mvu_tb.u_player.wait_idle("reset_order");
  endtask

endmodule
