# ------------------------------------------------------------------
# repair.tcl: timing repair on the routed database
# ------------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl

# The stage repairs the routed database by default. As an ECO it starts from
# an earlier repair instead (REPAIR_FROM=repair REPAIR_TO=eco), with that
# stage's extracted SPEF, and the nets of that stage's router violations lose
# their wires, so that they are routed afresh.
set from [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "route"}]
set to   [expr {[info exists ::env(REPAIR_TO)] ? $::env(REPAIR_TO) : "repair"}]
if {$from eq $to} { error "repair: REPAIR_FROM and REPAIR_TO are both $to" }

# A level may repair hold alone at FF in a stage of its own, where a session
# with both corners misjudges hold between a clock and its divided clock.
set corners [expr {[info exists repair(corners,$to)] ? $repair(corners,$to) : {ss ff}}]
set hold_only [expr {"ss" ni $corners}]
read_views $corners
read_db $build/$from.odb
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
read_spef $build/$from.spef

# The port budgets count from a register chosen at the mean clock arrival,
# so the SDC is read again once the extracted arrivals exist. The register
# that the top's route stage chose, with the estimates of placement, was
# clocked at 587.5 ps by the end of its global route, where the registers'
# mean at the clock stage was 430.3 ps (run third_pass).
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
report_stage_timing [expr {$from eq "route" ? "route_extracted" : "${from}_extracted"}]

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

# Whether a point in database units lies on a macro or hardened block
proc on_macro {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# Loads left over the slew limit on their routed wires get buffers of their
# own, a few neighbours to each buffer. repair_design judges a net by its
# estimated tree: it left 72 load pins of the slice's bank read multiplexer
# at up to 429 ps against 320 ps on the extracted wires of its ECO, where
# the driver's own slew was 20 ps (run third_pass). Loads within the design
# margin of the limit were counted too in one trial: 85 buffers on 79 nets,
# after which the slice missed setup by 16.1 ps and hold by 42.5 ps at the
# bank inputs once routed (run fourth_pass), so only loads over the limit are.
proc split_slow_loads {cell group} {
    global reports
    set block [ord::get_db_block]
    report_check_types -max_slew -violators > $reports/split_slew.rpt
    set handle [open $reports/split_slew.rpt]
    set loads [dict create]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
        dict lappend loads [[$iterm getNet] getName] $iterm
    }
    close $handle
    set count 0
    dict for {net iterms} $loads {
        set iterms [lsort -command {apply {{a b} {
            expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
        }}} $iterms]
        for {set first 0} {$first < [llength $iterms]} {incr first $group} {
            set chunk [lrange $iterms $first [expr {$first + $group - 1}]]
            set x 0.0
            set y 0.0
            foreach iterm $chunk {
                lassign [[$iterm getInst] getLocation] ix iy
                set x [expr {$x + $ix}]
                set y [expr {$y + $iy}]
            }
            set x [expr {$x / [llength $chunk]}]
            set y [expr {$y / [llength $chunk]}]

            # A lone load gets its buffer halfway along from the driver, or
            # beside the driver where halfway lies on a macro, since the wire
            # then detours round it: the slice's bank write registers' scan
            # inputs, across a bank from their drivers, kept up to 359 ps
            # with buffers that legalization had moved off the bank (run
            # fourth_pass, after its ECO).
            if {[llength $chunk] == 1} {
                foreach iterm [[$block findNet $net] getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    lassign [[$iterm getInst] getLocation] driver_x driver_y
                    set half_x [expr {($x + $driver_x) / 2}]
                    set half_y [expr {($y + $driver_y) / 2}]
                    if {[on_macro $half_x $half_y]} {
                        set x $driver_x
                        set y $driver_y
                    } else {
                        set x $half_x
                        set y $half_y
                    }
                }
            }
            set dbu [$block getDbUnitsPerMicron]
            set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
            set pins [lmap iterm $chunk { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
            insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell [lindex [get_lib_cells $cell] 0] \
                -location $location -buffer_name slew_buf_$count -net_name slew_net_$count
            incr count
        }
    }
    puts "repair: $count buffers for [dict size $loads] nets with loads over the slew limit"
    return $count
}

# Port registers clocked later than the port registers' mean by more than
# the allowance get the SLVT flavour of their clock buffers. The slice's bank
# write registers, behind leaf buffers beyond a bank, came 65.7 ps after the
# mean at sign-off, against 62.5 ps (run third_pass, after its ECO); the
# flavour takes 4 to 9 ps off them on the same wires.
proc speed_late_port_leaves {allowance skipped} {
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set skip 0
        foreach pattern $skipped { if {[string match $pattern $name]} { set skip 1 } }
        if {!$skip} { lappend ports $port }
    }
    set registers [dict create]
    foreach cell [concat [sta::get_fanout -from [get_ports -quiet -filter "direction == input" $ports] -flat -endpoints_only -only_cells] \
                      [sta::get_fanin -to [get_ports -quiet -filter "direction == output" $ports] -flat -startpoints_only -only_cells]] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin ne ""} { dict set registers [get_full_name $cell] $pin }
    }
    set sum 0.0
    dict for {name pin} $registers { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    set mean [expr {$sum / max(1, [dict size $registers])}]

    # The path's buffers are taken from the leaf upwards while the register
    # stays late.
    set swapped {}
    dict for {name pin} $registers {
        set sink $pin
        for {set level 0} {$level < 3} {incr level} {
            if {[get_property $pin arrival_max_rise] - $mean <= $allowance} break
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![string match BUF* $master]} break
            if {![string match *_SL $master]} {
                replace_cell $cell [lindex [get_lib_cells [regsub {_[LR]$} $master _SL]] 0]
                lappend swapped [get_full_name $cell]
            }
            set sink [get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    puts [format "repair: port registers' mean clock arrival %.1f ps, %d clock buffers made SLVT" $mean [llength $swapped]]
}

# Register clock pins over the slew limit at the session's slow corner (the
# limit for clocks applies at the typical corner, where the slew is a little
# lower) get leaf buffers of their own, one for each group of such pins
# within the span (um, bounding box half-perimeter). A leaf buffer drove
# eight registers 65 um away, with 89.2 ps of slew at TT against 60 ps, and
# 37 clock pins were over the limit at the top (run fourth_pass). One buffer
# at the centre of pins in two groups 124 um apart lengthened their wire:
# 121 ps of slew at SS and 41.1 ps of hold missed at SS on the transpose
# registers (run seventh_pass, second ECO round).
proc split_slow_clock_leaves {limit cell {span 30}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {$pin eq "" || [get_property $pin slew_max] <= $limit} continue
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    set master [lindex [get_lib_cells $cell] 0]
    set count 0
    dict for {net iterms} $leaves {
        set iterms [lsort -command {apply {{a b} {
            expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
        }}} $iterms]

        # Groups in x order
        set groups {}
        set group {}
        foreach iterm $iterms {
            set trial [concat $group [list $iterm]]
            set xs [lmap item $trial { lindex [[$item getInst] getLocation] 0 }]
            set ys [lmap item $trial { lindex [[$item getInst] getLocation] 1 }]
            set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                               + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            if {[llength $group] && $extent > $span} {
                lappend groups $group
                set group [list $iterm]
            } else {
                set group $trial
            }
        }
        lappend groups $group

        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] ix iy
                set x [expr {$x + $ix}]
                set y [expr {$y + $iy}]
            }
            set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
            set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/CLK }]
            insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $master \
                -location $location -buffer_name clock_split_$count -net_name clock_split_net_$count
            [[lindex $group 0] getNet] setSigType CLOCK
            incr count
        }
    }
    puts "repair: $count leaf buffers for clock pins over $limit ps"
}

# A level's own repair steps, which may also replace the procs above
if {[file exists flow/$level/repair.tcl]} { source flow/$level/repair.tcl }

global_route -start_incremental
# A level's own steps on the routed database, such as the top's slice clock balance
if {[llength [info procs repair_level]]} { repair_level }
set cells_before [llength [$block getInsts]]
if {!$hold_only} {
    if {[info exists repair(port_skew)]} { speed_late_port_leaves $repair(port_skew) $repair(port_skew_skipped) }
    if {[info exists repair(clock_slew)]} { split_slow_clock_leaves {*}$repair(clock_slew) }
    if {[info exists repair(slew_buffer)]} { split_slow_loads $repair(slew_buffer) $repair(slew_group) }
    repair_design_margins
    set setup_margin [expr {[info exists stage_margin(repair)] ? $stage_margin(repair) : 0}]
    repair_timing -setup -setup_margin $setup_margin -verbose
}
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
apply_hold_padding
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
# An ECO routes the nets of the earlier stage's router violations afresh.
if {$from ne "route" && [file exists $reports/$from.drc.rpt]} {
    set handle [open $reports/$from.drc.rpt]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        if {[$block findNet $name] ne "NULL"} { dict set touched $name 1 }
    }
    close $handle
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
# The router may stop on a pin of an untouched net that has no access point
# left (DRT-1231: the slice's ls1_addr[1] scan input, beside new hold
# buffers, in run third_pass, each time 10 to 25 minutes in). That net loses
# its wires too, and the stage starts again from its input database:
# routing again in the same session started from the failed attempt's state,
# and the fourth attempt of the slice's repair in run sixth_pass ended with
# 1,428 violations. The error itself says only DRT-1231, so the router's
# messages are kept in a file, the pin is read from there and added to
# $reports/$to.unreachable, and flow/run_repair.sh starts the stage again,
# which reads that file. Pins named in REPAIR_REROUTE_PINS lose their nets'
# wires as well.
proc reroute_pin_net {pin} {
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "repair: no connected pin $pin" }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "repair: the net [$net getName] of $pin is routed again"
    return [$net getName]
}
set pins [expr {[info exists ::env(REPAIR_REROUTE_PINS)] ? $::env(REPAIR_REROUTE_PINS) : {}}]
set pin_file $reports/$to.unreachable
if {[file exists $pin_file]} {
    set handle [open $pin_file]
    lappend pins {*}[split [string trim [read $handle]] "\n"]
    close $handle
}
set unreachable [lmap pin $pins { reroute_pin_net $pin }]

# A round that changes nothing keeps its input's wires and extraction, which
# saves a detailed route and an extraction of the whole level.
set unchanged [expr {$added == 0 && ![llength $touched] && ![llength $unreachable]}]
if {$unchanged} {
    puts "repair: nothing changed, the routes and SPEF of $from are kept"
    file copy -force $reports/$from.drc.rpt $reports/$to.drc.rpt
    file copy -force $build/$from.spef $build/$to.spef
} else {
    set messages $reports/$to.route.log
    if {[catch {tee -file $messages [list detailed_route -output_drc $reports/$to.drc.rpt -verbose 1 {*}$iterations]} failure]} {
        set handle [open $messages]
        set found [regexp {Pin (\S+) does not have access point} [read $handle] -> pin]
        close $handle
        if {$found} {
            set handle [open $pin_file a]
            puts $handle $pin
            close $handle
            puts "repair: DRT-1231 on $pin, added to $pin_file"
        }
        error $failure
    }
}
set handle [open $reports/$to.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
write_db $build/$to.odb

if {!$unchanged} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform(kit)/rcx_patterns.rules
    write_spef $build/$to.spef
    read_spef $build/$to.spef
}
report_stage_timing $to
set handle [open $reports/$to.summary.txt a]
puts $handle [format "%-14s router violations %d, cells added %d, nets rerouted %d" $to $violations $added [expr {[llength $touched] + [llength $unreachable]}]]
if {[llength $unreachable]} { puts $handle "$to routed again for DRT-1231: [join $unreachable {, }]" }
if {$hold_stopped ne ""} { puts $handle "$to hold repair stopped: $hold_stopped" }
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$to.electrical.rpt
