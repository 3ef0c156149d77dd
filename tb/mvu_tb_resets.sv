// ------------------------------------------------------------------
// mvu_tb_resets.sv: runs of each reset alone and of release orders
// ------------------------------------------------------------------

module mvu_tb_resets (
  input logic clk
);

  import mvu_tb_pkg::*;

  logic [255:0] vector_a;
  logic [255:0] vector_b;
  bit           traffic = 1'b0;
  longint       first_request = 0;
  int           pending       = 0;

  initial begin
    vector_a = ramp(-9, 2, 4, -1);
    vector_b = ramp(60, -5, 33, 3);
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

  // AXI4 bursts to bank 2 and their read-back, until traffic is cleared.
  // Bursts cut by a core reset come back unfinished and end the loop.
  task automatic axi_traffic(input bit expect_complete);
    logic [255:0] words[$];
    logic [255:0] back[$];
    logic [31:0]  strobes[$];
    logic [1:0]   resps[$];
    logic [1:0]   resp;
    bit           done;
    int           round;

    round = 0;
    while (traffic) begin
      words.delete();
      strobes.delete();
      for (int i = 0; i < 16; i++) begin
        words.push_back(ramp(round * 16 + i, 3, -i, round + 1));
        strobes.push_back('1);
      end
      mvu_tb.u_axi.write_burst(4'(round), vm_address(2, 16), 8'd15, 3'd5, BURST_INCR, words, strobes, resp, done);
      if (!done) begin
        if (expect_complete)
          fail("AXI4 write burst dropped");
        return;
      end
      if (resp !== RESP_OKAY)
        fail("AXI4 write burst beside a reset got SLVERR");
      if (!traffic && !expect_complete)
        return;
      mvu_tb.u_axi.read_burst(4'(round + 1), vm_address(2, 16), 8'd15, 3'd5, BURST_INCR, back, resps, done);
      if (!done) begin
        if (expect_complete)
          fail("AXI4 read burst dropped");
        return;
      end
      for (int i = 0; i < 16; i++)
        if (back[i] !== words[i] || resps[i] !== RESP_OKAY)
          fail($sformatf("AXI4 read-back beat %0d beside a reset gave %064h", i, back[i]));
      round++;
    end
  endtask

  // ------------------------------------------------------------------
  // Core reset alone
  // ------------------------------------------------------------------

  task automatic run_core();
    logic [255:0] const_0;
    logic [255:0] const_1;
    logic [63:0]  value;
    logic [31:0]  id_data;
    logic [1:0]   id_resp;
    logic [255:0] fresh;
    logic [255:0] words[$];
    logic [255:0] read_words[$];
    logic [31:0]  strobes[$];
    logic [1:0]   resps[$];
    logic [1:0]   resp;
    bit           id_done;
    bit           write_done;
    bit           read_done;
    longint       asserted;
    longint       released;
    int           base;

    fresh   = ramp(71, -3, -8, 5);
    const_0 = ramp(-6, 4, 13, -1);
    const_1 = ramp(25, -2, -9, 3);
    mvu_tb.u_player.reg_write(REG_SCALE, 32'h0000_0200);
    mvu_tb.u_player.load_rows(vector_a, vector_b);
    mvu_tb.u_player.vector_write(vm_address(0, 20), fresh);

    // buffer 1 active when the reset comes, constant row 9 different in each buffer
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);
    mvu_tb.u_player.vector_write(const_address(9), const_1);
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h1);
    mvu_tb.u_player.vector_write(const_address(9), const_0);
    mvu_tb.u_player.wait_idle("reset_core");
    value = dot_result(vector_a, vector_b, 1'b0, 2);

    // traffic on every port, then an AXI4-Lite read whose response is held back
    mvu_tb.u_axi.stall = 1'b1;
    for (int k = 0; k < 200; k++) begin
      mvu_tb.u_bundle.push(mac_rows01());
      mvu_tb.u_result.expect_result(value);
    end
    traffic = 1'b1;
    pending += 1;
    fork
      begin
        axi_traffic(1'b0);
        pending--;
      end
    join_none
    while (!(mvu_tb.u_result.checked >= 5 && mvu_tb.u_axi.write_busy))
      sample_point();
    mvu_tb.u_axil.response_delay = 20;
    pending += 1;
    fork
      begin
        mvu_tb.u_axil.read(REG_ID, id_data, id_resp, id_done);
        pending--;
      end
    join_none
    while (!mvu_tb.s_axil_rvalid)
      sample_point();

    // assert mid-traffic; the protocol checks see every ready and valid low at the next sample
    mvu_tb.set_resets(1'b0, 1'b1, asserted);
    traffic = 1'b0;
    mvu_tb.u_bundle.flush();
    mvu_tb.u_result.flush();
    mvu_tb.u_axi.drop();
    sample_point();
    if (!mvu_tb.s_axil_rvalid)
      fail("reset_core: the pending AXI4-Lite read response fell with the core reset");
    mvu_tb.u_axi.stall = 1'b0;
    repeat (2) @(negedge clk);

    // requests on every port, waiting for the release
    // a conjugated MAC, so a stale result of the dropped stream cannot pass for it
    base = mvu_tb.u_bundle.sent_count();
    mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b1, 0, 1'b0, row(1), 0, 3)));
    mvu_tb.u_result.expect_result(dot_result(vector_a, vector_b, 1'b1, 2));
    words.push_back(ramp(1, 1, 1, 1));
    strobes.push_back('1);
    pending += 2;
    fork
      begin
        mvu_tb.u_axi.write_burst(4'h9, vm_address(1, 40), 8'd0, 3'd5, BURST_INCR, words, strobes, resp, write_done);
        pending--;
      end
      begin
        mvu_tb.u_axi.read_burst(4'hA, vm_address(0, 20), 8'd0, 3'd5, BURST_INCR, read_words, resps, read_done);
        pending--;
      end
    join_none
    for (int i = 0; mvu_tb.u_axil.busy; i++) begin
      @(negedge clk);
      if (i > 100)
        fail("reset_core: the held AXI4-Lite read response was not given during the core reset");
    end
    if (!id_done || id_data !== ID_VALUE || id_resp !== RESP_OKAY)
      fail($sformatf("reset_core: AXI4-Lite read across the core reset gave %08h RRESP %0d", id_data, id_resp));
    mvu_tb.u_axil.response_delay = 0;
    pending += 1;
    fork
      begin
        mvu_tb.u_player.reg_check(REG_SCALE, 32'h0000_0200);
        pending--;
      end
    join_none
    repeat (12) @(negedge clk);

    // release: each port takes its request at the first ready
    mvu_tb.set_resets(1'b1, 1'b1, released);
    join_all();
    $display("[%0t] reset_core: asserted after edge %0d, released after edge %0d; bundle +%0d, AW +%0d, AR +%0d, AXI4-Lite +%0d",
             $time, asserted, released, mvu_tb.u_bundle.sent_edge[base] - released, mvu_tb.u_axi.aw_edge - released,
             mvu_tb.u_axi.ar_edge - released, mvu_tb.u_axil.request_edge - released);
    if (mvu_tb.u_bundle.sent_edge[base] > released + 9)
      fail($sformatf("reset_core: bundle accepted %0d edges after the release, over 8 cycles", mvu_tb.u_bundle.sent_edge[base] - released));
    if (mvu_tb.u_axi.aw_edge > released + 5 || mvu_tb.u_axi.ar_edge > released + 5)
      fail($sformatf("reset_core: AXI4 AW accepted %0d and AR %0d edges after the release, over 4 cycles",
                     mvu_tb.u_axi.aw_edge - released, mvu_tb.u_axi.ar_edge - released));
    if (mvu_tb.u_axil.request_edge > released + 12)
      fail($sformatf("reset_core: AXI4-Lite read accepted %0d edges after the release, over 12 cycles",
                     mvu_tb.u_axil.request_edge - released));
    if (!write_done || resp !== RESP_OKAY || !read_done || resps[0] !== RESP_OKAY || read_words[0] !== fresh)
      fail("reset_core: AXI4 requests waiting on the reset did not complete correctly");

    // the core reset cleared ACTIVE, so ops read buffer 0 and AXI4 reaches buffer 1
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h0);

    // a fresh sequence
    mvu_tb.u_player.reg_write(REG_SCALE, 32'h0000_0300);
    mvu_tb.u_player.reg_check(REG_SCALE, 32'h0000_0300);
    for (int k = 0; k < 6; k++) begin
      mvu_tb.u_bundle.push(mac_rows01());
      mvu_tb.u_result.expect_result(dot_result(vector_a, vector_b, 1'b0, 3));
    end
    mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b1, '0, 9, 3)));
    mvu_tb.u_result.expect_result(dot_result(vector_a, const_0, 1'b0, 3));
    mvu_tb.u_player.vector_check(vm_address(1, 40), words[0]);
    mvu_tb.u_player.vector_check(const_address(9), const_1);
    mvu_tb.u_player.drain("reset_core");
    mvu_tb.u_player.wait_idle("reset_core");

    rows_across_reset();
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
    logic [255:0] matrix[8];
    logic [255:0] column;
    logic [255:0] old_row[4];
    logic [255:0] new_row[4];
    logic [255:0] word;
    logic [31:0]  scale;
    logic [5:0]   source;
    longint       asserted;
    longint       released;
    int           base;
    int           result_row;

    // operands small enough that no product saturates, with no zero imaginary part
    for (int r = 0; r < 8; r++) begin
      matrix[r] = ramp(2 + r, 1, 2 * r - 7, 2);
      mvu_tb.u_player.vector_write(vm_address(3, 40 + r), matrix[r]);
    end
    for (int r = 0; r < 8; r += 2)
      mvu_tb.u_bundle.push(bundle('0, load_op(3, 40 + r, row(r)), load_op(3, 41 + r, row(r + 1))));
    mvu_tb.u_player.drain("reset_core");
    mvu_tb.u_player.wait_idle("reset_core");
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
      mvu_tb.set_resets(1'b0, 1'b1, asserted);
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
      $display("[%0t] reset_core: reset after edge %0d, after %0d lane write-backs were accepted; result rows hold old or new elements",
               $time, asserted, 20 + point);
    end
  endtask

  // ------------------------------------------------------------------
  // Configuration reset alone
  // ------------------------------------------------------------------

  task automatic run_config();
    localparam int OPS = 120;
    logic [255:0] const_0;
    logic [255:0] const_1;
    logic [255:0] kept_words[$];
    logic [255:0] old_words[$];
    logic [255:0] fill_words[$];
    logic [255:0] read_words[$];
    logic [31:0]  fill_strobes[$];
    logic [1:0]   fill_resp;
    bit           fill_done;
    int           beats_before;
    int           beats_after;
    logic [63:0]  old_value;
    logic [63:0]  new_value;
    logic [63:0]  value;
    logic [31:0]  status;
    logic [1:0]   status_resp;
    bit           status_done;
    longint       asserted;
    longint       released;
    longint       leave;
    longint       taken;
    int           base;
    int           seen;
    int           finished;
    int           resumed;

    const_0 = ramp(2, 3, -1, 1);
    const_1 = ramp(-12, 1, 9, -2);
    old_value = dot_result(vector_a, vector_b, 1'b0, 3);
    new_value = dot_result(vector_a, vector_b, 1'b0, 0);
    for (int i = 0; i < 16; i++) begin
      read_words.push_back(ramp(5 * i, -1, i - 7, 2));
    end
    for (int i = 0; i < 8; i++) begin
      kept_words.push_back(ramp(-3 * i, 2, 40, -i));
      old_words.push_back(ramp(i, 5, -2 * i, 1));
      fill_words.push_back(ramp(60 - i, -4, 3 * i, 3));
      fill_strobes.push_back('1);
      if (dot_result(vector_a, kept_words[i], 1'b0, 0) == dot_result(vector_a, fill_words[i], 1'b0, 0))
        fail("reset_cfg: fill and kept constant rows give one result");
    end
    mvu_tb.u_player.load_rows(vector_a, vector_b);
    write_words(vm_address(2, 16), read_words);

    // buffer 1 active; rows 40 to 47 of each buffer known before the fill
    mvu_tb.u_player.vector_write(const_address(7), const_1);
    write_words(const_address(40), kept_words);
    mvu_tb.u_player.reg_write(REG_CBUF, 32'h2);
    mvu_tb.u_player.vector_write(const_address(7), const_0);
    write_words(const_address(40), old_words);
    mvu_tb.u_player.reg_write(REG_SCALE, 32'h0000_0300);
    mvu_tb.u_player.reg_check(REG_CBUF, 32'h1);
    mvu_tb.u_player.wait_idle("reset_cfg");

    // MAC stream, a slow constant fill, AXI4 reads and a held AXI4-Lite read
    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_data.size();
    mvu_tb.u_result.capture = 1'b1;
    for (int k = 0; k < OPS; k++)
      mvu_tb.u_bundle.push(mac_rows01());
    mvu_tb.u_axi.stall    = 1'b1;
    mvu_tb.u_axi.beat_gap = 12;
    traffic = 1'b1;
    mvu_tb.u_axil.response_delay = 40;
    pending += 3;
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
        mvu_tb.u_axil.read(REG_STATUS, status, status_resp, status_done);
        pending--;
      end
    join_none
    while (!(mvu_tb.s_axil_rvalid && mvu_tb.u_result.seen_data.size() >= seen + 5 &&
             mvu_tb.u_axi.beat_edge.size() >= 2 && mvu_tb.u_axi.write_busy))
      sample_point();

    // assert mid-traffic
    mvu_tb.set_resets(1'b1, 1'b0, asserted);
    mvu_tb.u_axil.drop();
    mvu_tb.u_axil.response_delay = 0;
    repeat (2) @(negedge clk);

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
    if (status_done)
      fail("reset_cfg: a dropped AXI4-Lite read still got its response");

    // release; the AXI4 bursts run on
    mvu_tb.set_resets(1'b1, 1'b1, released);
    repeat (40) @(negedge clk);
    traffic = 1'b0;
    join_all();
    if (first_request <= released || first_request > released + 12)
      fail($sformatf("reset_cfg: AXI4-Lite read accepted %0d edges after the release, expected within 12 cycles",
                     first_request - released));
    collect_all(seen + OPS);
    mvu_tb.u_result.capture = 1'b0;
    mvu_tb.u_axi.stall    = 1'b0;
    mvu_tb.u_axi.beat_gap = 0;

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

    // ops in flight finish with the old SCAL, queued ones leave after the release with the reset value
    finished = 0;
    resumed  = 0;
    for (int k = 0; k < OPS; k++) begin
      value = mvu_tb.u_result.seen_data[seen + k];
      taken = mvu_tb.u_result.seen_edge[seen + k];
      leave = taken - 15;
      if (taken > asserted && taken <= released)
        finished++;
      if (leave > asserted && leave <= released)
        fail($sformatf("reset_cfg: op %0d left the queue at edge %0d, during the configuration reset", k, leave));
      if (leave <= asserted && value !== old_value)
        fail($sformatf("reset_cfg: op %0d in flight at the reset gave %016h, expected %016h", k, value, old_value));
      if (leave > released && value !== new_value)
        fail($sformatf("reset_cfg: op %0d issued after the release gave %016h, expected %016h", k, value, new_value));
      if (mvu_tb.u_bundle.sent_edge[base + k] > released)
        resumed++;
    end
    $display("[%0t] reset_cfg: asserted after edge %0d, released after edge %0d; %0d results during the reset, %0d bundles after, AXI4-Lite +%0d",
             $time, asserted, released, finished, resumed, first_request - released);
    if (finished == 0)
      fail("reset_cfg: no op in flight finished during the configuration reset");
    if (resumed == 0)
      fail("reset_cfg: no bundle accepted after the release");
    if (mvu_tb.u_bundle.sent_edge[mvu_tb.u_bundle.sent_count() - resumed] > released + 9)
      fail("reset_cfg: bundle_ready not high within 8 cycles of the release");

    // ACTIVE kept, so ops still read buffer 1 and AXI4 still reaches buffer 0
    mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b1, '0, 7, 3)));
    mvu_tb.u_result.expect_result(dot_result(vector_a, const_1, 1'b0, 0));
    mvu_tb.u_player.drain("reset_cfg");
    mvu_tb.u_player.vector_check(const_address(7), const_0);

    // the whole fill in buffer 0, and buffer 1 untouched
    for (int i = 0; i < 8; i++) begin
      mvu_tb.u_player.vector_check(const_address(40 + i), fill_words[i]);
      mvu_tb.u_bundle.push(bundle(mac_op(1'b1, 1'b0, 0, 1'b1, '0, 40 + i, 3)));
      mvu_tb.u_result.expect_result(dot_result(vector_a, kept_words[i], 1'b0, 0));
    end
    mvu_tb.u_player.drain("reset_cfg");
    $display("[%0t] reset_cfg: constant fill of 8 beats, %0d before the reset and %0d after, all in the inactive buffer",
             $time, beats_before, beats_after);
    mvu_tb.u_player.wait_idle("reset_cfg");

    split_across_reset();
  endtask

  // A bundle split on R1 whose first part leaves at the edge before a
  // configuration reset. Its second part leaves on the next edge all the same,
  // so the store in it takes row 5 as it was before the bundle.
  task automatic split_across_reset();
    logic [255:0] old_row;
    logic [255:0] new_row;
    logic [127:0] split;
    longint       asserted;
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

    // the reset falls a quarter cycle after the first part's E0
    base = mvu_tb.u_bundle.sent_count();
    seen = mvu_tb.u_result.seen_edge.size();
    mvu_tb.u_bundle.push(split);
    mvu_tb.u_result.expect_result(dot_result(vector_a, vector_b, 1'b0, 0));
    while (mvu_tb.u_bundle.sent_count() == base)
      @(negedge clk);
    mvu_tb.set_resets(1'b1, 1'b0, asserted);
    mvu_tb.u_axil.drop();
    repeat (16) @(negedge clk);
    mvu_tb.set_resets(1'b1, 1'b1, released);
    mvu_tb.u_player.drain("reset_cfg");
    mvu_tb.u_player.wait_idle("reset_cfg");

    first_part = mvu_tb.u_result.seen_edge[seen] - 15;
    $display("[%0t] reset_cfg: split bundle accepted at edge %0d, first part left at %0d, reset after edge %0d",
             $time, mvu_tb.u_bundle.sent_edge[base], first_part, asserted);
    if (first_part != asserted)
      fail($sformatf("reset_cfg: the split bundle's first part left at edge %0d, not at the edge %0d before the reset",
                     first_part, asserted));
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

  task automatic collect_all(input int count);
    int waited;
    waited = 0;
    while (mvu_tb.u_result.seen_data.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("reset_cfg: %0d of %0d results arrived", mvu_tb.u_result.seen_data.size(), count));
    end
  endtask

  // ------------------------------------------------------------------
  // Release orders
  // ------------------------------------------------------------------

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

    // both resets together, then the core released first
    mvu_tb.set_resets(1'b0, 1'b0, edge_number);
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
