# ------------------------------------------------------------------
# mvu_slice.limits.toml: sign-off limits of the lane slice
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 5.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# slice outline at 52% utilization, from the frozen RTL's measured area:
# 117.504 x 124.740 um
[[goal]]
figure = "die_area_um2"
max    = 14660
