# ------------------------------------------------------------------
# check_port_clocks.tcl: clock arrival at the port registers
# ------------------------------------------------------------------
#
# Run as: LEVEL=mvu CHECK_CORNER=ss CHECK_DB=build/mvu/final.odb openroad -exit scripts/check_port_clocks.tcl
# One corner a session, with the functional SDC read after the tree.
# CHECK_DB defaults to the level's final database, CHECK_SLICE_LIB to the
# slice view that the top's setup names. CHECK_EDIT may name a Tcl file that
# changes the database first (a test case).

set failures 0

proc result {rule ok text} {
    global failures
    if {!$ok} { incr failures }
    puts [format "check_port_clocks %-14s %-4s %s" $rule [expr {$ok ? "pass" : "FAIL"}] $text]
}

proc midpoint {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "no clock arrival at [get_full_name $pin]" }
    return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

source flow/insertion.tcl

if {[catch {

source build/platform/platform.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
if {$corner ni {ss ff}} { error "corner $corner, wanted ss or ff" }
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "build/$level/final.odb"}]
if {![file exists $database]} { error "no database $database" }

# ------------------------------------------------------------------
# Design, views and constraints
# ------------------------------------------------------------------

read_db $database
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { error "$database does not hold the level $level" }

suppress_message STA 1212
suppress_message STA 1111
set slice_libs {}
if {[info exists block_views(libs,$corner)]} {
    set slice_libs $block_views(libs,$corner)
    if {[info exists ::env(CHECK_SLICE_LIB)] && $::env(CHECK_SLICE_LIB) ne ""} { set slice_libs $::env(CHECK_SLICE_LIB) }
}
foreach lib [concat $platform(libs,$corner) $platform(macro_libs,$corner) $slice_libs] {
    if {![file exists $lib]} { error "no Liberty file $lib" }
    read_liberty $lib
}
source $platform(setrc)

# Budgets count from the mean arrival, which exists once the tree is built.
# The clocks must be known before the estimate, which gives clock nets their
# own layer.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform(kit)/rcx_patterns.rules
    # Read back, because extraction alone leaves the timer without parasitics
    write_spef /tmp/check_port_clocks.[pid].spef
    read_spef /tmp/check_port_clocks.[pid].spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

puts "check_port_clocks $level, $database, corner $corner, func mode, parasitics $parasitics"

# A tree has buffers or inverters on clock nets, one input each.
set tree_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL" &&
        [[[lindex $inputs 0] getNet] getSigType] eq "CLOCK"} {
        incr tree_cells
    }
}
result tree [expr {$tree_cells > 0}] "$tree_cells buffers and inverters on clock nets"

# ------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------

# Data ports are the interface groups of the floorplan, without the clock,
# the resets and the slice's position strap.
if {$level eq "mvu_slice"} {
    set groups $floorplan(inner_groups)
} else {
    set groups [concat $floorplan(north_groups) $floorplan(south_groups)]
}
set groups [lsearch -all -inline -not -regexp $groups {^(clk|rst_n|cfg_rst_n|slice_id\*)$}]
set inputs  [get_ports -quiet -filter "direction == input" $groups]
set outputs [get_ports -quiet -filter "direction == output" $groups]
if {![llength $inputs] || ![llength $outputs]} { error "no data ports match $groups" }

set registers {}
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
set found(inputs)  [sta::get_fanout -from $inputs -flat -endpoints_only -only_cells]
set found(outputs) [sta::get_fanin -to $outputs -flat -startpoints_only -only_cells]

# Allowance on each port register's arrival about the clock's mean. The
# constraints count every budget from the mean and state no allowance, so
# the setup uncertainty (30 ps) is taken, which is the margin that the
# limits keep for clock error.
set allowance 30.0
set means {}

foreach side {inputs outputs} {
    set arrivals {}
    set names {}
    foreach inst $found($side) {
        if {![dict exists $registers [get_full_name $inst]]} continue
        foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
            foreach clock [get_property $pin clocks] {
                dict lappend arrivals [get_name $clock] [midpoint $pin]
                dict lappend names [get_name $clock] [get_full_name $inst]
            }
        }
    }
    if {![dict size $arrivals]} {
        result $side 0 "no register clocked on the [llength [set $side]] data $side"
        continue
    }
    dict for {clock values} $arrivals {
        if {![dict exists $means $clock]} { dict set means $clock [mean_clock_arrival $clock] }
        set mean [dict get $means $clock]
        lassign [statistics $values] low average high spread
        set worst [expr {abs($low - $mean) > abs($high - $mean) ? $low : $high}]
        set offset [expr {$worst - $mean}]
        result "$side $clock" [expr {abs($offset) <= $allowance}] \
            [format "%4d registers  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f  worst %+6.1f ps from the mean %6.1f" \
                 [llength $values] $low $average $high $spread $offset $mean]
        set count [llength [lmap value $values { if {abs($value - $mean) > $allowance} { set value } else continue }]]
        puts [format "check_port_clocks %-14s      %d outside the allowance, worst %s" "" $count \
                  [lindex [dict get $names $clock] [lsearch -real -exact $values $worst]]]
    }
}
puts [format "check_port_clocks %-14s      allowance %.0f ps about the clock's mean arrival over all registers (proposed)" "" $allowance]

# ------------------------------------------------------------------
# Slice clock pins
# ------------------------------------------------------------------

# The top's tree reaches each slice's clock pin early by the insertion that
# the slice's view gives, so that pin arrival and insertion add up to the
# top's mean arrival.
if {$level eq "mvu"} {
    if {![llength $slice_libs]} { error "no slice view for corner $corner" }
    lassign [view_insertion [lindex $slice_libs 0] $floorplan(slice_master) clk] view_min view_max insertion
    if {![dict exists $means clk]} { dict set means clk [mean_clock_arrival clk] }
    set mean [dict get $means clk]
    set slices [get_cells -quiet -filter "ref_name == $floorplan(slice_master)" *]
    if {[llength $slices] < 4} { result slices 0 "[llength $slices] slice instances found, four expected" }
    foreach slice $slices {
        set arrival [midpoint [get_pins [get_full_name $slice]/clk]]
        set total [expr {$arrival + $insertion}]
        result "slice [get_full_name $slice]" [expr {abs($total - $mean) <= $allowance}] \
            [format "pin %6.1f + view %6.1f = %6.1f ps, %+6.1f ps from the top's mean %6.1f" \
                 $arrival $insertion $total [expr {$total - $mean}] $mean]
    }
    puts [format "check_port_clocks %-14s      view %s: clock tree path %.1f to %.1f ps, midpoint taken" "" \
              [lindex $slice_libs 0] $view_min $view_max]
}

} failure]} {
    puts "check_port_clocks: FAIL, $failure"
    exit 1
}

if {$failures} {
    puts "check_port_clocks: FAIL, $failures rules failed"
    exit 1
}
puts "check_port_clocks: PASS"
