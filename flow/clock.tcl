# ------------------------------------------------------------------
# clock.tcl: clock tree synthesis and timing repair
# ------------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl

read_views
read_db $build/place.odb
apply_cell_lists
apply_routing_layers
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
set_wire_rc -clock -layer $clock(wire_layer)

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------

# The tree builder clusters macros on a branch of their own, which arrives
# far from the registers and costs hold buffers at every macro input. The
# SRAMs' clock pins leave the net for the build, and each later joins the
# leaf net of the nearest register that shared its clock. Hardened blocks
# stay on the tree, which reaches them early by their own insertion delay.
set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}
set offtree {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock(macro_masters)} continue
    foreach pin $clock(macro_pins) {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend offtree $iterm }
    }
}

# The clock gate of a divided clock is taken off as well where the level
# names it. As a sink of the tree it got about 40 delay buffers (700 ps at
# FF) from the builder's balancing, and the divided clock's registers missed
# hold against the core clock's by the same amount.
if {[info exists clock(offtree_pins)]} {
    foreach name $clock(offtree_pins) {
        set inst [$block findInst [file dirname $name]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock: no connected pin $name" }
        lappend offtree $iterm
    }
}

set macro_clocks {}
foreach iterm $offtree {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set sinks {}
    foreach other [[$iterm getNet] getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $registers $name] && ![[[$other getInst] getMaster] isBlock]} {
            lappend sinks $other
        }
    }
    if {![llength $sinks]} { error "clock: [$inst getName]/$pin shares its clock with no register" }
    lappend macro_clocks $iterm $sinks
    $iterm disconnect
}
puts "clock: [expr {[llength $macro_clocks] / 2}] clock pins taken off the tree"

# ------------------------------------------------------------------
# Block clock pins off the tree
# ------------------------------------------------------------------

# A hardened block's clock pin is a sink that the builder balanced against
# the top's registers by the insertion of its view. It put about 22 delay
# buffers ahead of the plain registers and left the gated ones unbalanced
# (hold -431.5 ps after the tree). The block pins leave the net for the
# build, and each is driven afterwards from the tree net whose arrival, with
# the pin's own buffers and the block's insertion, comes nearest the mean
# arrival at the registers.
set block_clocks {}
if {[info exists clock(block_masters)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $clock(block_masters)} continue
        set iterm [$inst findITerm $clock(block_pin)]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "clock: [$inst getName] has no connected $clock(block_pin)"
        }
        lappend block_clocks $iterm
        $iterm disconnect
    }
    puts "clock: [llength $block_clocks] block clock pins taken off the tree"
}

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
repair_clock_inverters
set clustering [expr {[info exists clock(cluster_diameter)] ? [list -sink_clustering_max_diameter $clock(cluster_diameter)] : {}}]
clock_tree_synthesis -root_buf $clock(root_buffer) -buf_list $clock(buffers) \
    -sink_clustering_enable -repair_clock_nets {*}$clustering

# ------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------

# Each macro gets a leaf buffer of its own beside its clock pin, driven from
# the net above the leaf buffer of the nearest register that shared its
# clock, so it is clocked with the registers. A macro clock pin is about
# 25 fF, and hung straight on a register leaf 34 to 68 um away it arrived
# 68 ps after the leaf buffer at FF, which added hold buffers at its inputs.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster [lindex $clock(buffers) 0]]
set handle [open $reports/clock.macros.txt w]
foreach {iterm sinks} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set nearest {}
    set best inf
    foreach sink $sinks {
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $sink
        }
    }
    set leaf [$nearest getNet]
    set parent $leaf
    foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} continue
        set driver_inst [$driver getInst]
        if {[[$driver_inst getMaster] getName] in [concat $clock(buffers) $clock(root_buffer)]} {
            foreach input [$driver_inst getITerms] {
                if {[$input isInputSignal]} { set parent [$input getNet] }
            }
        }
    }

    set name [string map {. _ / _} [[$iterm getInst] getName]]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $parent }
        if {[$pin isOutputSignal]} { $pin connect $net }
    }
    $iterm connect $net

    # Placed just outside the macro's halo, level with its clock pin
    set box [[$iterm getInst] getBBox]
    set halo [expr {round($floorplan(halo) * $dbu)}]
    set buffer_x [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $halo : [$box xMin] - $halo - [$macro_buffer getWidth]}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts $handle [format "%-32s buffer %-36s on %-28s nearest register %-40s %6.1f um" \
                      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$buffer getName] \
                      [$parent getName] [[$nearest getInst] getName] [expr {$best / double($dbu)}]]
}
close $handle

# ------------------------------------------------------------------
# Leaves across a macro
# ------------------------------------------------------------------

# A leaf whose registers lie on both sides of a macro is routed over or
# round it, and its far pins see a slow edge: a bank port's leaf reached
# registers on both sides of the inner bank column and sign-off read up to
# 186 ps of slew at TT on 14 of its pins, against 60 ps (run second_pass).
# Where a level names the macros, the registers beyond one get a leaf buffer
# of their own among them, driven from the leaf net.
set split_report [open $reports/clock.split.txt w]
if {[info exists clock(split_masters)]} {
    set walls {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $clock(split_masters)} { lappend walls [$inst getBBox] }
    }
    set tree_masters [concat $clock(buffers) $clock(root_buffer)]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tree_masters} continue
        set driver_master [[$driver getInst] getMaster]
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isSequential]} continue
            lassign [$iterm getAvgXY] found x y
            foreach wall $walls {
                set between [expr {[$wall xMin] > min($x, $driver_x) && [$wall xMax] < max($x, $driver_x)}]
                set beside [expr {($y >= [$wall yMin] && $y <= [$wall yMax]) || ($driver_y >= [$wall yMin] && $driver_y <= [$wall yMax])}]
                if {$between && $beside} {
                    lappend far $iterm
                    break
                }
            }
        }
        if {![llength $far]} continue
        set sink_count [expr {[llength [$net getITerms]] - 1}]
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
        set buffer [odb::dbInst_create $block $driver_master clkbuf_split_$name]
        set split [odb::dbNet_create $block clknet_split_$name]
        $split setSigType CLOCK
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} { $pin connect $net }
            if {[$pin isOutputSignal]} { $pin connect $split }
        }
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $split
        }
        $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
        $buffer setPlacementStatus PLACED
        puts $split_report [format "%-56s %3d of %3d registers beyond a macro, to %s" [$net getName] \
                                [llength $far] $sink_count [$buffer getName]]
    }
}
close $split_report
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again once that arrival exists.
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Block clock pins on the tree
# ------------------------------------------------------------------

# Arrival of clk at a pin at the slow corner, midway between early and late,
# or nothing where clk does not reach the pin
proc clock_arrival_at {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk ss]} { return "" }
    return [sta::time_sta_ui [dict get $times clk ss]]
}

# Positions of the buffers from a tree net's driver to a pin: one at the
# driver, then, along a row line level with the pin, each at the farthest
# row position within a hop of the last, or at the first one past a stretch
# without rows.
proc block_chain {from_x from_y to_x to_y} {
    global block clock dbu
    set low_y inf
    set high_y -inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        set low_y  [expr {min($low_y, [$box yMin])}]
        set high_y [expr {max($high_y, [$box yMax])}]
    }
    set line_y [expr {min(max($to_y, $low_y), $high_y - 1)}]
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $line_y && [$box yMax] > $line_y} {
            lappend spans [list [expr {[$box xMin] + $dbu}] [expr {[$box xMax] - 2 * $dbu}]]
        }
    }

    set hop [expr {round($clock(block_hop) * $dbu)}]
    set direction [expr {$to_x > $from_x ? 1 : -1}]
    set positions [list [list $from_x $from_y]]
    set last $from_x
    while {abs($to_x - $last) > $hop} {
        set reach [expr {$last + $direction * $hop}]
        set farthest ""
        set beyond ""
        foreach span $spans {
            lassign $span left right
            # farthest legal point between the last buffer and its reach
            set near [expr {$direction > 0 ? max($left, $last + 1) : min($right, $last - 1)}]
            set far  [expr {$direction > 0 ? min($right, $reach) : max($left, $reach)}]
            if {($far - $near) * $direction >= 0} {
                if {$farthest eq "" || ($far - $farthest) * $direction > 0} { set farthest $far }
            }
            # nearest legal point past the reach
            set first [expr {$direction > 0 ? max($left, $reach) : min($right, $reach)}]
            if {($first - $reach) * $direction >= 0 && ($first - ($direction > 0 ? $right : $left)) * $direction <= 0
                && ($to_x - $first) * $direction > 0} {
                if {$beyond eq "" || ($first - $beyond) * $direction < 0} { set beyond $first }
            }
        }
        if {$farthest ne "" && ($farthest - $last) * $direction > 0} {
            set next $farthest
        } elseif {$beyond ne ""} {
            set next $beyond
        } else {
            break
        }
        lappend positions [list $next $line_y]
        set last $next
    }
    return $positions
}

# Whether the clock port reaches a buffer of the builder through buffers alone
proc on_root_tree {inst} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { return 0 }
        if {[llength [$input getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || !([string match clkbuf* [$driver getName]] || [string match delaybuf* [$driver getName]])} {
            return 0
        }
        set inst $driver
    }
    return 0
}

proc nearest_candidate {candidates arrival} {
    set chosen [lindex $candidates 0]
    foreach candidate $candidates {
        if {abs([lindex $candidate 0] - $arrival) < abs([lindex $chosen 0] - $arrival)} { set chosen $candidate }
    }
    return $chosen
}

# Drives a pin from a tree net through a new chain, in place of any earlier
# one, and returns the pin's arrival.
proc drive_block_pin {iterm candidate} {
    global block clock
    lassign $candidate source_arrival source_net source_box
    set inst [$iterm getInst]
    set name [string map {. _ / _} [$inst getName]]
    $iterm disconnect
    foreach buffer [$block getInsts] {
        if {[string match clkbuf_block_${name}_* [$buffer getName]]} { odb::dbInst_destroy $buffer }
    }
    foreach net [$block getNets] {
        if {[string match clknet_block_${name}_* [$net getName]]} { odb::dbNet_destroy $net }
    }

    set master [[ord::get_db] findMaster $clock(block_buffer)]
    set from_x [expr {([$source_box xMin] + [$source_box xMax]) / 2}]
    set from_y [expr {([$source_box yMin] + [$source_box yMax]) / 2}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set input $source_net
    set index 0
    foreach position [block_chain $from_x $from_y $pin_x $pin_y] {
        set buffer [odb::dbInst_create $block $master clkbuf_block_${name}_$index]
        set output [odb::dbNet_create $block clknet_block_${name}_$index]
        $output setSigType CLOCK
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} { $pin connect $input }
            if {[$pin isOutputSignal]} { $pin connect $output }
        }
        $buffer setLocation {*}$position
        $buffer setPlacementStatus PLACED
        set input $output
        incr index
    }
    $iterm connect $input
    estimate_parasitics -placement
    set arrival [clock_arrival_at [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    if {$arrival eq ""} { error "clock: clk does not reach [$inst getName] through its new chain" }
    puts [format "clock: %s from %s at %.1f ps through %d buffers, pin at %.1f ps" \
              [$inst getName] [$source_net getName] $source_arrival $index $arrival]
    return $arrival
}

# Tree nets that may drive a pin early: the outputs of the builder's buffers
# that the clock port reaches through buffers alone, ahead of any clock gate
proc tree_candidates {} {
    global block
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf* $name] && ![string match delaybuf* $name]} continue
        if {[string match clkbuf_macro_* $name] || [string match clkbuf_block_* $name]} continue
        if {![on_root_tree $inst]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set arrival [clock_arrival_at [get_pins $name/[[$iterm getMTerm] getName]]]
            if {$arrival ne ""} { lappend candidates [list $arrival [$iterm getNet] [$inst getBBox]] }
        }
    }
    if {![llength $candidates]} { error "clock: no tree net of clk to drive early pins from" }
    return [lsort -real -index 0 $candidates]
}

# Drives a pin from the tree net that brings it nearest its target: a first
# guess, then the net that corrects the measured error, at most four times,
# keeping the best. Returns the pin's arrival.
proc drive_early {iterm target candidates} {
    global clock
    set guess $target
    set best {}
    for {set round 0} {$round < 4} {incr round} {
        set chosen [nearest_candidate $candidates $guess]
        set error [expr {[drive_block_pin $iterm $chosen] - $target}]
        if {![llength $best] || abs($error) < abs([lindex $best 0])} { set best [list $error $chosen] }
        if {abs($error) <= $clock(block_tolerance)} break
        set guess [expr {[lindex $chosen 0] - $error}]
    }
    if {[lindex $best 1] ne $chosen} { drive_block_pin $iterm [lindex $best 1] }
    set inst [$iterm getInst]
    return [list [clock_arrival_at [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] [[lindex [lindex $best 1] 1] getName]]
}

# One more buffer behind each tree buffer on the clock port, between it and
# every load of its net but the block chains. The tree builder hangs a
# register branch on the port through its own delay chain beside the root
# buffer; delayed at the root alone, that branch stayed early and its port
# registers stood 108.2 ps from the rest at sign-off (run fifth_pass).
proc delay_root {index} {
    global block clock
    set port_net [[$block findBTerm clk] getNet]
    set roots {}
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {([string match clkbuf* $name] || [string match delaybuf* $name]) && ![string match clkbuf_block_* $name]} {
            lappend roots $inst
        }
    }
    if {![llength $roots]} { error "clock: no tree buffer on the clock port" }
    set master [[ord::get_db] findMaster $clock(root_buffer)]
    set branch 0
    foreach root $roots {
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
        }
        set buffer [odb::dbInst_create $block $master delaybuf_root_${index}_$branch]
        set net [odb::dbNet_create $block clknet_root_delay_${index}_$branch]
        $net setSigType CLOCK
        foreach iterm [$root_net getITerms] {
            if {[$iterm isOutputSignal] || [string match clkbuf_block_* [[$iterm getInst] getName]]} continue
            $iterm disconnect
            $iterm connect $net
        }
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} { $pin connect $root_net }
            if {[$pin isOutputSignal]} { $pin connect $net }
        }
        $buffer setLocation [[$root getBBox] xMin] [[$root getBBox] yMin]
        $buffer setPlacementStatus PLACED
        incr branch
    }
    estimate_parasitics -placement
    return [llength $roots]
}

# Block clock pins go on the root net. The top's registers then wait behind
# buffers at the root until they meet the blocks' registers, and each pin
# that the level names with its clock (the divided clock's gate) is driven
# early by the arrival at that clock's registers after the pin, measured with
# the pin on a register leaf.
set dbu [$block getDbUnitsPerMicron]
if {[llength $block_clocks] || [info exists clock(early_pins)]} {
    set early_report [open $reports/clock.early.txt w]
}
if {[llength $block_clocks]} {
    source flow/insertion.tcl
    set view [lindex $block_views(libs,ss) 0]
    set candidates [tree_candidates]
    set block_arrivals {}
    foreach iterm $block_clocks {
        set inst [$iterm getInst]
        set insertion [lindex [view_insertion $view [[$inst getMaster] getName] [[$iterm getMTerm] getName]] 2]
        drive_block_pin $iterm [lindex $candidates 0]
        lappend block_arrivals $iterm $insertion
    }

    set added 0
    set delay_buffers 0
    while 1 {
        set mean [mean_clock_arrival clk ss]
        set total 0.0
        foreach {iterm insertion} $block_arrivals {
            set total [expr {$total + [clock_arrival_at [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] + $insertion}]
        }
        set late [expr {$total / ([llength $block_arrivals] / 2)}]
        if {$late - $mean <= $clock(block_tolerance) || $added >= $clock(root_delay_limit)} break
        incr delay_buffers [delay_root $added]
        incr added
    }

    # Each block then moves to the net of the root chain or tree that brings
    # its registers nearest the mean.
    set candidates [tree_candidates]
    foreach {iterm insertion} $block_arrivals {
        drive_early $iterm [expr {$mean - $insertion}] $candidates
    }
    set mean [mean_clock_arrival clk ss]
    foreach {iterm insertion} $block_arrivals {
        set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set arrival [clock_arrival_at [get_pins $pin_name]]
        puts $early_report [format "%-32s pin %6.1f ps + insertion %6.1f ps = %6.1f ps, %+6.1f ps from the mean" \
                          $pin_name $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
    }
    puts $early_report [format "%-32s %d steps, %d buffers" "root delay" $added $delay_buffers]
}
if {[info exists clock(early_pins)]} {
    set candidates [tree_candidates]
    set mean [mean_clock_arrival clk ss]
    foreach {name clock_name} $clock(early_pins) {
        set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
        set arrival [clock_arrival_at [get_pins $name]]
        if {$arrival eq ""} { error "clock: clk does not reach $name" }
        set insertion [expr {[mean_clock_arrival $clock_name ss] - $arrival}]

        # The leaf buffer that held the pin for the measurement goes.
        set net [$iterm getNet]
        $iterm disconnect
        if {[string match clknet_macro_* [$net getName]] && [llength [$net getITerms]] == 1} {
            set buffer [[lindex [$net getITerms] 0] getInst]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        lassign [drive_early $iterm [expr {$mean - $insertion}] $candidates] arrival source
        puts $early_report [format "%-32s pin %6.1f ps + insertion %6.1f ps = %6.1f ps, %+6.1f ps from the mean, from %s" \
                          $name $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}] $source]
    }
}
if {[info exists early_report]} {
    puts $early_report [format "%-32s %6.1f ps at SS" "mean register arrival" [mean_clock_arrival clk ss]]
    close $early_report
}
# The port budgets count from the register at the registers' mean clock
# arrival, which the root delay has moved, so the SDC is read again. Read
# only before it, the budgets held the top's inputs to a register
# clocked over 100 ps early, and hold repair placed 5,698 buffers (run
# fourth_pass, first attempt).
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
report_stage_timing clock_tree

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

set setup_margin [expr {[info exists stage_margin(clock)] ? $stage_margin(clock) : 0}]
repair_timing -setup -setup_margin $setup_margin -verbose

# Hold buffers come from their own list alone, and every other buffer is
# barred while they are placed.
set cells_before [llength [$block getInsts]]
set_dont_use [get_lib_cells {BUF* HB*}]
unset_dont_use [get_lib_cells $clock(hold_buffers)]
repair_timing -hold -hold_margin $clock(hold_margin) -verbose
unset_dont_use [get_lib_cells {BUF* HB*}]
set_dont_use $platform(dont_use)
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

detailed_placement
check_placement -verbose
global_connect
check_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $reports/clock.check_setup.rpt
report_stage_timing clock
tee -quiet -file $reports/clock.skew.rpt {report_clock_skew -setup -digits 1}
tee -quiet -append -file $reports/clock.skew.rpt {report_clock_skew -hold -digits 1}
tee -quiet -file $reports/clock.latency.rpt {report_clock_latency -digits 1}
tee -quiet -file $reports/clock.area.rpt {report_design_area}
report_cell_usage -verbose -file $reports/clock.cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock.electrical.rpt

set handle [open $reports/clock.tree.txt w]
puts $handle [format "%-28s %6d" "tree buffers and inverters" $tree_cells]
puts $handle [format "%-28s %6d" "hold buffers" $hold_cells]
puts $handle [format "%-28s %6.1f ps" "hold margin" $clock(hold_margin)]
close $handle
puts "clock: $tree_cells tree cells, $hold_cells hold buffers"

write_db $build/clock.odb
