# ------------------------------------------------------------------
# clock.tcl: top-level clock tree settings
# ------------------------------------------------------------------

# The tree is built for the top's own registers. Each slice's clock pin is
# then driven from the root net through a BUFx12 at the root and as few more
# as keep each stretch within 130 um or cross a slice, and the top's
# registers wait behind buffers at the root until they meet the slices'
# registers (pin arrival plus the insertion of the slice's view). The gate of
# the divided clock is driven early from the tree by its own tree's delay.
# The constant-memory clock pins hang on the register tree.
set clock(root_buffer)       $platform(cts_root)
set clock(buffers)           $platform(cts_buffers)
set clock(wire_layer)        M5
set clock(macro_pins)        {clk}
set clock(macro_masters)     {fakeram7_256x256}
set clock(offtree_pins)      {u_clkrst.u_cfg_div.u_cell/CLK}
set clock(block_masters)     {mvu_slice}
set clock(block_pin)         clk
set clock(block_buffer)      BUFx12_ASAP7_75t_L
set clock(block_pad_buffer)  BUFx4_ASAP7_75t_L
set clock(block_hop)         130.0
set clock(early_pins)        {u_clkrst.u_cfg_div.u_cell/CLK cfg_clk}
set clock(block_tolerance)   10.0
set clock(root_delay_limit)  12

# Leaves that reach registers beyond a slice or a constant macro get a leaf
# buffer of their own there: 103 clock pins saw up to 246 ps of slew at TT
# on leaves that detoured round the slices (run second_pass).
set clock(split_masters)     {mvu_slice fakeram7_256x256}

# Hold is repaired past zero for the same reason as in the slice: flat
# timing reads hold a few picoseconds worse than the level alone.
set clock(hold_buffers)      $platform(hold_buffers)
set clock(hold_margin)       6

# The top's own scan chains are ordered by clock leaf once the tree is built,
# in 5 ps bins of arrival (flow/scan_order.tcl). In a clock-stage trial on
# the placement of run ninth_pass, 231 hops to a flop clocked over 5 ps later
# fell to none, scan hop length from 26.1 to 15.6 mm (110 placement buffers
# on scan nets swept), hold buffers from 3,515 to 2,693, and the stage ended
# at +47.5 ps setup where it had ended at +35.5 ps.
set clock(scan_order) 5

# Leaf clusters stay narrower than a channel, as in the slice. With the
# builder's own diameter a leaf of the transpose write clock reached
# col_wr_in registers on both sides of slice 3 from a buffer in the channel
# beyond it, and those registers came up to 105 ps after the registers'
# mean at the clock stage (run fifteenth_pass; 145.8 ps of
# port-register skew and a hold miss at col_wr_in[72] at sign-off in run
# fourteenth_pass). A leaf split beyond a macro is driven from the net
# above its leaf buffer, so that its registers keep their depth.
set clock(cluster_diameter)  15
set clock(split_from_parent) 1

# No tree buffer drives registers farther apart than the leaf bound: a leaf
# cluster of 15 um diameter has clock pins within a box of 30 um
# half-perimeter, and each group of registers within that span on a wider
# leaf or split net gets a buffer of its own, driven from the net above
# (flow/clock_leaves.tcl). The split beyond a macro had put one buffer at the
# centre of all the far registers of a transpose write leaf, and its
# col_wr_in registers at x = 248 and 374 um came 70 ps after the registers'
# mean on the extracted routes (run sixteenth_pass).
set clock(leaf_span) 30
