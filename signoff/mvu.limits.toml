# ------------------------------------------------------------------
# mvu.limits.toml: sign-off limits of the MVU top level
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 14.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.030]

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
# Ports
# ------------------------------------------------------------------

# scalar core, north
[[timing.port]]
name      = "bundle_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "result_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# AXI4-Lite, north, on the divided clock
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# AXI4, south
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------

[[goal]]
figure = "bench_cmac_per_cycle"
min    = 8.0

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# 5:1 outline at 52% slice utilization, from the frozen RTL's measured areas:
# 623.916 x 124.740 um
[[goal]]
figure = "die_area_um2"
max    = 77830
