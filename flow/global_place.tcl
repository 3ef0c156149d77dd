# ------------------------------------------------------------------
# global_place.tcl: timing-driven global placement and scan stitching
# ------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl
source flow/$level/setup.tcl

read_views
read_db $build/floorplan.odb
apply_cell_lists
apply_routing_layers
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
check_macros
check_supplies

# A level may ask for routability-driven placement, which spreads cells
# where the estimated routing demand is high.
set mode {-timing_driven}
if {[info exists place(routability)] && $place(routability)} { lappend mode -routability_driven }
global_placement {*}$mode -density $place(density)

# Chains follow placement, so they are stitched once cells have places.
stitch_scan_chains $scan(chains) $scan(first_bit) $scan(max_length)

estimate_parasitics -placement
check_constraints $reports/global_place.check_setup.rpt
report_stage_timing global_place

write_db $build/global_place.odb
