# ------------------------------------------------------------------
# route.tcl: global and detailed routing
# ------------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl
source flow/$level/route.tcl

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

# Timing is repaired at the clock tree stage only. Setup and hold repair on
# global routes both stopped the router's incremental update with GRT-0228
# (an edge usage of 65535), so the global routes are only judged here.
estimate_parasitics -global_routing

# The port budgets count from a register chosen at the mean clock arrival,
# so the SDC is read again with the global routes' arrivals (see repair.tcl).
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
