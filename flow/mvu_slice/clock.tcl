# ------------------------------------------------------------------
# clock.tcl: lane slice clock tree settings
# ------------------------------------------------------------------

# The tree is estimated on M5 and built of LVT buffers. The banks' clock pins
# hang on the register tree rather than on a macro tree of their own, so that
# their hold repair stays small.
set clock(root_buffer)   $platform(cts_root)
set clock(buffers)       $platform(cts_buffers)
set clock(wire_layer)    M5
set clock(macro_pins)    {clk}
set clock(macro_masters) {fakeram_256x64}

# Leaf clusters stay narrower than a bank. With the builder's own choice of
# 50 um, a leaf of a bank port's clock reached registers on both sides of
# the inner bank column, and its pins saw 159 ps of slew at TT.
set clock(cluster_diameter) 15

# Hold is repaired past zero because the flat timing of both levels reads
# hold inside the slice a few picoseconds worse than the slice alone.
set clock(hold_buffers)  $platform(hold_buffers)
set clock(hold_margin)   6
