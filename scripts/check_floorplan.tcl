# ------------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ------------------------------------------------------------------
#
# Run as: CHECK_DB=build/LEVEL/place.odb LEVEL=LEVEL openroad -exit scripts/check_floorplan.tcl
# CHECK_EDIT may name a Tcl file that changes the database first (a test case).
# Prints one line per rule and exits non-zero on any failure.

source build/platform/platform.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {rule ok text} {
    global failures
    if {!$ok} { incr failures }
    puts [format "check_floorplan %-12s %-4s %s" $rule [expr {$ok ? "pass" : "FAIL"}] $text]
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

if {$level eq "mvu_slice"} {
    set area 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {$area / $core_area}]
    # The outline is sized so that the final design, after its planned growth,
    # reaches the target, so a placed design may lie below it but not above.
    result utilization [expr {$utilization <= $floorplan(utilization) + 0.02}] \
        [format "%.1f%% of %.0f um2, target %.0f%%" [expr {100 * $utilization}] $core_area [expr {100 * $floorplan(utilization)}]]
    result height [expr {abs([um [$die dy]] - $floorplan(height)) < 0.01}] \
        [format "die %.3f x %.3f um, planned height %.1f um" [um [$die dx]] [um [$die dy]] $floorplan(height)]
} else {
    # The top's own area is the die less the slices, and it holds the top's
    # cells and the constant macros. The outline is 5:1 with the slices' height.
    set area 0.0
    set slice_area 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set box_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getName] eq $floorplan(slice_master)} {
            set slice_area [expr {$slice_area + $box_area}]
        } else {
            set area [expr {$area + $box_area}]
        }
    }
    set own_area [expr {[um [$die dx]] * [um [$die dy]] - $slice_area}]
    set utilization [expr {$area / $own_area}]
    result utilization [expr {$utilization <= $floorplan(utilization) + 0.02}] \
        [format "%.1f%% of the top's own %.0f um2, target %.0f%%" [expr {100 * $utilization}] $own_area [expr {100 * $floorplan(utilization)}]]
    set slice_height [um [[[ord::get_db] findMaster $floorplan(slice_master)] getHeight]]
    set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
    result outline [expr {abs([um [$die dy]] - $slice_height) < 0.01 && abs($aspect - $floorplan(aspect)) <= 0.05}] \
        [format "die %.3f x %.3f um (%.2f:1), slice height %.3f um" [um [$die dx]] [um [$die dy]] $aspect $slice_height]
}

# SLVT is at most 35% of the cells, fill and taps aside.
set counted 0
set slvt 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max(1, $counted)}]
result flavours [expr {$share <= 35.0}] [format "SLVT %d of %d cells (%.1f%%), limit 35%%" $slvt $counted $share]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

if {$level eq "mvu_slice"} {
    set columns {}
    set ok 1
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $floorplan(bank_master)} { set ok 0; lappend faults "$name is not a bank" }
        if {[$inst getOrient] ne "MY"} { set ok 0; lappend faults "$name is [$inst getOrient], pins must face east (MY)" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { set ok 0; lappend faults "$name is not fixed" }
        dict lappend columns [[$inst getBBox] xMin] $name
    }
    result orientation $ok [expr {$ok ? "[llength $macros] banks MY, fixed" : [join $faults "; "]}]

    set xs [lsort -integer [dict keys $columns]]
    set ok [expr {[llength $macros] == 4 && [llength $xs] == 2 &&
                  [llength [dict get $columns [lindex $xs 0]]] == 2 && [lindex $xs 0] == [$die xMin]}]
    set gap [expr {[llength $xs] == 2 ? [um [expr {[lindex $xs 1] - [lindex $xs 0]}]] - [um [[[lindex $macros 0] getMaster] getWidth]] : -1}]
    set ok [expr {$ok && abs($gap - $floorplan(bank_gap)) < 0.2}]
    result columns $ok [format "%d columns at x = %s um, gap %.2f um (planned %.1f), outer column flush west" \
        [llength $xs] [lmap x $xs {um $x}] $gap $floorplan(bank_gap)]
} else {
    # Slices west to east as slice 0 to 3, the east pair mirrored so that
    # every inner edge faces the top area, and channels of at most 12 um inside
    # each pair. The constant macros stand in the top area, pins to the spine.
    set slice_list {}
    set const_list {}
    set faults {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "[$inst getName] is not fixed" }
        if {$master eq $floorplan(slice_master)} {
            lappend slice_list [list [[$inst getBBox] xMin] $inst]
        } elseif {$master eq $floorplan(const_master)} {
            lappend const_list [list [[$inst getBBox] xMin] $inst]
        } else {
            lappend faults "[$inst getName] is an unexpected macro"
        }
    }
    set slice_list [lmap entry [lsort -integer -index 0 $slice_list] { lindex $entry 1 }]
    set const_list [lmap entry [lsort -integer -index 0 $const_list] { lindex $entry 1 }]
    if {[llength $slice_list] != 4 || [llength $const_list] != 2} {
        lappend faults "[llength $slice_list] slices and [llength $const_list] constant macros"
    } else {
        foreach inst $slice_list index {0 1 2 3} orient {R0 R0 MY MY} {
            if {[$inst getName] ne "u_slice$index"} { lappend faults "[$inst getName] stands in place $index" }
            if {[$inst getOrient] ne $orient} { lappend faults "[$inst getName] is [$inst getOrient], wanted $orient" }
        }
        foreach inst $const_list orient {MY R0} {
            if {[$inst getOrient] ne $orient} { lappend faults "[$inst getName] is [$inst getOrient], wanted $orient" }
        }
    }
    result orientation [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "slices R0 R0 MY MY, constant macros MY R0 facing the spine, all fixed"}]

    set faults {}
    set widths {}
    if {[llength $slice_list] == 4 && [llength $const_list] == 2} {
        lassign [lmap inst $slice_list { $inst getBBox }] box0 box1 box2 box3
        foreach {west east} [list $box0 $box1 $box2 $box3] {
            set channel [um [expr {[$east xMin] - [$west xMax]}]]
            lappend widths [format %.2f $channel]
            if {$channel > $floorplan(slice_max_gap) || $channel < 0} { lappend faults "channel of $channel um" }
        }
        if {[$box0 xMin] != [$die xMin] || [$box3 xMax] != [$die xMax]} { lappend faults "outer slices not flush with the die" }
        foreach inst $const_list {
            set box [$inst getBBox]
            if {[$box xMin] < [$box1 xMax] || [$box xMax] > [$box2 xMin]} { lappend faults "[$inst getName] lies outside the top area" }
        }
        lassign [lmap inst $const_list { $inst getBBox }] west east
        set spine [um [expr {[$east xMin] - [$west xMax]}]]
        set middle [expr {([$box1 xMax] + [$box2 xMin]) / 2.0}]
        if {abs(([$east xMin] + [$west xMax]) / 2.0 - $middle) > $dbu} { lappend faults "spine is off the middle of the top area" }
    } else {
        set spine 0
        lappend faults "cannot measure channels"
    }
    result channels [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : [format "channels %s um (at most %.0f), spine %.2f um in the middle" [join $widths " and "] $floorplan(slice_max_gap) $spine]}]
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set halo [expr {round($floorplan(halo) * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        if {[overlaps [$inst getBBox] $keepout]} { lappend intruders "[$inst getName] at [$macro getName]" }
    }
}
result keepouts [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells in a halo: [lrange $intruders 0 4]" : "no cell within $floorplan(halo) um of a macro"}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc edge_of {box} {
    global die
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

# Side and layer wanted for each port, as patterns in order
if {$level eq "mvu_slice"} {
    set sides [list east $floorplan(inner_groups) $floorplan(inner_layer) \
                   north $floorplan(north_pins) $floorplan(edge_layer) \
                   south $floorplan(south_pins) $floorplan(edge_layer)]
} else {
    # Scan bits of the top's chains 0 to 5 and of slices 0 and 1 go west.
    set west_ports {scan_en}
    set east_ports {test_mode}
    for {set bit 0} {$bit < 76} {incr bit} {
        set west [expr {$bit < $scan(chains) ? $bit < $scan(chains) / 2 : $bit < $scan(slice_base) + 2 * $scan(slice_bits)}]
        foreach name [list "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"] {
            if {$west} { lappend west_ports $name } else { lappend east_ports $name }
        }
    }
    set sides [list north $floorplan(north_groups) $floorplan(edge_layer) \
                   south $floorplan(south_groups) $floorplan(edge_layer) \
                   west $west_ports $floorplan(side_layer) \
                   east $east_ports $floorplan(side_layer)]
}

proc wanted_side {name} {
    global sides
    foreach {side patterns layer} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return [list $side $layer] }
        }
    }
    return {none none}
}

set faults {}
set inner_ys {}
set edge_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [wanted_side $name] side layer
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend faults "$name has [llength $pins] pins"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set actual [edge_of $box]
    set actual_layer [[$box getTechLayer] getName]
    if {$actual ne $side || $actual_layer ne $layer} {
        lappend faults "$name on $actual $actual_layer, wanted $side $layer"
    }
    if {$side eq "east"} { lappend inner_ys [expr {([$box yMin] + [$box yMax]) / 2}] }
    if {$side in {north south}} { lappend edge_boxes $name $box }
    if {$level eq "mvu" && $side in {north south} && [info exists box1] &&
        ([$box xMin] < [$box1 xMax] || [$box xMax] > [$box2 xMin])} {
        lappend faults "$name is not over the top area"
    }
}
if {$level eq "mvu_slice"} {
    set inner_ys [lsort -integer $inner_ys]
    set pitch [expr {round(0.048 * $floorplan(inner_tracks) * $dbu)}]
    set close 0
    for {set i 1} {$i < [llength $inner_ys]} {incr i} {
        if {[lindex $inner_ys $i] - [lindex $inner_ys [expr {$i - 1}]] < $pitch} { incr close }
    }
    if {$close} { lappend faults "$close inner pins closer than $floorplan(inner_tracks) tracks" }
}

# Edge pins must stay clear of the M5 straps.
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $floorplan(edge_layer)} continue
            foreach {name box} $edge_boxes {
                if {[$box xMin] < [$wire xMax] && [$wire xMin] < [$box xMax] &&
                    [$box yMin] <= [$wire yMax] && [$wire yMin] <= [$box yMax]} {
                    lappend faults "$name touches a [$net getName] strap"
                }
            }
        }
    }
}
result pins [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "[llength $faults] faults: [lrange $faults 0 4]" : "[llength $inner_ys] east pins, [expr {[llength $edge_boxes] / 2}] north and south pins on $floorplan(edge_layer), all on their sides"}]
# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Each chain is traced through the netlist from its scan input port, through
# any buffers and inverters that repair put on the scan nets.
proc scan_fanout {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    set seen_nets {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$net getName] in $seen_nets} continue
        lappend seen_nets [$net getName]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return [list $flops $ports]
}

set faults {}
set lengths {}
set seen {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set bit [expr {$scan(first_bit) + $chain}]
    set input [$block findBTerm "scan_in\[$bit\]"]
    if {$input eq "NULL" || [$block findBTerm "scan_out\[$bit\]"] eq "NULL"} {
        lappend faults "chain $chain has no ports"
        continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    set reached 0
    while {$net ne "NULL"} {
        lassign [scan_fanout $net] flops ports
        if {"scan_out\[$bit\]" in $ports} { set reached 1 }
        if {[llength $flops] > 1} { lappend faults "chain $chain forks after [expr {$last eq {} ? {its input} : $last}]" }
        if {[llength $flops] == 0} break
        set next [lindex $flops 0]
        if {[$next getName] in $seen} { lappend faults "chain $chain loops at [$next getName]"; break }
        lappend seen [$next getName]
        set last [$next getName]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$reached} { lappend faults "chain $chain does not reach scan_out\[$bit\]" }
    if {$length > $scan(max_length)} { lappend faults "chain $chain has $length flops" }
    if {$length == 0} { lappend faults "chain $chain is empty" }
    lappend lengths $length
}
set unchained 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getName] ni $seen} { incr unchained }
}
if {$unchained} { lappend faults "$unchained scan flops in no chain" }
# At the top, slice k's chains run from scan_in[16k+12+j] to its own
# scan_in[j], and from its scan_out[j] to scan_out[16k+12+j].
proc reaches {net target} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} continue
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $target} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $target} { return 1 }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return 0
}
if {$level eq "mvu"} {
    for {set k 0} {$k < 4} {incr k} {
        set slice [$block findInst u_slice$k]
        for {set j 0} {$j < $scan(slice_bits)} {incr j} {
            set bit [expr {$scan(slice_base) + $k * $scan(slice_bits) + $j}]
            set input [[$block findBTerm "scan_in\[$bit\]"] getNet]
            set output [[$slice findITerm "scan_out\[$j\]"] getNet]
            if {![reaches $input "u_slice$k/scan_in\[$j\]"]} { lappend faults "scan_in\[$bit\] misses u_slice$k" }
            if {![reaches $output "scan_out\[$bit\]"]} { lappend faults "u_slice$k scan_out\[$j\] misses its port" }
        }
    }
}
result chains [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "$scan(chains) chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, limit $scan(max_length)"}]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# The flow's layer settings and every pin and supply wire in the database
# stay within the limits' top layers.
set handle [open signoff/$level.limits.toml]
set limits [read $handle]
close $handle
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer
proc level_of {layer} { return [string range $layer 1 end] }

set layers [dict get $platform(routing) $level]
set faults {}
foreach key {signal clock} {
    set high [lindex [dict get $layers $key] 1]
    if {[level_of $high] > [level_of $top_layer]} { lappend faults "$key layers reach $high" }
}
if {[level_of [lindex [dict get $layers supply] 1]] > [level_of $top_supply_layer]} {
    lappend faults "supply layers reach [lindex [dict get $layers supply] 1]"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_layer : $top_layer}]
            if {[level_of $layer] > [level_of $limit]} { lappend faults "pin [$bterm getName] on $layer" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {[string match M* $layer] && [level_of $layer] > [level_of $top_supply_layer]} {
                lappend faults "[$net getName] wire on $layer"
            }
        }
    }
}
result layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange [lsort -unique $faults] 0 4] "; "] : "signal to $top_layer, supply to $top_supply_layer"}]

if {$failures} {
    puts "check_floorplan: $failures rules failed"
    exit 1
}
puts "check_floorplan: all rules passed"
