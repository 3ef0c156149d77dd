// ------------------------------------------------------------------
// mvu_tb_pkg.sv: testbench encodings, arithmetic and verdicts
// ------------------------------------------------------------------

package mvu_tb_pkg;

  // ------------------------------------------------------------------
  // Case records
  // ------------------------------------------------------------------

  localparam logic [7:0] REC_END       = 8'h00;
  localparam logic [7:0] REC_BUNDLE    = 8'h01;
  localparam logic [7:0] REC_RESULT    = 8'h02;
  localparam logic [7:0] REC_AXI_AW    = 8'h03;
  localparam logic [7:0] REC_AXI_W     = 8'h04;
  localparam logic [7:0] REC_AXI_AR    = 8'h05;
  localparam logic [7:0] REC_AXI_R     = 8'h06;
  localparam logic [7:0] REC_AXIL_WR   = 8'h07;
  localparam logic [7:0] REC_AXIL_RD   = 8'h08;
  localparam logic [7:0] REC_WAIT_IDLE = 8'h09;
  localparam logic [7:0] REC_WAIT      = 8'h0A;
  localparam logic [7:0] REC_MARK      = 8'h0B;

  // ------------------------------------------------------------------
  // Registers and responses
  // ------------------------------------------------------------------

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_SCALE  = 12'h004;
  localparam logic [11:0] REG_CBUF   = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;

  localparam logic [31:0] ID_VALUE   = 32'h4D56_5501;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [1:0]  BURST_INCR = 2'b01;

  // ------------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------------

  task automatic fail(input string message);
    $display("[%0t] ERROR: %s", $time, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  function automatic real period_ns();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.25;
    return period;
  endfunction

  // ------------------------------------------------------------------
  // Op encodings
  // ------------------------------------------------------------------

  function automatic logic [5:0] access_field(input bit column, input logic [1:0] grain, input int index);
    return {index[2:0], grain, column};
  endfunction

  function automatic logic [47:0] mac_op(input bit clr, input bit conj, input int ra, input bit bsel,
                                         input logic [5:0] src, input int caddr, input int wr,
                                         input int rgrain = 0, input int rpos = 0, input int rr = 0);
    logic [47:0] op;
    op        = '0;
    op[3:0]   = 4'd1;
    op[4]     = clr;
    op[5]     = conj;
    op[8:6]   = ra[2:0];
    op[9]     = bsel;
    op[15:10] = src;
    op[23:16] = caddr[7:0];
    op[25:24] = wr[1:0];
    op[27:26] = rgrain[1:0];
    op[30:28] = rpos[2:0];
    op[32:31] = rr[1:0];
    return op;
  endfunction

  function automatic logic [39:0] load_op(input int bank, input int addr, input logic [5:0] acc);
    logic [39:0] op;
    op        = '0;
    op[2:0]   = 3'd1;
    op[4:3]   = bank[1:0];
    op[12:5]  = addr[7:0];
    op[18:13] = acc;
    return op;
  endfunction

  function automatic logic [39:0] store_matrix_op(input int bank, input int addr, input int row);
    logic [39:0] op;
    op        = '0;
    op[2:0]   = 3'd3;
    op[4:3]   = bank[1:0];
    op[12:5]  = addr[7:0];
    op[18:16] = row[2:0];
    return op;
  endfunction

  function automatic logic [39:0] store_result_op(input int bank, input int addr, input int rr);
    logic [39:0] op;
    op        = '0;
    op[2:0]   = 3'd2;
    op[4:3]   = bank[1:0];
    op[12:5]  = addr[7:0];
    op[20:19] = rr[1:0];
    return op;
  endfunction

  function automatic logic [127:0] bundle(input logic [47:0] matrix, input logic [39:0] slot0 = '0,
                                          input logic [39:0] slot1 = '0);
    return {slot1, slot0, matrix};
  endfunction

  // ------------------------------------------------------------------
  // Bundle parts
  // ------------------------------------------------------------------

  // Shared resources in bit order: R1, W, result-row read port, banks 0 to 3.
  function automatic logic [6:0] slot_resources(input logic [39:0] op);
    logic [6:0] used;
    used = '0;
    case (op[2:0])
      3'd1: used = 7'b0000010;
      3'd2: used = 7'b0000100;
      3'd3: used = 7'b0000001;
      default: return '0;
    endcase
    used[3 + op[4:3]] = 1'b1;
    return used;
  endfunction

  // Number of parts in which a bundle leaves the queue.
  function automatic int bundle_parts(input logic [127:0] data);
    logic [6:0] used;
    logic [6:0] need;
    int         parts;
    used = '0;
    case (data[3:0])
      4'd1: used = data[9] ? 7'b0000000 : 7'b0000001;
      4'd2: used = 7'b0000011;
      4'd3: used = 7'b0000110;
      default: used = '0;
    endcase
    parts = 1;
    for (int slot = 0; slot < 2; slot++) begin
      need = slot_resources(data[48 + 40 * slot +: 40]);
      if ((need & used) != '0) begin
        parts++;
        used = need;
      end else begin
        used |= need;
      end
    end
    return parts;
  endfunction

  function automatic logic [15:0] vm_address(input int bank, input int row);
    return 16'((bank << 13) | (row << 5));
  endfunction

  function automatic logic [15:0] const_address(input int row);
    return 16'(16'h8000 | (row << 5));
  endfunction

  // ------------------------------------------------------------------
  // Complex arithmetic
  // ------------------------------------------------------------------

  function automatic logic [31:0] element(input int real_part, input int imag_part);
    return {imag_part[15:0], real_part[15:0]};
  endfunction

  function automatic longint part_real(input logic [31:0] value);
    return longint'($signed(value[15:0]));
  endfunction

  function automatic longint part_imag(input logic [31:0] value);
    return longint'($signed(value[31:16]));
  endfunction

  // Element m is (real_base + m*real_step) + j(imag_base + m*imag_step).
  function automatic logic [255:0] ramp(input int real_base, input int real_step,
                                        input int imag_base, input int imag_step);
    logic [255:0] vector;
    for (int m = 0; m < 8; m++)
      vector[32*m +: 32] = element(real_base + m * real_step, imag_base + m * imag_step);
    return vector;
  endfunction

  // Rounds half up and saturates to 32 bits.
  function automatic logic [31:0] round32(input longint value, input int shift);
    longint shifted;
    shifted = value;
    if (shift > 0)
      shifted = (shifted + (longint'(1) << (shift - 1))) >>> shift;
    if (shifted > 64'sd2147483647)
      shifted = 64'sd2147483647;
    if (shifted < -64'sd2147483648)
      shifted = -64'sd2147483648;
    return shifted[31:0];
  endfunction

  // Rounds half up and saturates to 16 bits.
  function automatic logic [15:0] round16(input longint value, input int shift);
    longint shifted;
    shifted = value;
    if (shift > 0)
      shifted = (shifted + (longint'(1) << (shift - 1))) >>> shift;
    if (shifted > 64'sd32767)
      shifted = 64'sd32767;
    if (shifted < -64'sd32768)
      shifted = -64'sd32768;
    return shifted[15:0];
  endfunction

  // Lane write-back of a MAC with clr set: RR[m] is the rounded a[m]*b[m].
  function automatic logic [255:0] lane_result(input logic [255:0] a, input logic [255:0] b,
                                               input bit conj, input int shift);
    logic [255:0] row;
    longint       ar;
    longint       aq;
    longint       br;
    longint       bq;
    for (int m = 0; m < 8; m++) begin
      ar = part_real(a[32*m +: 32]);
      aq = part_imag(a[32*m +: 32]);
      br = part_real(b[32*m +: 32]);
      bq = part_imag(b[32*m +: 32]);
      if (conj)
        row[32*m +: 32] = {round16(ar * bq - aq * br, shift), round16(ar * br + aq * bq, shift)};
      else
        row[32*m +: 32] = {round16(ar * bq + aq * br, shift), round16(ar * br - aq * bq, shift)};
    end
    return row;
  endfunction

  // Scalar write-back of a MAC with clr set: the rounded sum over all lanes of a[m]*b[m].
  function automatic logic [63:0] dot_result(input logic [255:0] a, input logic [255:0] b,
                                             input bit conj, input int shift, input int times = 1);
    longint sum_real;
    longint sum_imag;
    longint ar;
    longint aq;
    longint br;
    longint bq;
    sum_real = 0;
    sum_imag = 0;
    for (int m = 0; m < 8; m++) begin
      ar = part_real(a[32*m +: 32]);
      aq = part_imag(a[32*m +: 32]);
      br = part_real(b[32*m +: 32]);
      bq = part_imag(b[32*m +: 32]);
      if (conj) begin
        sum_real += ar * br + aq * bq;
        sum_imag += ar * bq - aq * br;
      end else begin
        sum_real += ar * br - aq * bq;
        sum_imag += ar * bq + aq * br;
      end
    end
    return {round32(sum_imag * times, shift), round32(sum_real * times, shift)};
  endfunction

endpackage
