// ------------------------------------------------------------------
// chain.v: four-flop scan chain with a forked scan-out path
// ------------------------------------------------------------------

module scan_chain (
  input        clk,
  input        scan_enable,
  input  [0:0] scan_in,
  output [0:0] scan_out,
  input  [2:0] data_in,
  output [2:0] data_out
);

  wire clock_leaf_1;
  wire clock_leaf_2;
  wire clock_leaf_2_root;
  wire clock_leaf_3;
  wire clock_leaf_3_root;
  wire clock_leaf_3_middle;
  wire flop_0_qn;
  wire flop_2_qn;
  wire flop_3_qn;
  wire tail_a;

  // Clock leaves, each one buffer deeper than the last
  BUFx4_ASAP7_75t_L leaf_1_buffer_0 (
    .A(clk),
    .Y(clock_leaf_1)
  );

  BUFx4_ASAP7_75t_L leaf_2_buffer_0 (
    .A(clk),
    .Y(clock_leaf_2_root)
  );

  BUFx4_ASAP7_75t_L leaf_2_buffer_1 (
    .A(clock_leaf_2_root),
    .Y(clock_leaf_2)
  );

  BUFx4_ASAP7_75t_L leaf_3_buffer_0 (
    .A(clk),
    .Y(clock_leaf_3_root)
  );

  BUFx4_ASAP7_75t_L leaf_3_buffer_1 (
    .A(clock_leaf_3_root),
    .Y(clock_leaf_3_middle)
  );

  BUFx4_ASAP7_75t_L leaf_3_buffer_2 (
    .A(clock_leaf_3_middle),
    .Y(clock_leaf_3)
  );

  // Chain in order of location, earliest clock first
  SDFHx1_ASAP7_75t_L flop_0 (
    .CLK(clk),
    .D(data_in[0]),
    .SE(scan_enable),
    .SI(scan_in[0]),
    .QN(flop_0_qn)
  );

  SDFHx1_ASAP7_75t_L flop_1 (
    .CLK(clock_leaf_1),
    .D(data_in[1]),
    .SE(scan_enable),
    .SI(flop_0_qn),
    .QN(data_out[2])
  );

  SDFHx1_ASAP7_75t_L flop_2 (
    .CLK(clock_leaf_2),
    .D(data_in[2]),
    .SE(scan_enable),
    .SI(data_out[2]),
    .QN(flop_2_qn)
  );

  SDFHx1_ASAP7_75t_L flop_3 (
    .CLK(clock_leaf_3),
    .D(data_out[2]),
    .SE(scan_enable),
    .SI(flop_2_qn),
    .QN(flop_3_qn)
  );

  // Scan-out path, forked to logic after its second buffer
  BUFx2_ASAP7_75t_L tail_buffer_a (
    .A(flop_3_qn),
    .Y(tail_a)
  );

  BUFx2_ASAP7_75t_L tail_buffer_b (
    .A(tail_a),
    .Y(scan_out[0])
  );

  INVx1_ASAP7_75t_L logic_inverter_3 (
    .A(scan_out[0]),
    .Y(data_out[0])
  );

  // Logic on the first flop, which the new order puts last
  INVx1_ASAP7_75t_L logic_inverter_0 (
    .A(flop_0_qn),
    .Y(data_out[1])
  );

endmodule
