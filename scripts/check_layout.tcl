# ------------------------------------------------------------------
# check_layout.tcl: utilization, channels, SLVT share and hold buffers
# ------------------------------------------------------------------
#
# Run as: LEVEL=mvu_slice CHECK_DB=build/mvu_slice/final.odb openroad -exit scripts/check_layout.tcl
# CHECK_DB defaults to the level's final database. CHECK_EDIT may name a Tcl
# file that changes the database first (a test case).

set failures 0

proc result {rule ok text} {
    global failures
    if {!$ok} { incr failures }
    puts [format "check_layout %-12s %-4s %s" $rule [expr {$ok ? "pass" : "FAIL"}] $text]
}

proc note {text} {
    puts [format "check_layout %-12s      %s" "" $text]
}

proc um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

if {[catch {

source build/platform/platform.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "build/$level/final.odb"}]
if {![file exists $database]} { error "no database $database" }
read_db $database
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { error "$database does not hold the level $level" }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
puts [format "check_layout %s, %s, die %.3f x %.3f um" $level $database \
          [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Instances by LEF class
set macros {}
set cells {}
set taps {}
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE_SPACER"} {
        lappend fill $inst
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}
if {![llength $cells]} { error "$database holds no standard cells" }

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# The outline was sized so that the scan netlist's cells, grown by
# floorplan(growth), and the macros fill floorplan(utilization) of the die.
# The final design must lie between no growth and the planned growth.
if {$level eq "mvu_slice"} {
    set cell_area 0.0
    foreach inst [concat $cells $taps] { set cell_area [expr {$cell_area + [um2 [$inst getMaster]]}] }
    set macro_area 0.0
    foreach inst $macros { set macro_area [expr {$macro_area + [um2 [$inst getMaster]]}] }
    if {![llength $macros]} { error "the slice holds no banks" }
    set utilization [expr {($cell_area + $macro_area) / $die_area}]
    set sized [expr {$floorplan(utilization) * $die_area - $macro_area}]
    set lower [expr {($sized / $floorplan(growth) + $macro_area) / $die_area}]
    set upper $floorplan(utilization)
    result utilization [expr {$utilization >= $lower && $utilization <= $upper}] \
        [format "%.1f%% (%.0f um2 of cells and taps, %.0f um2 of %d macros, die %.0f um2), planned %.0f%%, band %.1f%% to %.1f%%" \
             [expr {100 * $utilization}] $cell_area $macro_area [llength $macros] $die_area \
             [expr {100 * $floorplan(utilization)}] [expr {100 * $lower}] [expr {100 * $upper}]]
    note [format "band: from no growth (%.0f um2 of cells) to the planned %.0f%% (%.0f um2) that sized the outline" \
              [expr {$sized / $floorplan(growth)}] [expr {100 * ($floorplan(growth) - 1)}] $sized]
}

# ------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------

# Side of an instance that holds its signal pins, in the placed orientation
proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {$x - [$box xMin] < [$box xMax] - $x} { incr west } else { incr east }
    }
    return [expr {$west > $east ? "west" : "east"}]
}

# Neighbours face each other across a gap when their heights overlap and no
# other block stands between them. Gaps between slices are channels. A gap
# between a slice and a constant macro is a channel only when the pin edges
# of both face it, because otherwise it is part of the top area's logic.
if {$level eq "mvu"} {
    set slices {}
    set blocks {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {$master eq $floorplan(slice_master)} { lappend slices $inst }
        if {$master in [list $floorplan(slice_master) $floorplan(const_master)]} { lappend blocks $inst }
    }
    set faults {}
    set channels {}
    set others {}
    if {[llength $slices] < 4} { lappend faults "[llength $slices] slice instances found, four expected" }
    set blocks [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $blocks]
    foreach west $blocks {
        set west_box [$west getBBox]
        set east {}
        foreach other $blocks {
            set box [$other getBBox]
            if {[$box xMin] < [$west_box xMax] || [$box yMin] >= [$west_box yMax] || [$box yMax] <= [$west_box yMin]} continue
            if {$east eq "" || [$box xMin] < [[$east getBBox] xMin]} { set east $other }
        }
        if {$east eq ""} continue
        set width [expr {([[$east getBBox] xMin] - [$west_box xMax]) / double($dbu)}]
        set pair "[$west getName]-[$east getName]"
        set west_slice [expr {$west in $slices}]
        set east_slice [expr {$east in $slices}]
        if {$west_slice && $east_slice} {
            set judged 1
        } elseif {$west_slice || $east_slice} {
            set judged [expr {[pin_side $west] eq "east" && [pin_side $east] eq "west"}]
        } else {
            set judged 0
        }
        if {$judged} {
            lappend channels [format "%s %.2f" $pair $width]
            if {$width > $floorplan(slice_max_gap)} { lappend faults [format "%s is %.2f um wide" $pair $width] }
        } else {
            lappend others [format "%s %.2f" $pair $width]
        }
    }
    if {![llength $channels]} { lappend faults "no channel found between slices" }
    result channels [expr {[llength $faults] == 0}] \
        [format "%s um, at most %.1f um%s" [join $channels ", "] $floorplan(slice_max_gap) \
             [expr {[llength $faults] ? ": [join $faults {; }]" : ""}]]
    if {[llength $others]} { note "other gaps, not channels: [join $others {, }] um" }
}

# ------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------

# Every standard cell counts, tie cells too, and taps, fill and decap cells
# do not.
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
result flavours [expr {$share <= 35.0}] \
    [format "SLVT %d of %d cells (%.1f%%), limit 35%%, %d taps and %d fill and decap cells not counted" \
         $slvt [llength $cells] $share [llength $taps] [llength $fill]]

# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

# The tree's buffers, inverters and dummy loads are the one-input cells on
# clock nets. Registers and clock gates have more inputs.
set tree_area 0.0
set tree_cells 0
set hold_area 0.0
set hold_masters {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + [um2 $master]}]
        dict incr hold_masters [$master getName]
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} continue
    set net [[lindex $inputs 0] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        incr tree_cells
        set tree_area [expr {$tree_area + [um2 $master]}]
    }
}
set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]

# The growth allowance is the share of the outline's cell area that was
# reserved for repair, the tree and hold buffers. Hold buffers may take what
# the tree leaves of it.
if {$level eq "mvu"} {
    set own_area $die_area
    set macro_area 0.0
    foreach inst $macros {
        set area [um2 [$inst getMaster]]
        if {[[$inst getMaster] getName] eq $floorplan(slice_master)} {
            set own_area [expr {$own_area - $area}]
        } else {
            set macro_area [expr {$macro_area + $area}]
        }
    }
    set sized [expr {$floorplan(utilization) * $own_area - $macro_area}]
}
set allowance [expr {$sized * (1 - 1 / $floorplan(growth))}]
set hold_master [[ord::get_db] findMaster [lindex $platform(hold_buffers) 0]]
if {$hold_master eq "NULL"} { error "no master [lindex $platform(hold_buffers) 0] for hold buffers" }
set ceiling [expr {int(floor(($allowance - $tree_area) / [um2 $hold_master]))}]
if {!$tree_cells} {
    result hold_buffers 0 "no clock tree in $database, so hold repair has not run"
} else {
    result hold_buffers [expr {$hold_count <= $ceiling}] \
        [format "%d hold buffers (%.1f um2%s), ceiling %d" $hold_count $hold_area \
             [expr {$hold_count ? ", [join [lmap {name count} $hold_masters { string cat $count " " $name }] {, }]" : ""}] \
             [expr {max($ceiling, 0)}]]
    note [format "ceiling: growth allowance %.0f um2 (%.0f%% of %.0f um2 sized) less %.0f um2 of %d tree cells, in %s of %.4f um2" \
              $allowance [expr {100 * (1 - 1 / $floorplan(growth))}] $sized $tree_area $tree_cells \
              [$hold_master getName] [um2 $hold_master]]
}

} failure]} {
    puts "check_layout: FAIL, $failure"
    exit 1
}

if {$failures} {
    puts "check_layout: FAIL, $failures rules failed"
    exit 1
}
puts "check_layout: PASS"
