# ------------------------------------------------------------------
# mvu.toml: sign-off configuration of the MVU top level
# ------------------------------------------------------------------

include = ["signoff/mvu.limits.toml", "signoff/mvu.sources.toml"]
design  = "designs/mvu.json"

[files]
synth = "build/mvu/synth.v"
odb   = "build/mvu/final.odb"
gds   = "build/mvu/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mvu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mvu.shift.sdc"]

# ------------------------------------------------------------------
# Macros, hardened blocks and inserted logic
# ------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mvu_slice"
lef  = "build/mvu_slice/views/mvu_slice.lef"
gds  = "build/mvu_slice/final.gds"
lib  = { slow = "build/mvu_slice/views/mvu_slice_slow.lib", typical = "build/mvu_slice/views/mvu_slice_typical.lib", fast = "build/mvu_slice/views/mvu_slice_fast.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become SDFH scan flops at the floorplan and the top's twelve chains are stitched after global placement, so scan_out, tied low in the RTL, is rewired"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous domain resets, each sampled by a two-stage mvu_sync in its own clock so that one domain's reset begins and ends at an edge of that clock; the pins reach only the first stages and, while both are low, every synchronizer's clear"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in shift the resets are held released by the tester and the synchronizers are not part of any chain"
