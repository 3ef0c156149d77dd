# ------------------------------------------------------------------
# route.tcl: global and detailed routing
# ------------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl

# Routing is held to four threads, so that the build host's other jobs keep
# their share of it.
set_thread_count [expr {min($::env(THREADS), 4)}]

read_views
read_db $build/clock.odb
apply_cell_lists
apply_routing_layers
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)

set layers [dict get $platform(routing) $level]
set bottom_layer [lindex [dict get $layers signal] 0]
set top_layer [lindex [dict get $layers signal] end]

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Any overflow stops the stage, with the congestion report and the database
# kept for inspection.
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25
if {[catch {global_route -congestion_iterations 50 -verbose \
                -congestion_report_file $reports/global_route.congestion.rpt} failure]} {
    write_db $build/global_route.failed.odb
    error "route: global route left overflow, see $reports/global_route.congestion.rpt: $failure"
}

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -verbose
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set_dont_use [get_lib_cells {BUF* HB*}]
unset_dont_use [get_lib_cells $clock(hold_buffers)]
repair_timing -hold -hold_margin $clock(hold_margin) -verbose
unset_dont_use [get_lib_cells {BUF* HB*}]
set_dont_use $platform(dont_use)
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental -congestion_report_file $reports/global_route.repair.congestion.rpt} failure]} {
    write_db $build/global_route.failed.odb
    error "route: global route after repair left overflow: $failure"
}
global_connect

estimate_parasitics -global_routing
report_stage_timing global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route.electrical.rpt
puts "route: $hold_cells hold buffers at global route"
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

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route.drc.rpt -verbose 1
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

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(kit)/rcx_patterns.rules
report_stage_timing route
set handle [open $reports/route.summary.txt a]
puts $handle [format "%-14s router violations %d" route $violations]
close $handle
puts "route: $violations router violations"
tee -quiet -file $reports/route.area.rpt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route.electrical.rpt
