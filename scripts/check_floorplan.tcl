# ------------------------------------------------------------------
# check_floorplan.tcl: placed design against floorplan and scan targets
# ------------------------------------------------------------------
#
# Run as: CHECK_DB=build/mvu_slice/place.odb LEVEL=mvu_slice openroad -exit scripts/check_floorplan.tcl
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
    [expr {[llength $intruders] ? "[llength $intruders] cells in a halo: [lrange $intruders 0 4]" : "no cell within $floorplan(halo) um of a bank"}]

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

proc wanted_side {name} {
    global floorplan
    foreach {side patterns layer} [list east $floorplan(inner_groups) $floorplan(inner_layer) \
                                        north $floorplan(north_pins) $floorplan(edge_layer) \
                                        south $floorplan(south_pins) $floorplan(edge_layer)] {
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
}
set inner_ys [lsort -integer $inner_ys]
set pitch [expr {round(0.048 * $floorplan(inner_tracks) * $dbu)}]
set close 0
for {set i 1} {$i < [llength $inner_ys]} {incr i} {
    if {[lindex $inner_ys $i] - [lindex $inner_ys [expr {$i - 1}]] < $pitch} { incr close }
}
if {$close} { lappend faults "$close inner pins closer than $floorplan(inner_tracks) tracks" }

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
    [expr {[llength $faults] ? "[llength $faults] faults: [lrange $faults 0 4]" : "[llength $inner_ys] inner pins on $floorplan(inner_layer), [expr {[llength $edge_boxes] / 2}] edge pins on $floorplan(edge_layer)"}]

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
