# ------------------------------------------------------------------
# floorplan.tcl: netlist to floorplan with scan flops and grid
# ------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/$level/setup.tcl

read_views
read_verilog $build/synth.v
link_design $level
apply_cell_lists
read_constraints constraints/$level.func.sdc

# Scan flops go in first, so the outline is sized for them and placement
# times them.
swap_scan_flops scan_en $scan(keep_cells)

source flow/$level/floorplan.tcl

# A floorplan that fails its checks is kept aside for inspection.
global_connect
if {[catch {check_macros; check_supplies} failure]} {
    write_db $build/floorplan.failed.odb
    error $failure
}

write_db $build/floorplan.odb
