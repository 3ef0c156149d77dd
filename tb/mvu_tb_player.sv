// ------------------------------------------------------------------
// mvu_tb_player.sv: case file player and host operations
// ------------------------------------------------------------------

module mvu_tb_player (
  input logic clk
);

  import mvu_tb_pkg::*;

  localparam int MAX_RECORDS   = 32768;
  localparam int DRAIN_CYCLES  = 5000;
  localparam int STATUS_POLLS  = 200;

  logic [511:0] records[MAX_RECORDS];
  int           axi_jobs[$];
  int           axil_jobs[$];
  bit           axi_active   = 1'b0;
  bit           axil_active  = 1'b0;
  int           window_first = -1;
  int           window_last  = -1;
  bit           word_checked[4][256];

  // ------------------------------------------------------------------
  // Host operations
  // ------------------------------------------------------------------

  function automatic bit drained();
    return mvu_tb.u_bundle.drained() && mvu_tb.u_result.drained() && axi_jobs.size() == 0 && !axi_active &&
           axil_jobs.size() == 0 && !axil_active && !mvu_tb.u_axi.write_busy && !mvu_tb.u_axi.read_busy &&
           !mvu_tb.u_axil.busy();
  endfunction

  task automatic drain(input string where);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_CYCLES)
        fail($sformatf("%s: traffic stalled (bundles %0d left, results %0d expected, AXI4 %0d jobs, AXI4-Lite %0d jobs)",
                       where, mvu_tb.u_bundle.waiting.size(), mvu_tb.u_result.expected.size(),
                       axi_jobs.size() + int'(axi_active), axil_jobs.size() + int'(axil_active)));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] expected_resp = RESP_OKAY);
    logic [1:0] resp;
    bit         done;
    mvu_tb.u_axil.write(addr, data, strb, resp, done);
    if (!done)
      fail($sformatf("AXI4-Lite write of %03h dropped", addr));
    if (resp !== expected_resp)
      fail($sformatf("AXI4-Lite write of %03h: BRESP %0d, expected %0d", addr, resp, expected_resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    mvu_tb.u_axil.read(addr, data, resp, done);
    if (!done)
      fail($sformatf("AXI4-Lite read of %03h dropped", addr));
    if (resp !== RESP_OKAY)
      fail($sformatf("AXI4-Lite read of %03h: RRESP %0d", addr, resp));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("register %03h reads %08h, expected %08h", addr, data, expected));
  endtask

  // Polls STATUS until IDLE reads 1.
  task automatic wait_idle(input string where);
    logic [31:0] status;
    int          polls;
    status = '0;
    polls  = 0;
    while (!status[0]) begin
      reg_read(REG_STATUS, status);
      polls++;
      if (polls > STATUS_POLLS)
        fail($sformatf("%s: STATUS.IDLE never read 1", where));
    end
  endtask

  task automatic vector_write(input logic [15:0] addr, input logic [255:0] data);
    logic [255:0] beats[$];
    logic [31:0]  strobes[$];
    logic [1:0]   resp;
    bit           done;
    beats.push_back(data);
    strobes.push_back('1);
    mvu_tb.u_axi.write_burst(4'h0, addr, 8'd0, 3'd5, BURST_INCR, beats, strobes, resp, done);
    if (!done || resp !== RESP_OKAY)
      fail($sformatf("AXI4 write of %04h: done %0b BRESP %0d", addr, done, resp));
  endtask

  task automatic vector_read(input logic [15:0] addr, output logic [255:0] data);
    logic [255:0] beats[$];
    logic [1:0]   resps[$];
    bit           done;
    mvu_tb.u_axi.read_burst(4'h0, addr, 8'd0, 3'd5, BURST_INCR, beats, resps, done);
    if (!done || resps[0] !== RESP_OKAY)
      fail($sformatf("AXI4 read of %04h: done %0b RRESP %0d", addr, done, resps[0]));
    data = beats[0];
  endtask

  task automatic vector_check(input logic [15:0] addr, input logic [255:0] expected);
    logic [255:0] data;
    vector_read(addr, data);
    if (data !== expected)
      fail($sformatf("AXI4 read of %04h: %064h, expected %064h", addr, data, expected));
  endtask

  // Places a in row 0 and b in row 1 of the register matrix through bank 3.
  task automatic load_rows(input logic [255:0] a, input logic [255:0] b);
    vector_write(vm_address(3, 0), a);
    vector_write(vm_address(3, 1), b);
    mvu_tb.u_bundle.push(bundle('0, load_op(3, 0, access_field(1'b0, 2'd0, 0)),
                                load_op(3, 1, access_field(1'b0, 2'd0, 1))));
    drain("row loads");
    wait_idle("row loads");
  endtask

  // ------------------------------------------------------------------
  // AXI4 engine
  // ------------------------------------------------------------------

  task automatic axi_job(input int index);
    logic [511:0] header;
    logic [255:0] data[$];
    logic [31:0]  strb[$];
    logic [1:0]   resps[$];
    logic [1:0]   resp;
    bit           done;
    int           beats;

    header = records[index];
    beats  = int'(header[27:20]) + 1;
    if (header[511:504] == REC_AXI_AW) begin
      for (int i = 1; i <= beats; i++) begin
        data.push_back(records[index + i][255:0]);
        strb.push_back(records[index + i][287:256]);
      end
      mvu_tb.u_axi.write_burst(header[3:0], header[19:4], header[27:20], header[30:28], header[33:32],
                               data, strb, resp, done);
      if (!done)
        fail($sformatf("record %0d: AXI4 write burst dropped", index));
      if (resp !== header[41:40])
        fail($sformatf("record %0d: AXI4 write to %04h got BRESP %0d, expected %0d",
                       index, header[19:4], resp, header[41:40]));
    end else begin
      mvu_tb.u_axi.read_burst(header[3:0], header[19:4], header[27:20], header[30:28], header[33:32],
                              data, resps, done);
      if (!done)
        fail($sformatf("record %0d: AXI4 read burst dropped", index));
      for (int i = 0; i < beats; i++) begin
        if (data[i] !== records[index + 1 + i][255:0] || resps[i] !== records[index + 1 + i][257:256])
          fail($sformatf("record %0d: AXI4 read of %04h beat %0d got %064h RRESP %0d, expected %064h RRESP %0d",
                         index + 1 + i, header[19:4], i, data[i], resps[i], records[index + 1 + i][255:0],
                         records[index + 1 + i][257:256]));
        // whole-word INCR beats of vector memory, as the workload drains them
        if (header[33:32] == BURST_INCR && header[30:28] == 3'd5 && !header[19] && header[8:4] == 5'd0 &&
            int'(header[16:9]) + i < 256)
          word_checked[header[18:17]][int'(header[16:9]) + i] = 1'b1;
      end
    end
  endtask

  always begin
    @(negedge clk);
    if (axi_jobs.size() > 0) begin
      axi_active = 1'b1;
      axi_job(axi_jobs.pop_front());
      axi_active = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // AXI4-Lite engine
  // ------------------------------------------------------------------

  task automatic axil_job(input int index);
    logic [511:0] rec;
    logic [31:0]  data;
    logic [1:0]   resp;
    bit           done;

    rec = records[index];
    if (rec[511:504] == REC_AXIL_WR) begin
      mvu_tb.u_axil.write(rec[11:0], rec[43:12], rec[47:44], resp, done);
      if (!done)
        fail($sformatf("record %0d: AXI4-Lite write dropped", index));
      if (resp !== rec[49:48])
        fail($sformatf("record %0d: AXI4-Lite write of %03h got BRESP %0d, expected %0d",
                       index, rec[11:0], resp, rec[49:48]));
    end else begin
      mvu_tb.u_axil.read(rec[11:0], data, resp, done);
      if (!done)
        fail($sformatf("record %0d: AXI4-Lite read dropped", index));
      if (data !== rec[43:12] || resp !== rec[45:44])
        fail($sformatf("record %0d: AXI4-Lite read of %03h got %08h RRESP %0d, expected %08h RRESP %0d",
                       index, rec[11:0], data, resp, rec[43:12], rec[45:44]));
    end
  endtask

  always begin
    @(negedge clk);
    if (axil_jobs.size() > 0) begin
      axil_active = 1'b1;
      axil_job(axil_jobs.pop_front());
      axil_active = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Case file
  // ------------------------------------------------------------------

  // Records between two barriers go to the engines at once and run side by side.
  task automatic play(input string name);
    string        path;
    int           file;
    int           index;
    int           beats;
    logic [511:0] rec;
    logic [7:0]   kind;

    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0)
      fail({"case file ", path, " is missing"});
    $fclose(file);
    for (int i = 0; i < MAX_RECORDS; i++)
      records[i] = '0;
    records[MAX_RECORDS - 1] = {8'hFF, 504'd0};
    $readmemh(path, records);
    $display("[%0t] playing %s", $time, path);

    index = 0;
    forever begin
      if (index >= MAX_RECORDS - 1)
        fail({path, ": no END record"});
      rec  = records[index];
      kind = rec[511:504];
      case (kind)
        REC_END: begin
          drain({path, " at END"});
          return;
        end
        REC_BUNDLE: begin
          if (rec[128] && window_first >= 0 && window_last < 0)
            fail($sformatf("%s: record %0d asks for an idle cycle inside the throughput window", path, index));
          mvu_tb.u_bundle.push(rec[127:0], rec[128]);
        end
        REC_RESULT:
          mvu_tb.u_result.expect_result(rec[63:0]);
        REC_AXI_AW, REC_AXI_AR: begin
          beats = int'(rec[27:20]) + 1;
          for (int i = 1; i <= beats; i++)
            if (records[index + i][511:504] != (kind == REC_AXI_AW ? REC_AXI_W : REC_AXI_R))
              fail($sformatf("%s: record %0d: burst of %0d beats is followed by a record of kind %02h",
                             path, index, beats, records[index + i][511:504]));
          axi_jobs.push_back(index);
          index += beats;
        end
        REC_AXIL_WR, REC_AXIL_RD:
          axil_jobs.push_back(index);
        REC_WAIT_IDLE: begin
          drain($sformatf("%s record %0d", path, index));
          wait_idle($sformatf("%s record %0d", path, index));
        end
        REC_WAIT: begin
          drain($sformatf("%s record %0d", path, index));
          wait_cycles(int'(rec[31:0]));
        end
        REC_MARK: begin
          if (rec[7:0] == 8'd1)
            window_first = mvu_tb.u_bundle.pushed;
          else if (rec[7:0] == 8'd2)
            window_last = mvu_tb.u_bundle.pushed - 1;
          else
            fail($sformatf("%s: record %0d: unknown marker %0d", path, index, rec[7:0]));
        end
        default:
          fail($sformatf("%s: record %0d: unknown kind %02h", path, index, kind));
      endcase
      index++;
    end
  endtask

endmodule
