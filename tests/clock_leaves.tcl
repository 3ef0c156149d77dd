# ------------------------------------------------------------------
# clock_leaves.tcl: a leaf over its span is found, and split at its depth
# ------------------------------------------------------------------

source build/platform/platform.tcl

set script $::env(CLOCK_LEAVES)
set build  $::env(CLOCK_LEAVES_BUILD)
set span   15.0
set masters {BUFx4_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Views
suppress_message STA 1212
read_lef $platform(tech_lef)
foreach lef $platform(cell_lefs) { read_lef $lef }
foreach lib $platform(libs,ss) {
    if {[string match *_LVT_* $lib]} { read_liberty $lib }
}

read_verilog tests/cases/clock_leaves/leaf.v
link_design clock_leaf
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Placement: flops 0 to 3 at the left edge and 4 to 7 about 126 um away, with
# the leaf buffer between them, as the clock stage's split beyond a macro
# placed it at the centre of all its registers. The two clock gates on
# gate_leaf stand 110 um apart, and lead subtrees of their own.
initialize_floorplan -die_area {0 0 140.4 1.08} -core_area {0 0 140.4 1.08} -site $platform(site)
set orients [dict create]
foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set locations {
    flop_0         2.160  0
    flop_1         4.320  0
    flop_2         2.160  1
    flop_3         4.320  1
    flop_4       129.600  0
    flop_5       131.760  0
    flop_6       129.600  1
    flop_7       131.760  1
    root_buffer   66.960  2
    leaf_buffer   67.500  3
    gate_buffer   70.200  2
    gate_0        10.800  2
    gate_1       120.960  2
    gated_flop_0  10.800  3
    gated_flop_1 120.960  3
}
foreach {name x row} $locations {
    set inst [$block findInst $name]
    set y    [expr {round($row * 0.27 * $dbu)}]
    $inst setLocation [expr {round($x * $dbu)}] $y
    $inst setOrient [dict get $orients $y]
    $inst setPlacementStatus PLACED
}
foreach net {clock_root clock_leaf gate_leaf gated_clock[0] gated_clock[1]} { [$block findNet $net] setSigType CLOCK }

# Timing on placement estimates
create_clock -name core -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_wire_rc -layer M5
estimate_parasitics -placement
report_worst_slack -max

set flops {flop_0 flop_1 flop_2 flop_3 flop_4 flop_5 flop_6 flop_7}
proc latest_arrival {flops} {
    set latest -inf
    foreach flop $flops {
        set latest [expr {max($latest, [get_property [get_pins $flop/CLK] arrival_max_rise])}]
    }
    return $latest
}

# ------------------------------------------------------------------
# Before
# ------------------------------------------------------------------

set passed 0
set failed 0
proc expect {name condition {detail ""}} {
    if {$condition} {
        puts "PASS $name"
        incr ::passed
    } else {
        puts "FAIL $name[expr {$detail eq "" ? "" : ": $detail"}]"
        incr ::failed
    }
}

source $script
set before [latest_arrival $flops]
set wide [wide_clock_leaves $span $masters]
expect "fixture: the check finds clock_leaf over $span um" \
    [expr {[llength $wide] == 1 && [lindex $wide 0 0] eq "clock_leaf" && [lindex $wide 0 1] > 120}] $wide

# ------------------------------------------------------------------
# Split and after
# ------------------------------------------------------------------

# A clock gate is no register of a leaf: the net that drives the two gates
# holds none, and is not split.
expect "the clock gates on gate_leaf are no registers of it" \
    [expr {![llength [clock_leaf_registers [$block findNet gate_leaf]]]}]

set status [catch { split_wide_clock_leaves $span $masters $build/report.txt } added]
expect "split_wide_clock_leaves finishes" [expr {$status == 0}] $added
expect "one buffer added" [expr {$status == 0 && $added == 1}] $added

set wide [wide_clock_leaves $span $masters]
expect "the check finds no net over $span um after the split" [expr {![llength $wide]}] $wide

# Every flop hangs on a BUFx4 driven from clock_root, and each leaf holds one
# group only.
set wrong {}
set leaves [dict create]
foreach flop $flops {
    set net [[[$block findInst $flop] findITerm CLK] getNet]
    set driver [clock_leaf_driver $net $masters]
    set input [expr {$driver eq "" ? "NULL" : [[[$driver getInst] findITerm A] getNet]}]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "BUFx4_ASAP7_75t_L"
        || $input eq "NULL" || [$input getName] ne "clock_root"} {
        lappend wrong $flop
    }
    dict lappend leaves [$net getName] $flop
}
expect "every flop keeps its depth, behind a BUFx4 on clock_root" [expr {![llength $wrong]}] $wrong
set grouped [lsort [lmap {net members} $leaves { lsort $members }]]
expect "two leaves, one a group" \
    [expr {$grouped eq [lsort {{flop_0 flop_1 flop_2 flop_3} {flop_4 flop_5 flop_6 flop_7}}]}] $leaves

# Both gates stay on gate_leaf, behind gate_buffer.
set moved {}
foreach gate {gate_0 gate_1} {
    set net [[[$block findInst $gate] findITerm CLK] getNet]
    if {[$net getName] ne "gate_leaf"} { lappend moved "$gate on [$net getName]" }
}
set gate_drivers [lmap iterm [[$block findNet gate_leaf] getITerms] {
    expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}
}]
expect "both clock gates stay on gate_leaf behind gate_buffer" \
    [expr {![llength $moved] && $gate_drivers eq "gate_buffer"}] "$moved drivers $gate_drivers"

# Each buffer stands among its registers.
set far {}
dict for {net members} $leaves {
    set driver [clock_leaf_driver [$block findNet $net] $masters]
    lassign [$driver getAvgXY] found x y
    set registers [clock_leaf_registers [$block findNet $net]]
    set reach [clock_leaf_extent [concat $registers [list $driver]]]
    if {$reach > $span} { lappend far "[[$driver getInst] getName] [format %.1f $reach] um" }
}
expect "each buffer within $span um of its registers" [expr {![llength $far]}] $far

estimate_parasitics -placement
set after [latest_arrival $flops]
expect [format "latest clock arrival earlier (%.1f -> %.1f ps)" $before $after] [expr {$after < $before}]

puts "clock_leaves tests: $passed passed, $failed failed"
exit [expr {$failed == 0 ? 0 : 1}]
