# ------------------------------------------------------------------
# repair.tcl: timing repair on the routed database
# ------------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl

read_views
read_db $build/route.odb
apply_cell_lists
apply_routing_layers
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)

set block [ord::get_db_block]
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

# The route stage's extracted SPEF is read rather than extracted again in
# this session. Extraction here changed the routed wires, and the detailed
# route of 638 repaired nets then met over 700,000 violations.
read_spef $build/route.spef

# The port budgets count from a register chosen at the mean clock arrival,
# so the SDC is read again once the extracted arrivals exist. The register
# that the top's route stage chose, with the estimates of placement, was
# clocked at 587.5 ps by the end of its global route, where the registers'
# mean at the clock stage was 430.3 ps (run third_pass).
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
report_stage_timing route_extracted

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Each net's pins are recorded, so that the wires of every net that repair
# touches can be removed and routed again.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        dict set pins [$net getName] $names
    }
    return $pins
}
set before [net_pins]
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set places_before [cell_places]

global_route -start_incremental
set cells_before [llength [$block getInsts]]
repair_design_margins
set setup_margin [expr {[info exists stage_margin(repair)] ? $stage_margin(repair) : 0}]
repair_timing -setup -setup_margin $setup_margin -verbose
set_dont_use [get_lib_cells {BUF* HB*}]
unset_dont_use [get_lib_cells $clock(hold_buffers)]
# Hold repair may stop at its buffer limit (RSZ-0060) where the tree leaves
# large skew. The stage then goes on, and the misses stand in the reports.
set hold_stopped ""
if {[catch {repair_timing -hold -hold_margin $clock(hold_margin) -verbose} failure]} {
    set hold_stopped $failure
    puts "repair: hold repair stopped: $failure"
}
unset_dont_use [get_lib_cells {BUF* HB*}]
set_dont_use $platform(dont_use)
set added [expr {[llength [$block getInsts]] - $cells_before}]

# Unchanged cells are locked while the new and resized ones are legalized,
# so that only those move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $now} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Touched nets lose their wires: new nets, nets whose pins changed and the
# nets of every cell that moved or changed size.
set after [net_pins]
set touched [dict create]
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { dict set touched $name 1 }
}
dict for {name location} [cell_places] {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $location} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set touched [dict keys $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "repair: $added cells added, [llength $touched] nets rerouted"

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

global_connect
set iterations [expr {[info exists route(end_iteration)] ? [list -droute_end_iter $route(end_iteration)] : {}}]
detailed_route -output_drc $reports/repair.drc.rpt -verbose 1 {*}$iterations
set handle [open $reports/repair.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
write_db $build/repair.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(kit)/rcx_patterns.rules
write_spef $build/repair.spef
read_spef $build/repair.spef
report_stage_timing repair
set handle [open $reports/repair.summary.txt a]
puts $handle [format "%-14s router violations %d, cells added %d, nets rerouted %d" repair $violations $added [llength $touched]]
if {$hold_stopped ne ""} { puts $handle "repair         hold repair stopped: $hold_stopped" }
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair.electrical.rpt
