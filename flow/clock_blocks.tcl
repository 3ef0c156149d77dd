# ------------------------------------------------------------------
# clock_blocks.tcl: hardened block and early clock pins on the tree
# ------------------------------------------------------------------

# Arrival of clk at a pin at a corner, midway between early and late, or
# nothing where clk does not reach the pin
proc clock_arrival_at {pin {corner ss}} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} { return "" }
    return [sta::time_sta_ui [dict get $times clk $corner]]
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

# Tree nets that may drive a pin early: the clock port's own net, taken at
# its first tree buffer, and the outputs of the builder's buffers that the
# port reaches through buffers alone, ahead of any clock gate. The block
# chains start on the port's net, so that the root delay moves every branch
# of the builder's tree and none of them: the earliest net of the tree was
# the register branch's own delay chain, and the root delay then moved the
# blocks with it.
proc tree_candidates {} {
    global block
    set candidates {}
    set port_net [[$block findBTerm clk] getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[string match clkbuf_block_* [$inst getName]] || ![$iterm isInputSignal]} continue
        set arrival [clock_arrival_at [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        if {$arrival ne ""} {
            lappend candidates [list $arrival $port_net [$inst getBBox]]
            break
        }
    }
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

# Errors of a block's registers from the top's registers' mean at SS and
# FF, given the block's insertion at each. The mean moves as the chains load
# the tree, so it is measured each time.
proc block_errors {pin insertions} {
    set errors {}
    foreach corner {ss ff} {
        dict set errors $corner [expr {[clock_arrival_at $pin $corner] + [dict get $insertions $corner]
                                       - [mean_clock_arrival clk $corner]}]
    }
    return $errors
}

proc worse_error {errors} {
    return [expr {max(abs([dict get $errors ss]), abs([dict get $errors ff]))}]
}

proc mean_error {errors} {
    return [expr {([dict get $errors ss] + [dict get $errors ff]) / 2.0}]
}

# Drives a block's clock pin from the tree net that brings its registers
# nearest the top's registers' mean at SS and FF alike, then pads the chain
# with buffers at the pin while that brings them nearer. Tree nets lie 15 to
# 60 ps apart at SS, and balanced at SS alone on the nearest net, slice 1
# stood 33.1 ps early at SS and slice 3 33.2 ps late at FF (run
# eighth_pass). The net kept is the latest that leaves the registers early
# on the mean of both corners, where one does.
proc drive_block_both {iterm insertions candidates} {
    global block clock
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set guess [expr {[mean_clock_arrival clk ss] - [dict get $insertions ss]}]
    set tried {}
    for {set round 0} {$round < 6} {incr round} {
        set chosen [nearest_candidate $candidates $guess]
        if {[dict exists $tried [lindex $chosen 1]]} break
        drive_block_pin $iterm $chosen
        set errors [block_errors $pin $insertions]
        dict set tried [lindex $chosen 1] [list $chosen $errors]
        if {[worse_error $errors] <= $clock(block_tolerance)} break
        set guess [expr {[lindex $chosen 0] - [mean_error $errors]}]
    }

    set early {}
    set best {}
    dict for {net entry} $tried {
        lassign $entry candidate errors
        set mean [mean_error $errors]
        if {$mean <= 0 && (![llength $early] || $mean > [lindex $early 0])} { set early [list $mean $candidate] }
        if {![llength $best] || [worse_error $errors] < [lindex $best 0]} { set best [list [worse_error $errors] $candidate] }
    }
    set kept [expr {[llength $early] ? [lindex $early 1] : [lindex $best 1]}]
    drive_block_pin $iterm $kept
    set errors [block_errors $pin $insertions]

    set name [string map {. _ / _} [$inst getName]]
    set master [[ord::get_db] findMaster $clock(block_pad_buffer)]
    # Pads go at the head of the chain, each driving the one after it, so
    # that the long wires keep their strong drivers.
    set head [$block findInst clkbuf_block_${name}_0]
    foreach terminal [$head getITerms] {
        if {[$terminal isInputSignal]} { set head_input $terminal }
    }
    for {set pad 0} {$pad < 8 && [mean_error $errors] < 0} {incr pad} {
        set input [$head_input getNet]
        set buffer [odb::dbInst_create $block $master clkbuf_block_${name}_pad$pad]
        set output [odb::dbNet_create $block clknet_block_${name}_pad$pad]
        $output setSigType CLOCK
        $head_input disconnect
        foreach terminal [$buffer getITerms] {
            if {[$terminal isInputSignal]} { $terminal connect $input }
            if {[$terminal isOutputSignal]} { $terminal connect $output }
        }
        $head_input connect $output
        $buffer setLocation {*}[$head getLocation]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set padded [block_errors $pin $insertions]
        if {[worse_error $padded] > [worse_error $errors]} {
            $head_input disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            $head_input connect $input
            estimate_parasitics -placement
            break
        }
        set errors $padded
    }
    puts [format "clock: %s from %s and %d pad buffers, %+.1f ps at SS and %+.1f ps at FF" [$inst getName] \
              [[lindex $kept 1] getName] $pad [dict get $errors ss] [dict get $errors ff]]
    return [worse_error $errors]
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

# Block clock pins go on the clock port's net. The top's registers then wait
# behind buffers at the root until they meet the latest block's registers
# (the outer slices' chains stood 23 and 34 ps after the mean when the
# blocks' average was met), and each pin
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
    set fast_view [lindex $block_views(libs,ff) 0]
    set candidates [tree_candidates]
    set block_arrivals {}
    set fast_insertions {}
    foreach iterm $block_clocks {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set insertion [lindex [view_insertion $view $master [[$iterm getMTerm] getName]] 2]
        dict set fast_insertions $iterm [lindex [view_insertion $fast_view $master [[$iterm getMTerm] getName]] 2]
        drive_block_pin $iterm [lindex $candidates 0]
        lappend block_arrivals $iterm $insertion
    }

    set added 0
    set delay_buffers 0
    # The root delay is added until the latest block can meet the registers
    # at both corners.
    while 1 {
        set mean [mean_clock_arrival clk ss]
        set fast_mean [mean_clock_arrival clk ff]
        set late -inf
        foreach {iterm insertion} $block_arrivals {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set late [expr {max($late, [clock_arrival_at $pin ss] + $insertion - $mean,
                                [clock_arrival_at $pin ff] + [dict get $fast_insertions $iterm] - $fast_mean)}]
        }
        if {$late <= $clock(block_tolerance) || $added >= $clock(root_delay_limit)} break
        incr delay_buffers [delay_root $added]
        incr added
    }

    # Each block then moves to the net of the root chain or tree that brings
    # its registers nearest the mean.
    set candidates [tree_candidates]
    # A second pass mends the blocks that the later ones' chains moved.
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach {iterm insertion} $block_arrivals {
            set insertions [dict create ss $insertion ff [dict get $fast_insertions $iterm]]
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pass && [worse_error [block_errors $pin $insertions]] <= $clock(block_tolerance)} continue
            drive_block_both $iterm $insertions $candidates
        }
    }
    foreach corner {ss ff} {
        set mean [mean_clock_arrival clk $corner]
        foreach {iterm insertion} $block_arrivals {
            if {$corner eq "ff"} { set insertion [dict get $fast_insertions $iterm] }
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set arrival [clock_arrival_at [get_pins $pin_name] $corner]
            puts $early_report [format "%-32s %s pin %6.1f ps + insertion %6.1f ps = %6.1f ps, %+6.1f ps from the mean" \
                              $pin_name $corner $arrival $insertion [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $mean}]]
        }
    }
    set mean [mean_clock_arrival clk ss]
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
