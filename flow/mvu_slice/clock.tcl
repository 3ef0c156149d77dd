# ------------------------------------------------------------------
# clock.tcl: lane slice clock tree settings
# ------------------------------------------------------------------

# The tree is estimated on M5 and built of LVT buffers. The banks' clock pins
# stay off the builder's tree and are clocked from the root net ahead of it,
# through a branch buffer and a buffer beside each bank, so that they arrive
# before the gated write registers that feed them.
set clock(root_buffer)   $platform(cts_root)
set clock(buffers)       $platform(cts_buffers)
set clock(wire_layer)    M5
set clock(macro_pins)    {clk}
set clock(macro_masters) {fakeram_256x64}
set clock(macro_branch)  {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Leaf clusters stay narrower than a bank. With the builder's own choice of
# 50 um, a leaf of a bank port's clock reached registers on both sides of
# the inner bank column, and its pins saw 159 ps of slew at TT.
set clock(cluster_diameter) 15

# That leaf still reached both sides of the inner bank column, and its far
# pins saw 186 ps at TT (run second_pass). Registers beyond a bank from their
# leaf buffer get a leaf buffer of their own among them.
set clock(split_masters) {fakeram_256x64}

# The split buffer is driven from the net above the leaf's driver, so that
# the registers beyond a bank keep their depth in the tree (port registers
# behind split buffers stood up to 48 ps after the registers' mean at SS in
# run ninth_pass).
set clock(split_from_parent) 1

# The column write registers' gate is driven one tree level earlier. Behind
# it the 256 registers stood 17.1 ps after the registers' mean at FF (up to
# 27.8 ps), and their paths from col_wr_in took 1,045 of the clock stage's
# 1,726 hold buffers beside the pin wall (run eleventh_pass).
set clock(early_gates) {u_regcol.u_w_vector_gate.u_cell}

# Hold is repaired past zero because the flat timing of both levels reads
# hold inside the slice a few picoseconds worse than the slice alone. With
# 6 ps, sign-off still read -8.0 ps at FF on three scan paths (run
# second_pass).
set clock(hold_buffers)  $platform(hold_buffers)
set clock(hold_margin)   10

# Scan chains are ordered by clock leaf once the tree is built, in 5 ps bins
# of arrival (flow/scan_order.tcl). With ideal clocks the scan inputs have
# 16.5 ps of hold slack at FF (median) against the 10 ps hold margin, so
# chain neighbours on different leaves took 1,592 of the 3,201 hold buffers
# of run ninth_pass. On the placement of the closing commit the clock stage
# placed 1,726 hold buffers with the order and 2,932 without, at the same
# setup slack (+88.6 ps), for 11.3 mm more scan wire.
set clock(scan_order) 5

# Hold buffers are legalized with one free site on each side
# (apply_hold_padding in flow/common.tcl).
set clock(hold_padding) 1
