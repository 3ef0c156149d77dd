# ------------------------------------------------------------------
# common.tcl: views, constraints and checks for every stage
# ------------------------------------------------------------------

source build/platform/platform.tcl

set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Runs repeat only with a fixed thread count.
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Standard cells come first, so the session works in ps and fF.
proc read_views {{corners {ss ff}}} {
    global platform block_views
    set ::view_corners $corners
    read_lef $platform(tech_lef)
    foreach lef [concat $platform(cell_lefs) $platform(macro_lefs)] { read_lef $lef }

    # Hardened blocks of the level, as their own runs wrote them. Where a
    # level moves some of a block's obstruction layers into its own
    # floorplan, the flow reads a copy of the abstract without them.
    if {[info exists block_views(abstracts)]} {
        foreach source $block_views(abstracts) target $block_views(lefs) {
            copy_abstract $source $target $block_views(moved_layers)
        }
    }
    if {[info exists block_views(lefs)]} {
        foreach lef $block_views(lefs) { read_lef $lef }
    }

    # The kit's timing groups on output pins (1212), and its RVT FF SIMPLE
    # view, which is a newer release whose XOR arcs differ from SS (1111).
    suppress_message STA 1212
    suppress_message STA 1111

    define_corners {*}$corners
    foreach corner $corners {
        set libs [concat $platform(libs,$corner) $platform(macro_libs,$corner)]
        if {[info exists block_views(libs,$corner)]} { lappend libs {*}$block_views(libs,$corner) }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Hold buffers are legalized with clock(hold_padding) free sites on each
# side where a level sets it. Placed against each other at their ports, the
# slice's input-port hold chains filled 70 to 81% of a strip beside the pin
# wall, and every violation of its detailed route lay there (run
# tenth_pass: 336 left after 24 iterations). With one site each side the
# route stage's third to sixth iterations gave 1,348, 1,052 and 875
# violations where they had given 2,161, 1,871 and 1,676.
proc apply_hold_padding {} {
    global clock
    if {[info exists clock(hold_padding)]} {
        set_placement_padding -masters $clock(hold_buffers) -left $clock(hold_padding) -right $clock(hold_padding)
    }
}

# A copy of a LEF abstract without the obstructions on the given layers
proc copy_abstract {source target layers} {
    set handle [open $source]
    set text [read $handle]
    close $handle
    set obstruction [string first "\n  OBS\n" $text]
    if {$obstruction < 0} { error "views: $source has no obstruction section" }
    set head [string range $text 0 $obstruction]
    set tail [string range $text [expr {$obstruction + 1}] end]
    foreach layer $layers {
        set count [regsub "\n    LAYER $layer ;\n(     RECT \[^\n\]*\n)+" $tail "\n" tail]
        if {$count > 1} { error "views: $source has $count obstruction sections on $layer" }
    }
    file mkdir [file dirname $target]
    set handle [open $target.tmp w]
    puts -nonewline $handle "$head$tail"
    close $handle
    file rename -force $target.tmp $target
}

proc apply_cell_lists {} {
    global platform
    set_dont_use $platform(dont_use)
    source $platform(setrc)
}

proc apply_routing_layers {} {
    global platform level
    set layers [dict get $platform(routing) $level]
    set_routing_layers -signal [join [dict get $layers signal] -] -clock [join [dict get $layers clock] -]
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Any warning while the SDC is read, such as a name that matches nothing,
# stops the stage.
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_reported
    set ::constraint_warnings {}
    proc ::sta::sta_warn {id message} {
        lappend ::constraint_warnings "STA-$id $message"
        ::sta::sta_warn_reported $id $message
    }
    set failed [catch {read_sdc $sdc} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_reported ::sta::sta_warn
    if {$failed} { error "constraints: $sdc: $result" }
    if {[llength $::constraint_warnings]} {
        error "constraints: $sdc gave [llength $::constraint_warnings] warnings: [join $::constraint_warnings {; }]"
    }

    # Before the tree, a level may give each clock gate the earlier arrival
    # that the tree will give it: the gate sits ahead of its own subtree,
    # and its enable paths lost up to 130 ps at the top's clock stage where
    # ideal clocks had timed them against the registers. Its registers keep
    # the clock's own latency.
    # Read again in the same session once the tree is built, the SDC keeps
    # these latencies, so they are taken off there.
    if {[info exists ::place(gate_latency_step)]} {
        set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
        foreach gate [get_cells -quiet -filter "ref_name =~ ICGx*" *] {
            if {[get_full_name $gate] in $::place(gate_latency_skipped)} continue
            set input [get_pins -of_objects $gate -filter "direction == input && is_clock"]
            set output [get_pins -of_objects $gate -filter "direction == output"]
            if {$built} {
                unset_clock_latency $input
                unset_clock_latency $output
                continue
            }
            set loads [llength [sta::get_fanout -from $output -flat -endpoints_only -only_cells]]
            set_clock_latency [expr {-$::place(gate_latency_step) * log(max(2, $loads)) / log(2)}] $input
            set_clock_latency 0 $output
        }
    }

    # Hold between the clocks that a level names is left to sign-off once
    # the tree is built, in sessions with both corners (see the level's setup).
    if {[info exists ::hold_unchecked_clocks] && [info exists ::clock_tree_built] && $::clock_tree_built &&
        !([info exists ::view_corners] && [llength $::view_corners] == 1)} {
        lassign $::hold_unchecked_clocks first second
        set_false_path -hold -from [get_clocks $first] -to [get_clocks $second]
        set_false_path -hold -from [get_clocks $second] -to [get_clocks $first]
    }
}

# The flow times and repairs with the test inputs free, so that shift paths
# are timed along with functional ones. Sign-off holds each mode's values by
# case analysis.
#
# Paths from the test inputs get eight cycles of the capturing clock for
# setup, and the hold check goes back with them, because these inputs change
# only in shift mode, whose 10 ns period is eight functional cycles, and
# sign-off times them there. Held to one functional cycle, placement repair
# chased the 3,500-load scan enable net to -1.3 ns in the slice and -2.7 ns
# through the slices at the top.
proc free_test_inputs {budget} {
    set inputs [get_ports {scan_en test_mode}]
    unset_case_analysis $inputs
    set_input_delay {*}[at_mean_arrival clk] -max $budget $inputs
    set_input_delay {*}[at_mean_arrival clk] -min 0 $inputs
    set_multicycle_path -setup -end 8 -from $inputs
    set_multicycle_path -hold -end 7 -from $inputs
}

# Every endpoint must have a required time in the main mode.
proc check_constraints {report} {
    set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
                   -loops -generated_clocks > $report]
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {!$clean || [string trim $text] ne ""} {
        error "constraints: check_setup is not clean, see $report"
    }
}

# ------------------------------------------------------------------
# Physical checks
# ------------------------------------------------------------------

# Every macro is placed, fixed, on the row grid, inside the core and clear of
# the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set origin_y [lindex [$row getOrigin] 1]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $site_width || ([$box yMin] - $origin_y) % $row_height} {
            lappend faults "$name is off the placement grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} { error "macros: [join $faults {; }]" }
}

# Every supply pin is on its net, and each net passes the grid check.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
    foreach net {VDD VSS} { check_power_grid -net $net }
}

# repair_design with the margins a level sets on the slew and capacitance
# limits (percent), so that routes longer than their estimate still meet them.
proc repair_design_margins {} {
    set margins {}
    if {[info exists ::design_margin(slew)]} { lappend margins -slew_margin $::design_margin(slew) }
    if {[info exists ::design_margin(cap)]}  { lappend margins -cap_margin $::design_margin(cap) }
    repair_design {*}$margins
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every port meets a buffer of its own, as the integration checks want: an
# input drives only buffers, and an output is driven by a buffer. A port
# that already does so is left alone, and clock ports keep their tree.
# Returns the number of buffers inserted.
proc buffer_logic_ports {cell} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port]} { lappend clock_ports [get_full_name $source] }
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
        set needs 0
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set needs 1 }
            }
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            set needs 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set needs 0 }
            }
            if {[llength [$net getITerms]] == 0} { set needs 0 }
        }
        if {!$needs} continue
        insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex [get_lib_cells $cell] 0] \
            -buffer_name port_buf_$count
        incr count
    }
    return $count
}

# ------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------

proc report_stage_timing {stage} {
    global reports
    set file $reports/$stage.timing.rpt
    set slow [expr {"ss" in $::view_corners ? "ss" : [lindex $::view_corners 0]}]
    set fast [expr {"ff" in $::view_corners ? "ff" : [lindex $::view_corners end]}]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 -corner $slow > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 -corner $fast >> $file
    set wns  [worst_slack -corner $slow -max]
    set tns  [total_negative_slack -corner $slow -max]
    set hold [worst_slack -corner $fast -min]
    set summary [format "%-14s setup slack %7.1f ps  TNS %9.1f ps (%s)  hold slack %7.1f ps (%s)" \
                     $stage $wns $tns $slow $hold $fast]
    set handle [open $reports/$stage.summary.txt w]
    puts $handle $summary
    close $handle
    puts $summary
}
