# ------------------------------------------------------------------
# vt_eco.tcl: faster flavour for drivers of slew misses
# ------------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
read_views
read_db $build/$from.odb
apply_cell_lists
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
read_spef $build/$from.spef
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)

# ------------------------------------------------------------------
# Slew misses on the extracted wires
# ------------------------------------------------------------------

proc slew_violators {} {
    global reports to
    report_check_types -max_slew -violators > $reports/$to.slew_before.rpt
    set handle [open $reports/$to.slew_before.rpt]
    set pins {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { lappend pins $name }
    }
    close $handle
    return [lsort -unique $pins]
}

# The flavours share one layout, so a driver swapped from RVT to LVT or from
# LVT to SLVT keeps its pins and wires, and the routed database needs no
# new routing, only a new GDS.
set faster {_R _L _L _SL}
set swapped {}
foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set target ""
    foreach {slower quicker} $faster {
        if {[string match *_ASAP7_75t$slower $master]} {
            set target [regsub "${slower}\$" $master $quicker]
            break
        }
    }
    if {$target eq ""} continue
    replace_cell $cell [lindex [get_lib_cells $target] 0]
    lappend swapped "[get_full_name $cell] $master $target"
}
foreach line $swapped { puts "vt_eco: $line" }
puts "vt_eco: [llength $swapped] drivers of slew misses swapped to a faster flavour"

write_db $build/$to.odb
file copy -force $build/$from.spef $build/$to.spef
report_stage_timing $to
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$to.electrical.rpt
set handle [open $reports/$to.summary.txt a]
puts $handle [format "%-14s %d drivers swapped to a faster flavour, no routing" $to [llength $swapped]]
close $handle
