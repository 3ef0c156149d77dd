# ------------------------------------------------------------------
# clock.tcl: top-level clock tree settings
# ------------------------------------------------------------------

# Each slice's clock pin is reached early by the slice's own insertion delay,
# as its Liberty view gives it, so that slice and top registers are balanced.
# The constant-memory clock pins hang on the register tree.
set clock(root_buffer)   $platform(cts_root)
set clock(buffers)       $platform(cts_buffers)
set clock(wire_layer)    M5
set clock(macro_pins)    {clk}
set clock(macro_masters) {fakeram7_256x256}
set clock(offtree_pins)  {u_clkrst.u_cfg_div.u_cell/CLK}

# Hold is repaired past zero for the same reason as in the slice: flat
# timing reads hold a few picoseconds worse than the level alone.
set clock(hold_buffers)  $platform(hold_buffers)
set clock(hold_margin)   6
