# ------------------------------------------------------------------
# route.tcl: global and detailed routing
# ------------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl
source flow/$level/route.tcl
source flow/$level/clock.tcl

read_views
read_db $build/clock.odb
set block [ord::get_db_block]
apply_cell_lists
apply_routing_layers
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Any overflow stops the stage, with the congestion report and the database
# kept for inspection, unless the level lets detailed routing take it on.
set congestion [expr {[info exists route(allow_congestion)] && $route(allow_congestion) ? {-allow_congestion} : {}}]
set passes [expr {[info exists route(congestion_iterations)] ? $route(congestion_iterations) : 50}]
if {[catch {global_route -congestion_iterations $passes -verbose {*}$congestion \
                -congestion_report_file $reports/global_route.congestion.rpt} failure]} {
    write_db $build/global_route.failed.odb
    error "route: global route left overflow, see $reports/global_route.congestion.rpt: $failure"
}

# The port budgets count from a register chosen at the mean clock arrival,
# so the SDC is read again with the global routes' arrivals (see repair.tcl).
estimate_parasitics -global_routing
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
report_stage_timing global_route_unrepaired

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

# Setup and slew are repaired on the global routes' parasitics, to the
# stage's own margin. The slice lost 158 ps from the clock stage to its
# global routes (run eighth_pass), on long column nets whose slew the
# placement estimate missed. Only the legalization runs inside the
# incremental bracket: with the repair inside it too, the router's update
# stopped with GRT-0228 (an edge usage of 65535).
repair_design_margins
set setup_margin [expr {[info exists stage_margin(global_route)] ? $stage_margin(global_route) : 0}]
repair_timing -setup -setup_margin $setup_margin -verbose

# Hold buffers come from their own list alone, as at the clock stage.
set_dont_use [get_lib_cells {BUF* HB*}]
unset_dont_use [get_lib_cells $clock(hold_buffers)]
repair_timing -hold -hold_margin $clock(hold_margin) -verbose
unset_dont_use [get_lib_cells {BUF* HB*}]
set_dont_use $platform(dont_use)

apply_hold_padding
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route.incremental.rpt

# Setup once more on the legalized cells and the hold buffers' routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route.incremental.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
report_stage_timing global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route.electrical.rpt
write_db $build/global_route.odb

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit states no antenna rules and has no diode cell, so the check
# normally finds nothing. Anything it finds is mended with jumpers.
if {[check_antennas -report_file $reports/global_route.antenna.rpt]} {
    repair_antennas -jumper_only -iterations 5
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

# A level may cap the router's iterations, and its misses then stand in the
# DRC report.
set iterations [expr {[info exists route(end_iteration)] ? [list -droute_end_iter $route(end_iteration)] : {}}]
detailed_route -output_drc $reports/route.drc.rpt -verbose 1 {*}$iterations
write_db $build/route.odb
check_antennas -report_file $reports/route.antenna.rpt

set handle [open $reports/route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} { error "route: $unrouted nets have no wires" }

# The database is written before extraction, which drops the router's
# patches.
write_db $build/route.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# extract_parasitics alone leaves the timer without parasitics in this
# OpenROAD build, so the extracted SPEF is written and read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(kit)/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
report_stage_timing route
set handle [open $reports/route.summary.txt a]
puts $handle [format "%-14s router violations %d" route $violations]
close $handle
puts "route: $violations router violations"
tee -quiet -file $reports/route.area.rpt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route.electrical.rpt
