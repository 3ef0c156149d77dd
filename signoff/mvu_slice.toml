# ------------------------------------------------------------------
# mvu_slice.toml: sign-off configuration of the lane slice
# ------------------------------------------------------------------

include = ["signoff/mvu_slice.limits.toml", "signoff/mvu_slice.sources.toml"]
design  = "designs/mvu_slice.json"

[files]
synth = "build/mvu_slice/synth.v"
odb   = "build/mvu_slice/final.odb"
gds   = "build/mvu_slice/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mvu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mvu_slice.shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Derived from the top's paths between registers at both ends of every slice
# port (Constraints document, section 5)
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ------------------------------------------------------------------
# Macros and inserted logic
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become SDFH scan flops at the floorplan and chains are stitched after global placement, so scan_out, tied low in the RTL, is rewired"
