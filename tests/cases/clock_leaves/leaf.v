// ------------------------------------------------------------------
// leaf.v: one clock leaf buffer that drives two groups of registers far apart
// ------------------------------------------------------------------

module clock_leaf (
  input        clk,
  input  [7:0] data_in,
  output [7:0] data_out
);

  wire clock_root;
  wire clock_leaf;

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

endmodule
