// ------------------------------------------------------------------
// leaf.v: one clock leaf buffer that drives two groups of registers far apart
// ------------------------------------------------------------------
// A second buffer drives two clock gates as far apart, each with a register
// of its own behind it.

module clock_leaf (
  input        clk,
  input  [7:0] data_in,
  output [7:0] data_out,
  input  [1:0] gate_enable,
  input        gate_test,
  input  [1:0] gated_in,
  output [1:0] gated_out
);

  wire clock_root;
  wire clock_leaf;
  wire gate_leaf;
  wire [1:0] gated_clock;

  BUFx12_ASAP7_75t_L root_buffer (
    .A(clk),
    .Y(clock_root)
  );

  BUFx4_ASAP7_75t_L leaf_buffer (
    .A(clock_root),
    .Y(clock_leaf)
  );

  DFFHQNx1_ASAP7_75t_L flop_0 (
    .CLK(clock_leaf),
    .D(data_in[0]),
    .QN(data_out[0])
  );

  DFFHQNx1_ASAP7_75t_L flop_1 (
    .CLK(clock_leaf),
    .D(data_in[1]),
    .QN(data_out[1])
  );

  DFFHQNx1_ASAP7_75t_L flop_2 (
    .CLK(clock_leaf),
    .D(data_in[2]),
    .QN(data_out[2])
  );

  DFFHQNx1_ASAP7_75t_L flop_3 (
    .CLK(clock_leaf),
    .D(data_in[3]),
    .QN(data_out[3])
  );

  DFFHQNx1_ASAP7_75t_L flop_4 (
    .CLK(clock_leaf),
    .D(data_in[4]),
    .QN(data_out[4])
  );

  DFFHQNx1_ASAP7_75t_L flop_5 (
    .CLK(clock_leaf),
    .D(data_in[5]),
    .QN(data_out[5])
  );

  DFFHQNx1_ASAP7_75t_L flop_6 (
    .CLK(clock_leaf),
    .D(data_in[6]),
    .QN(data_out[6])
  );

  DFFHQNx1_ASAP7_75t_L flop_7 (
    .CLK(clock_leaf),
    .D(data_in[7]),
    .QN(data_out[7])
  );

  BUFx4_ASAP7_75t_L gate_buffer (
    .A(clock_root),
    .Y(gate_leaf)
  );

  ICGx1_ASAP7_75t_L gate_0 (
    .CLK(gate_leaf),
    .ENA(gate_enable[0]),
    .SE(gate_test),
    .GCLK(gated_clock[0])
  );

  DFFHQNx1_ASAP7_75t_L gated_flop_0 (
    .CLK(gated_clock[0]),
    .D(gated_in[0]),
    .QN(gated_out[0])
  );

  ICGx1_ASAP7_75t_L gate_1 (
    .CLK(gate_leaf),
    .ENA(gate_enable[1]),
    .SE(gate_test),
    .GCLK(gated_clock[1])
  );

  DFFHQNx1_ASAP7_75t_L gated_flop_1 (
    .CLK(gated_clock[1]),
    .D(gated_in[1]),
    .QN(gated_out[1])
  );

endmodule
