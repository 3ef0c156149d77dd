// ------------------------------------------------------------------
// mvu_pkg.sv: shared sizes and op encodings
// ------------------------------------------------------------------

package mvu_pkg;

  // The encodings are listed whole, so not every code is used.
  /* verilator lint_off UNUSEDPARAM */

  // Sizing
  localparam int MULTS_PER_LANE = 3;
  localparam int LANES          = 8;
  localparam int SLICES         = 4;
  localparam int ELEM_BITS      = 32;
  localparam int ACC_BITS       = 40;
  localparam int SUM2_BITS      = 41;
  localparam int SUM4_BITS      = 42;
  localparam int SUM8_BITS      = 43;
  localparam int RESULT_ROWS    = 4;
  localparam int RESULT_DEPTH   = 8;

  // Matrix op codes
  localparam logic [3:0] MOP_NOP  = 4'd0;
  localparam logic [3:0] MOP_MAC  = 4'd1;
  localparam logic [3:0] MOP_MOV  = 4'd2;
  localparam logic [3:0] MOP_MOVR = 4'd3;

  // Load/store op codes
  localparam logic [2:0] LSOP_NOP = 3'd0;
  localparam logic [2:0] LSOP_LD  = 3'd1;
  localparam logic [2:0] LSOP_ST  = 3'd2;
  localparam logic [2:0] LSOP_STM = 3'd3;

  // Write-back modes
  localparam logic [1:0] WR_NONE   = 2'd0;
  localparam logic [1:0] WR_LANES  = 2'd1;
  localparam logic [1:0] WR_REDUCE = 2'd2;
  localparam logic [1:0] WR_SCALAR = 2'd3;

  // W data sources
  localparam logic [1:0] WSRC_BANK = 2'd0;
  localparam logic [1:0] WSRC_R1   = 2'd1;
  localparam logic [1:0] WSRC_RR   = 2'd2;

  // Top level
  localparam logic [31:0] ID_VALUE     = 32'h4D56_5501;
  localparam int          MREG_HOLD    = 5;
  localparam int          RROW_HOLD    = 11;
  localparam int          LAST_STAGE   = 14;
  localparam int          SWAP_WAIT    = 4;
  localparam int          BANK_WAIT    = 16;

  // AXI responses and burst type
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;
  localparam logic [1:0]  BURST_INCR   = 2'b01;

  /* verilator lint_on UNUSEDPARAM */

  // Sub-matrix size from a grain code (code 3 acts as code 0)
  function automatic int unsigned grain_size(input logic [1:0] grain);
    case (grain)
      2'd1:    return 4;
      2'd2:    return 2;
      default: return 8;
    endcase
  endfunction

endpackage
