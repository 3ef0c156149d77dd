# ------------------------------------------------------------------
# scan_order.tcl: scan re-ordering of the fixture chain keeps its logic
# ------------------------------------------------------------------

source build/platform/platform.tcl

set script $::env(SCAN_ORDER)
set build  $::env(SCAN_ORDER_BUILD)
set step   5

# Views
suppress_message STA 1212
read_lef $platform(tech_lef)
foreach lef $platform(cell_lefs) { read_lef $lef }
foreach lib $platform(libs,ss) {
    if {[string match *_LVT_* $lib]} { read_liberty $lib }
}

read_verilog tests/cases/scan_order/chain.v
link_design scan_chain
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Placement
initialize_floorplan -die_area {0 0 12.96 0.54} -core_area {0 0 12.96 0.54} -site $platform(site)
set orients [dict create]
foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set locations {
    flop_0              1.080  0
    flop_1              3.240  0
    flop_2              5.400  0
    flop_3              7.560  0
    tail_buffer_a       9.180  0
    logic_inverter_0    1.080  1
    leaf_1_buffer_0     3.240  1
    leaf_2_buffer_0     4.860  1
    leaf_2_buffer_1     5.400  1
    leaf_3_buffer_0     6.480  1
    leaf_3_buffer_1     7.020  1
    leaf_3_buffer_2     7.560  1
    tail_buffer_b       9.720  1
    logic_inverter_3   10.260  1
}
foreach {name x row} $locations {
    set inst [$block findInst $name]
    set y    [expr {round($row * 0.27 * $dbu)}]
    $inst setLocation [expr {round($x * $dbu)}] $y
    $inst setOrient [dict get $orients $y]
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { error "check: [$inst getName] is not placed" }
}

# Timing
create_clock -name core -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]

# Timing is updated once here, because get_property on a pin before the
# timing graph exists crashes openroad.
report_worst_slack -max

# ------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_scan_input {iterm} {
    set inst [$iterm getInst]
    return [expr {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"}]
}

# Driver of a net behind any buffers: an instance or an input port
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            return none
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return none
}

# Every logic input pin and every output port but the scan-out ports, with
# its driver
proc logic_sources {} {
    set block [ord::get_db_block]
    set sources [dict create]
    foreach inst [$block getInsts] {
        if {[is_buffer $inst]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [is_scan_input $iterm]} continue
            dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [source_of [$iterm getNet]]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match {scan_out\[*} [$bterm getName]]} continue
        dict set sources [$bterm getName] [source_of [$bterm getNet]]
    }
    return $sources
}

# Scan inputs and ports reached from a net through buffers
proc scan_reach {net} {
    set pins  {}
    set ports {}
    set nets  [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_input $iterm]} {
                lappend pins $iterm
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $pins $ports]
}

# Flops from scan_in[0] in shift order, and the ports the last one reaches
proc scan_chain_walk {} {
    set block [ord::get_db_block]
    set flops {}
    lassign [scan_reach [[$block findBTerm {scan_in[0]}] getNet]] pins ports
    while {[llength $pins] == 1} {
        set inst     [[lindex $pins 0] getInst]
        set repeated [expr {[$inst getName] in $flops}]
        lappend flops [$inst getName]
        if {$repeated} break
        lassign [scan_reach [[$inst findITerm QN] getNet]] pins ports
    }
    return [list $flops [llength $pins] $ports]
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

set flops {flop_0 flop_1 flop_2 flop_3}
set arrivals {}
foreach flop $flops {
    lappend arrivals [format %.1f [get_property [get_pins $flop/CLK] arrival_max_rise]]
}
set gaps [lmap early [lrange $arrivals 0 end-1] late [lrange $arrivals 1 end] { expr {$late - $early} }]
expect "fixture: clock arrivals [join $arrivals {, }] ps, over $step ps apart" \
    [expr {[tcl::mathfunc::min {*}$gaps] > $step}]

lassign [scan_chain_walk] chain_before ends_before ports_before
expect "fixture: chain $chain_before ends on scan_out\[0\]" \
    [expr {$chain_before eq $flops && $ends_before == 0 && "scan_out\[0\]" in $ports_before}]

set before [dict create]
dict for {load driver} [logic_sources] {
    if {$driver in $flops} { dict set before $load $driver }
}
expect "fixture: [dict size $before] logic loads on the flops" \
    [expr {[dict exists $before logic_inverter_3/A] && [dict get $before logic_inverter_3/A] eq "flop_3"}]

# ------------------------------------------------------------------
# Order and after
# ------------------------------------------------------------------

# Scan-out port buffer as both levels name it
set place(port_buffer) BUFx2_ASAP7_75t_L

source $script
set status [catch { order_scan_chains 1 0 $step $build/report.txt } message]
expect "order_scan_chains finishes" [expr {$status == 0}] $message

set after [logic_sources]
set moved {}
dict for {load driver} $before {
    set now [expr {[dict exists $after $load] ? [dict get $after $load] : "none"}]
    if {$now ne $driver} { lappend moved "$load $driver -> $now" }
}
expect "every logic load keeps its flop" [expr {![llength $moved]}] [join $moved ", "]

lassign [scan_chain_walk] chain_after ends_after ports_after
set once [expr {[lsort $chain_after] eq $flops}]
expect "chain passes every flop once" [expr {$once && $ends_after == 0}] \
    "scan_in\[0\] reaches $chain_after, then $ends_after scan inputs"
expect "chain ends on scan_out\[0\]" [expr {"scan_out\[0\]" in $ports_after}] \
    "[lindex $chain_after end] reaches [expr {[llength $ports_after] ? $ports_after : "no port"}]"
expect "last flop changes ([lindex $chain_before end] -> [lindex $chain_after end])" \
    [expr {[lindex $chain_after end] ne [lindex $chain_before end]}] "order $chain_after"

puts "scan_order tests: $passed passed, $failed failed"
exit [expr {$failed == 0 ? 0 : 1}]
