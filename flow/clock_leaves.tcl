# ------------------------------------------------------------------
# clock_leaves.tcl: clock leaves held within a span
# ------------------------------------------------------------------
#
# A leaf or split buffer that drives registers lying far apart gives the far
# ones a long wire and a late, slow edge. The procedures here find such
# buffers and give each group of registers within the span a buffer of its
# own, of the same master, driven from the net above, so that every register
# keeps its depth in the tree. The span is the half-perimeter of a group's
# bounding box of clock pins, in um.
#
# Registers are the sequential instances on a net other than hardened
# blocks and macros, which a level's clock stage places on the tree itself,
# and other than clock gates. A gate drives a clock net of its own and leads
# a subtree whose latency the tree builder balanced through the gate's clock
# pin, so a gate keeps the place in the tree that the builder gave it.

# True when an instance drives a clock net, as a clock gate does
proc clock_leaf_leads_subtree {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Register clock pins of a net
proc clock_leaf_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[clock_leaf_leads_subtree [$iterm getInst]]} continue
        lappend registers $iterm
    }
    return $registers
}

# Half-perimeter of the clock pins' bounding box, in um
proc clock_leaf_extent {iterms} {
    if {![llength $iterms]} { return 0.0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "clock_leaves: [[$iterm getInst] getName] has no pin shape" }
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Driver pin of a net when it is an output of a tree buffer, or ""
proc clock_leaf_driver {net masters} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $masters} { return $iterm }
    }
    return ""
}

# Clock nets driven by a tree buffer whose registers span more than the span:
# a list of {net-name extent register-count}
proc wide_clock_leaves {span masters} {
    set wide {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [clock_leaf_driver $net $masters] eq ""} continue
        set registers [clock_leaf_registers $net]
        set extent [clock_leaf_extent $registers]
        if {$extent > $span} { lappend wide [list [$net getName] $extent [llength $registers]] }
    }
    return $wide
}

# Groups of register pins, each within the span, taken in x order and, for
# equal x, in y order
proc clock_leaf_groups {iterms span} {
    set keyed {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend keyed [list $x $y $iterm]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set groups {}
    set group {}
    foreach item $keyed {
        set iterm [lindex $item 2]
        set trial [concat $group [list $iterm]]
        if {[llength $group] && [clock_leaf_extent $trial] > $span} {
            lappend groups $group
            set group [list $iterm]
        } else {
            set group $trial
        }
    }
    if {[llength $group]} { lappend groups $group }
    return $groups
}

proc clock_leaf_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# Each wide net keeps the group nearest its driver, and every other group
# gets a buffer of the driver's master at its centre, driven from the
# driver's input net. A driver that has only registers on its net moves to
# the centre of the group it keeps. Writes one line a split net to the report
# and returns the count of buffers added.
proc split_wide_clock_leaves {span masters report} {
    set block [ord::get_db_block]
    set handle [open $report w]
    set added 0
    foreach item [wide_clock_leaves $span $masters] {
        lassign $item name extent count
        set net [$block findNet $name]
        set driver [clock_leaf_driver $net $masters]
        set driver_inst [$driver getInst]
        set parent "NULL"
        foreach pin [$driver_inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set parent [$pin getNet] }
        }
        if {$parent eq "NULL"} { error "clock_leaves: [$driver_inst getName] has no input net" }

        set groups [clock_leaf_groups [clock_leaf_registers $net] $span]
        lassign [$driver getAvgXY] found driver_x driver_y
        set kept 0
        set best inf
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [clock_leaf_centre [lindex $groups $index]] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance < $best} {
                set best $distance
                set kept $index
            }
        }

        set tag [regsub -all {[^A-Za-z0-9_]} $name _]
        set extents {}
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set group [lindex $groups $index]
            lappend extents [format %.1f [clock_leaf_extent $group]]
            if {$index == $kept} continue
            set buffer [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_span_${tag}_$index]
            set output [odb::dbNet_create $block clknet_span_${tag}_$index]
            $output setSigType CLOCK
            foreach pin [$buffer getITerms] {
                if {[$pin isInputSignal]} { $pin connect $parent }
                if {[$pin isOutputSignal]} { $pin connect $output }
            }
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation {*}[clock_leaf_centre $group]
            $buffer setPlacementStatus PLACED
            incr added
        }
        set others [expr {[llength [$net getITerms]] - 1 - [llength [lindex $groups $kept]]}]
        if {$others == 0} {
            $driver_inst setLocation {*}[clock_leaf_centre [lindex $groups $kept]]
            $driver_inst setPlacementStatus PLACED
        }
        puts $handle [format "%-64s %6.1f um, %3d registers in %d groups of %s um, group %d kept, from %s" \
                          $name $extent $count [llength $groups] [join $extents /] $kept [$parent getName]]
    }
    close $handle
    return $added
}
