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

# The top is built on a copy of the slice's abstract without its M5
# obstruction, made by the flow, and blocks M5 over each slice in its own
# floorplan (OpenROAD's global router took over half of M6 above a macro
# whose obstructions end on M5; see the top's flow/mvu/setup.tcl). That copy
# is the LEF the layout was made with. DRC and LVS read the slice's GDS.
[[macro]]
name = "mvu_slice"
lef  = "build/mvu/views/mvu_slice.top.lef"
gds  = "build/mvu_slice/final.gds"
lib  = { slow = "build/mvu_slice/views/mvu_slice_slow.lib", typical = "build/mvu_slice/views/mvu_slice_typical.lib", fast = "build/mvu_slice/views/mvu_slice_fast.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become SDFH scan flops at the floorplan and the top's twelve chains are stitched after global placement, so scan_out, tied low in the RTL, is rewired"

# ------------------------------------------------------------------
# Constant outputs and unread inputs (interface specification)
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slaves answer only OKAY (00) or SLVERR (10), never EXOKAY or DECERR, so bit 0 of every response is 0 (interface specification, sections 7.3, 7.4 and 8)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_rdata[5]", "s_axil_rdata[6]", "s_axil_rdata[7]", "s_axil_rdata[13]", "s_axil_rdata[15]",
          "s_axil_rdata[16]", "s_axil_rdata[19]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[25]",
          "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "no register has these bits: ID (0x4D565501) holds 0 in them, SCALE uses bits 4:0 and 12:8, CBUF bits 1:0 and STATUS bit 0, and other bits read 0 (interface specification, section 8)"

[[allow]]
what   = "unread_input"
names  = ["bundle_data[39]", "bundle_data[40]", "bundle_data[41]", "bundle_data[42]", "bundle_data[43]",
          "bundle_data[44]", "bundle_data[45]", "bundle_data[46]", "bundle_data[47]"]
reason = "bits 47 to 39 of the matrix op are ignored (interface specification, section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["bundle_data[69]", "bundle_data[70]", "bundle_data[71]", "bundle_data[72]", "bundle_data[73]",
          "bundle_data[74]", "bundle_data[75]", "bundle_data[76]", "bundle_data[77]", "bundle_data[78]",
          "bundle_data[79]", "bundle_data[80]", "bundle_data[81]", "bundle_data[82]", "bundle_data[83]",
          "bundle_data[84]", "bundle_data[85]", "bundle_data[86]", "bundle_data[87]",
          "bundle_data[109]", "bundle_data[110]", "bundle_data[111]", "bundle_data[112]", "bundle_data[113]",
          "bundle_data[114]", "bundle_data[115]", "bundle_data[116]", "bundle_data[117]", "bundle_data[118]",
          "bundle_data[119]", "bundle_data[120]", "bundle_data[121]", "bundle_data[122]", "bundle_data[123]",
          "bundle_data[124]", "bundle_data[125]", "bundle_data[126]", "bundle_data[127]"]
reason = "bits 39 to 21 of each load/store op (bundle bits 87:69 and 127:109) are ignored (interface specification, section 4.2)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wlast"]
reason = "the AXI4 slave counts a burst's beats from AWLEN, so WLAST carries nothing it needs (interface specification, section 7.2)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the AXI4-Lite slave decodes address bits 11 to 2 only, registers being 32-bit words (interface specification, section 8)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[13]", "s_axil_wdata[14]",
          "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
          "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]",
          "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the writable registers hold bits 4:0 and 12:8 (SCALE) and 1:0 (CBUF), so the other data bits and the strobes of bytes 2 and 3 select nothing (interface specification, section 8)"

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
