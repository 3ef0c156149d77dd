// ------------------------------------------------------------------
// mvu_tb_bundle.sv: bundle port driver and acceptance log
// ------------------------------------------------------------------

module mvu_tb_bundle (
  input  logic         clk,
  input  longint       cycle,
  input  logic         bundle_ready,
  output logic         bundle_valid,
  output logic [127:0] bundle_data
);

  import mvu_tb_pkg::*;

  // Entry bit 128 asks for one idle cycle ahead of the bundle.
  logic [128:0] waiting[$];
  logic [127:0] sent_data[$];
  longint       sent_edge[$];
  logic         ready_at[longint];
  int           pushed       = 0;
  int           idle_cycles  = 1;
  bit           accepted     = 1'b0;
  real          sample_delay = 0.5;

  initial begin
    bundle_valid = 1'b0;
    bundle_data  = '0;
    sample_delay = 0.4 * period_ns();
  end

  task automatic push(input logic [127:0] data, input bit gap = 1'b0);
    waiting.push_back({gap, data});
    pushed++;
  endtask

  function automatic bit drained();
    return waiting.size() == 0 && !bundle_valid;
  endfunction

  function automatic int sent_count();
    return sent_edge.size();
  endfunction

  // Called right after a core reset is asserted: what was queued is dropped.
  task automatic flush();
    waiting.delete();
    bundle_valid = 1'b0;
    accepted     = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Drive at the falling edge, sample just before the rising edge
  // ------------------------------------------------------------------

  always begin
    logic         next_valid;
    logic [127:0] next_data;

    @(negedge clk);
    next_valid = bundle_valid && !accepted;
    next_data  = bundle_data;
    if (accepted)
      void'(waiting.pop_front());
    accepted = 1'b0;
    if (!next_valid && waiting.size() > 0 && (!waiting[0][128] || idle_cycles > 0)) begin
      next_valid = 1'b1;
      next_data  = waiting[0][127:0];
    end
    if (next_valid)
      idle_cycles = 0;
    else
      idle_cycles++;
    bundle_valid = next_valid;
    bundle_data  = next_data;

    #(sample_delay);
    ready_at[cycle + 1] = bundle_ready;
    if (bundle_valid && bundle_ready) begin
      accepted = 1'b1;
      sent_data.push_back(bundle_data);
      sent_edge.push_back(cycle + 1);
    end
  end

endmodule
