// ------------------------------------------------------------------
// mvu_tb_result.sv: scalar result sink and scoreboard
// ------------------------------------------------------------------

module mvu_tb_result (
  input  logic        clk,
  input  longint      cycle,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  output logic        result_ready
);

  import mvu_tb_pkg::*;

  localparam int READY_HIGH  = 0;
  localparam int READY_LOW   = 1;
  localparam int READY_STALL = 2;

  logic [63:0] expected[$];
  logic [63:0] seen_data[$];
  longint      seen_edge[$];
  logic        ready_at[longint];
  int          ready_mode   = READY_HIGH;
  bit          armed        = 1'b0;
  bit          capture      = 1'b0;
  int          checked      = 0;
  logic [15:0] lfsr         = 16'hB5A3;
  real         sample_delay = 0.5;

  initial begin
    result_ready = 1'b1;
    sample_delay = 0.4 * period_ns();
  end

  task automatic expect_result(input logic [63:0] value);
    expected.push_back(value);
  endtask

  // Called right after a core reset is asserted: results in flight are dropped.
  task automatic flush();
    expected.delete();
  endtask

  function automatic bit drained();
    return expected.size() == 0;
  endfunction

  always begin
    @(negedge clk);
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (ready_mode)
      READY_LOW:   result_ready = 1'b0;
      READY_STALL: result_ready = lfsr[1:0] != 2'b00;
      default:     result_ready = 1'b1;
    endcase

    #(sample_delay);
    ready_at[cycle + 1] = result_ready;
    if (armed && result_valid && result_ready) begin
      seen_data.push_back(result_data);
      seen_edge.push_back(cycle + 1);
      if (!capture) begin
        if (expected.size() == 0)
          fail($sformatf("unexpected result %016h at edge %0d", result_data, cycle + 1));
        else if (result_data !== expected[0])
          fail($sformatf("result %0d mismatch: got %016h, expected %016h", checked, result_data, expected[0]));
        else
          void'(expected.pop_front());
        checked++;
      end
    end
  end

endmodule
