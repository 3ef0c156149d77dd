# ------------------------------------------------------------------
# flat_timing.tcl: the top and its four slices timed flat
# ------------------------------------------------------------------
#
# Run as: FLAT_CORNER=ss FLAT_MODE=func sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl
# One corner a session. The inputs default to the levels' final netlists and
# parasitics, and FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_SPEF and FLAT_REPORTS name others.

set failures 0

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc result {rule ok text} {
    global failures
    if {!$ok} { incr failures }
    puts [format "flat_timing %-20s %-4s %s" $rule [expr {$ok ? "pass" : "FAIL"}] $text]
}

proc figure {rule text} {
    puts [format "flat_timing %-20s      %s" $rule $text]
}

# Level that holds a path's start or end: a slice instance, or the top
proc owner {pin} {
    global slice_names
    set name [get_full_name $pin]
    set first [lindex [split $name /] 0]
    if {[string first / $name] > 0 && $first in $slice_names} { return $first }
    return top
}

# Start of a path as report_checks takes it: the port, or the register
proc start_object {end} {
    set pin [get_property $end startpoint]
    if {[get_property $pin is_port]} { return [list ports [get_full_name $pin]] }
    return [list cells [get_full_name [get_cells -of_objects $pin]]]
}

proc end_object {end} {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} { return [list ports [get_full_name $pin]] }
    return [list pins [get_full_name $pin]]
}

if {[catch {

source build/platform/platform.tcl
set corner [setting FLAT_CORNER ss]
set mode   [setting FLAT_MODE func]
if {$corner ni {ss ff}} { error "corner $corner, wanted ss or ff" }
set top_netlist   [setting FLAT_TOP_NETLIST build/mvu/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/mvu_slice/final.v]
set top_spef      [setting FLAT_TOP_SPEF build/mvu/final.spef]
set slice_spef    [setting FLAT_SLICE_SPEF build/mvu_slice/final.spef]
set reports       [setting FLAT_REPORTS build/mvu/reports]
set sdc constraints/mvu.$mode.sdc
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc signoff/mvu.limits.toml] {
    if {![file exists $file]} { error "no file $file" }
}
file mkdir $reports
puts "flat_timing mode $mode, corner $corner"
puts "flat_timing netlists $top_netlist, $slice_netlist"
puts "flat_timing parasitics $top_spef, $slice_spef"

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

# The kit's timing groups on output pins (1212) and its newer RVT FF SIMPLE
# view (1111) are known.
suppress_msg 1212 1111
foreach lib [concat $platform(libs,$corner) $platform(macro_libs,$corner)] {
    read_liberty $lib
}

# The slice comes from its netlist, never from its Liberty view, which is
# not read.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design mvu

set slices [get_cells -quiet -filter "ref_name == mvu_slice" *]
set hierarchical [lmap slice $slices { if {[get_property $slice is_hierarchical]} { set slice } else continue }]
result slices [expr {[llength $slices] == 4 && [llength $hierarchical] == 4}] \
    "[llength $slices] instances of mvu_slice, [llength $hierarchical] of them from the slice netlist"
if {[llength $hierarchical] != [llength $slices]} { error "mvu_slice did not link to its netlist" }

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

read_spef $top_spef
foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
}

# A driver whose net has no load (a tie or a dummy clock load) needs none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
}
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set object [get_ports -quiet $name]
    if {![llength $object]} { set object [get_pins -quiet $name] }
    if {![llength $object]} { error "cannot find the unannotated driver $name" }
    if {[llength [sta::get_fanout -from $object -flat -pin_levels 1]] > 1} { lappend missing $name }
}
result parasitics [expr {[llength $missing] == 0}] \
    [format "%d drivers without parasitics and %d partly without, %d of them with loads%s" \
         $unannotated $partial [llength $missing] \
         [expr {[llength $missing] ? ", first [lrange $missing 0 4]" : ""}]]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The mode's SDC as read after the tree, so that port budgets count from
# the mean arrival of the flat registers
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Stock OpenSTA passes no rising edge through a clock gate whose test enable
# is held at 1, so in shift mode the registers behind the gates, and cfg_clk
# behind the divider's gate, would start at 0 ps. The test enables are set
# to 0 here instead. With the enables free the gates pass the edge along the
# same arc, and the gates' enable checks, which shift does not use, are the
# only timing that changes.
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
    set test_enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    if {![llength $test_enables]} { error "no clock gate test enables found" }
    set_case_analysis 0 $test_enables
    figure test_enables "[llength $test_enables] clock gate test enables set to 0"
}

# The top's SDC derates only its own macros. The banks inside the slices
# have a typical view too and get the slice's 10%.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05
foreach macro {fakeram_256x64 fakeram7_256x256} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# Uncertainty of each clock from the first entry of the limits that names
# it in this mode, in ns as hold and setup
set handle [open signoff/mvu.limits.toml]
set limits [read $handle]
close $handle
set entries {}
foreach entry [lrange [split [string map [list {[[timing.clock]]} \x01] $limits] \x01] 1 end] {
    regsub {\n\s*\[.*} $entry {} entry
    if {![regexp {name\s*=\s*"([^"]+)"} $entry -> pattern] ||
        ![regexp {uncertainty_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $entry -> hold setup]} {
        error "cannot read a timing.clock entry of signoff/mvu.limits.toml"
    }
    set modes {}
    regexp {modes\s*=\s*\[([^\]]*)\]} $entry -> modes
    set modes [regsub -all {[",]} $modes " "]
    if {[llength $modes] && $mode ni $modes} continue
    lappend entries $pattern $hold $setup
}
foreach object [all_clocks] {
    set name [get_name $object]
    set found 0
    foreach {pattern hold setup} $entries {
        if {![string match $pattern $name]} continue
        set_clock_uncertainty -setup [expr {$setup * 1000}] $object
        set_clock_uncertainty -hold  [expr {$hold * 1000}] $object
        figure uncertainty [format "%s setup %.0f ps, hold %.0f ps" $name [expr {$setup * 1000}] [expr {$hold * 1000}]]
        set found 1
        break
    }
    if {!$found} { error "the limits give $name no uncertainty in $mode" }
}
figure mean_arrival [format "clk %.1f ps over the registers and banks of both levels" [mean_clock_arrival clk]]

# Register clock pins without a clock
sta::redirect_string_begin
check_setup -no_clock
set unclocked [sta::redirect_string_end]
set count 0
regexp {There (?:is|are) (\d+) unclocked} $unclocked -> count
if {$mode eq "func"} {
    result clocked [expr {$count == 0}] "$count register clock pins without a clock"
} else {
    figure clocked "$count register clock pins without a clock"
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Setup is judged at SS, hold at SS and FF.
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
set setup_judged [expr {$corner eq "ss"}]
if {$setup_judged} {
    result setup [expr {$setup_wns >= 0}] [format "WNS %8.1f ps  TNS %10.1f ps" $setup_wns $setup_tns]
} else {
    figure setup [format "WNS %8.1f ps  TNS %10.1f ps, not judged at %s" $setup_wns $setup_tns $corner]
}
result hold [expr {$hold_wns >= 0}] [format "WNS %8.1f ps  TNS %10.1f ps" $hold_wns $hold_tns]

# Every endpoint's worst path is put in a class by the levels of its start
# and end. Slices meet only through top registers, so a path from one slice
# to another is not expected.
set slice_names [lmap slice $slices { get_full_name $slice }]
set report $reports/flat_timing.$mode.$corner.rpt
set handle [open $report w]
puts $handle "Flat timing, mode $mode, corner $corner\n"
close $handle
foreach {delay check} {max setup min hold} {
    if {$delay eq "max" && !$setup_judged} continue
    # Path ends are kept as names, because the next search frees them.
    set classes {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set from [owner [get_property $end startpoint]]
        set to   [owner [get_property $end endpoint]]
        if {$from eq "top" && $to eq "top"} {
            set class "top"
        } elseif {$from eq "top"} {
            set class "into slices"
        } elseif {$to eq "top"} {
            set class "out of slices"
        } elseif {$from eq $to} {
            set class "inside slices"
        } else {
            set class "slice to slice"
        }
        set slack [get_property $end slack]
        if {![dict exists $classes $class]} { dict set classes $class [list inf 0.0 0 0 {}] }
        lassign [dict get $classes $class] worst total count failing path
        if {$slack < $worst} {
            set worst $slack
            set path [list [start_object $end] [end_object $end] [get_full_name [get_property $end startpoint]]]
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set classes $class [list $worst $total [incr count] $failing $path]
    }
    foreach class {"top" "into slices" "out of slices" "inside slices" "slice to slice"} {
        if {![dict exists $classes $class]} {
            if {$mode eq "func" && $class ne "slice to slice"} {
                result "$check $class" 0 "no paths"
            } else {
                figure "$check $class" "no paths"
            }
            continue
        }
        lassign [dict get $classes $class] worst total count failing path
        lassign $path start end start_pin
        figure "$check $class" [format "worst %8.1f ps  TNS %10.1f ps  %5d of %5d endpoints failing, %s to %s" \
                                     $worst $total $failing $count $start_pin [lindex $end 1]]
        if {$class ne "top"} {
            report_checks -path_delay $delay -from [get_[lindex $start 0] [lindex $start 1]] \
                -to [get_[lindex $end 0] [lindex $end 1]] \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
        }
    }
    report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# The slice repairs hold past zero by its own margin, which must cover the
# difference between its flat and hierarchical timing.
source flow/mvu_slice/clock.tcl
if {[dict exists $classes "inside slices"]} {
    figure hold_margin [format "%.1f ps inside the slices, which repair hold to +%.1f ps alone" \
                            [lindex [dict get $classes "inside slices"] 0] $clock(hold_margin)]
}
puts "flat_timing paths in $report"

} failure]} {
    puts "flat_timing: FAIL, $failure"
    exit 1
}

if {$failures} {
    puts "flat_timing: FAIL, $failures rules failed"
    exit 1
}
puts "flat_timing: PASS"
