# ------------------------------------------------------------------
# floorplan.tcl: top-level outline, slices, constant memory and grid
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $platform(site)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc microns {value} { return [expr {$value / double($::dbu)}] }

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# The slices set the height. The top area's width comes from the scan
# netlist's area, its growth and the constant macros at the planned
# utilization.
set cell_area 0.0
set slices {}
set consts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $floorplan(slice_master)} {
        lappend slices [$inst getName]
    } elseif {[$master getName] eq $floorplan(const_master)} {
        lappend consts [$inst getName]
    } elseif {[$master isBlock]} {
        error "floorplan: unexpected macro [$inst getName]"
    } else {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set slices [lsort -dictionary $slices]
set consts [lsort -dictionary $consts]
if {[llength $slices] != 4 || [llength $consts] != 2} {
    error "floorplan: expected four slices and two constant macros, found [llength $slices] and [llength $consts]"
}

set slice_master [[ord::get_db] findMaster $floorplan(slice_master)]
set slice_width  [microns [$slice_master getWidth]]
set height       [microns [$slice_master getHeight]]
set const_master [[ord::get_db] findMaster $floorplan(const_master)]
set const_width  [microns [$const_master getWidth]]
set const_height [microns [$const_master getHeight]]
set const_area   [expr {2 * $const_width * $const_height}]

set top_width [expr {($cell_area * $floorplan(growth) + $const_area) / ($floorplan(utilization) * $height)}]
set top_width [snap_up $top_width [expr {8 * $site_width}]]
set gap       [snap_down $floorplan(slice_gap) $site_width]
set width     [expr {4 * $slice_width + 2 * $gap + $top_width}]
set aspect    [expr {$width / $height}]

# The slice height is chosen for the 5:1 outline, so a ratio off by more
# than a row's worth means that the slice run is stale.
if {abs($aspect - $floorplan(aspect)) > 0.05} {
    error [format "floorplan: outline %.3f x %.3f um is %.2f:1, not %.1f:1" $width $height $aspect $floorplan(aspect)]
}

# The slices fill the height, so the core is the whole die and the rows
# run between the slices only.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site $platform(site)
source $platform(tracks)

# The two rows at the north and south edges go, so that the outer rails keep
# their vias to the M5 straps. The core stays the whole die, since the
# slices fill its height.
set margin [expr {round(2 * $row_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $margin || [$box yMax] > round($height * $dbu) - $margin} {
        odb::dbRow_destroy $row
    }
}
$block setCoreArea [$block getDieArea]

# ------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------

# From west to east: slice 0, channel, slice 1, top area, slice 2, channel,
# slice 3. Slices 2 and 3 are mirrored so that every inner edge faces the
# top area.
set top_left  [expr {2 * $slice_width + $gap}]
set top_right [expr {$top_left + $top_width}]
set slice_places [list \
    [lindex $slices 0] 0.0                                    R0 \
    [lindex $slices 1] [expr {$slice_width + $gap}]           R0 \
    [lindex $slices 2] $top_right                             MY \
    [lindex $slices 3] [expr {$top_right + $slice_width + $gap}] MY]

proc fix_macro {name x y orient} {
    global block dbu
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

foreach {name x orient} $slice_places {
    fix_macro $name $x 0.0 $orient
}

# ------------------------------------------------------------------
# Constant memory
# ------------------------------------------------------------------

# Side by side in the middle of the top area with their pins facing the
# central spine. The kit puts the pins on the west side, so the west macro
# is mirrored.
set centre  [expr {($top_left + $top_right) / 2}]
set west_x  [snap_down [expr {$centre - $floorplan(spine) / 2 - $const_width}] $site_width]
set east_x  [snap_up [expr {$centre + $floorplan(spine) / 2}] $site_width]
# The macros stand on a multiple of 2.16 um, which is on both the row grid
# and the M4 track grid. On the row grid alone their M4 pins lay between two
# tracks and detailed routing could not reach them (DRT-0255).
set const_y [snap_down [expr {($height - $const_height) / 2}] 2.16]
fix_macro [lindex $consts 0] $west_x $const_y MY
fix_macro [lindex $consts 1] $east_x $const_y R0

# Halos: rows are cut back around every block, and a blockage over each
# block and its halo keeps global placement out of it.
set halo [expr {round($floorplan(halo) * $dbu)}]
foreach name [concat $slices $consts] {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $halo)}] [expr {max(0, [$box yMin] - $halo)}] \
        [expr {min(round($width * $dbu), [$box xMax] + $halo)}] [expr {min(round($height * $dbu), [$box yMax] + $halo)}]
}
tapcell -distance 25 -tapcell_master $platform(tap) -endcap_master $platform(tap) \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# M1 and M2 rails and M5 straps in the top area and channels, M8 and M9
# straps over the whole die. The slices' M5 straps and the constant macros'
# M4 supply pins are reached by via stacks. The M9 straps are the pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $power(strap_width) -spacing $power(strap_spacing) \
    -pitch $power(strap_pitch) -offset $power(strap_offset)
add_pdn_stripe -grid core -layer M8 -width $power(m8_width) -spacing $power(m8_spacing) \
    -pitch $power(m8_pitch) -offset [expr {$power(m8_pitch) / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $power(m9_width) -spacing $power(m9_spacing) \
    -pitch $power(m9_pitch) -offset [expr {$power(m9_pitch) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The kit's default V6 arrays stand 34 nm apart against the rule's 45 nm
# (21,630 V6.S.1-2-3 at sign-off of run second_pass), and its default V8
# arrays break the cut spacing rule too.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $power(stack_cut_pitch)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name slices -voltage_domains CORE -macro -cells $floorplan(slice_master) \
    -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch $power(stack_cut_pitch)

define_pdn_grid -name consts -voltage_domains CORE -macro -cells $floorplan(const_master) \
    -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid consts -layers {M4 M5}

pdngen

# The core grid's M5 straps, with their via stacks, are taken off the slices.
# The slice abstract that the top reads has no M5 obstruction, so pdngen drew
# them over slices 1 to 3 off the slices' own straps, beside their M5 wires
# (M5.S.1 and M5.AUX.3 at sign-off of run third_pass).
set m5 [[ord::get_db_tech] findLayer M5]
set removed_straps 0
set removed_vias 0
foreach name $slices {
    set slice_box [[$block findInst $name] getBBox]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        set straps {}
        set others {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMin] < [$slice_box xMin] || [$sbox xMax] > [$slice_box xMax] ||
                    [$sbox yMin] < [$slice_box yMin] || [$sbox yMax] > [$slice_box yMax]} continue
                if {![$sbox isVia] && [$sbox getTechLayer] eq $m5} {
                    lappend straps $sbox
                } else {
                    lappend others $sbox
                }
            }
        }
        set strap_boxes [lmap sbox $straps { list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] }]
        foreach sbox $others {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                if {[[$via getBottomLayer] getRoutingLevel] > 7} continue
            } elseif {[[$sbox getTechLayer] getRoutingLevel] > 7} {
                continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach strap $strap_boxes {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    odb::dbSBox_destroy $sbox
                    incr removed_vias
                    break
                }
            }
        }
        foreach sbox $straps {
            odb::dbSBox_destroy $sbox
            incr removed_straps
        }
    }
}
puts "floorplan: removed $removed_straps core M5 straps and $removed_vias via and landing shapes over the slices"

# The top's flow reads the slice's abstract without its M5 obstruction (see
# the level's setup), so M5 is blocked over each slice here instead, once the
# grid has its via stacks onto the slice's straps.
foreach name $slices {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set ports [lsort -dictionary $ports]

# Patterns match as globs, except that brackets stand for themselves.
proc take_ports {patterns} {
    upvar ports ports
    set taken {}
    foreach pattern $patterns {
        set pattern [string map {\[ \\[ \] \\]} $pattern]
        foreach port $ports {
            if {[string match $pattern $port] && $port ni $taken} { lappend taken $port }
        }
    }
    set ports [lmap port $ports { expr {$port in $taken ? [continue] : $port} }]
    return $taken
}

proc bit_range {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# Scan bits by side: the top's chains 0 to 5 and slices 0 and 1 west, the
# top's chains 6 to 11 and slices 2 and 3 east
set half [expr {$scan(chains) / 2}]
set west_bits [concat [bit_range {} 0 [expr {$half - 1}]] \
                   [bit_range {} $scan(slice_base) [expr {$scan(slice_base) + 2 * $scan(slice_bits) - 1}]]]
set east_bits [concat [bit_range {} $half [expr {$scan(chains) - 1}]] \
                   [bit_range {} [expr {$scan(slice_base) + 2 * $scan(slice_bits)}] \
                        [expr {$scan(slice_base) + 4 * $scan(slice_bits) - 1}]]]
set west_in  [take_ports [lmap bit $west_bits { string cat scan_in $bit }]]
set west_out [take_ports [lmap bit $west_bits { string cat scan_out $bit }]]
set east_in  [take_ports [lmap bit $east_bits { string cat scan_in $bit }]]
set east_out [take_ports [lmap bit $east_bits { string cat scan_out $bit }]]
set west_mid [take_ports {scan_en}]
set east_mid [take_ports {test_mode}]
set north [take_ports $floorplan(north_groups)]
set south [take_ports $floorplan(south_groups)]
if {[llength $ports]} { error "floorplan: ports with no edge: $ports" }

# Power shapes that a pin track must clear, as spans across the track
# direction on one layer
proc power_spans {layer vertical} {
    global block
    set spans {}
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {$vertical} {
                    lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
                } else {
                    lappend spans [list [microns [$box yMin]] [microns [$box yMax]]]
                }
            }
        }
    }
    return $spans
}

# The free track nearest a position, one track kept empty on each side of
# every pin
proc free_track {position offset pitch low high spans usedvar} {
    upvar $usedvar used
    set clearance 0.1
    set candidate [expr {round(($position - $offset) / $pitch)}]
    for {set step 0} {$step < 400} {incr step} {
        foreach index [list [expr {$candidate + $step}] [expr {$candidate - $step}]] {
            set try [expr {$offset + $index * $pitch}]
            if {$try < $low || $try > $high} continue
            if {[dict exists $used $index] || [dict exists $used [expr {$index - 1}]] ||
                [dict exists $used [expr {$index + 1}]]} continue
            set clear 1
            foreach span $spans {
                if {$try > [lindex $span 0] - $clearance && $try < [lindex $span 1] + $clearance} { set clear 0; break }
            }
            if {$clear} {
                dict set used $index 1
                return $try
            }
        }
    }
    error "floorplan: no free track near $position"
}

# North and south: M5 tracks over the top area, spread evenly in order
set edge_spans [power_spans $floorplan(edge_layer) 1]
foreach {names y} [list $north $height $south 0.0] {
    set used {}
    set low  [expr {$top_left + $floorplan(halo)}]
    set high [expr {$top_right - $floorplan(halo)}]
    set step [expr {($high - $low) / [llength $names]}]
    set position [expr {$low + $step / 2}]
    foreach port $names {
        set x [free_track $position 0.012 0.048 $low $high $edge_spans used]
        place_pin -pin_name $port -layer $floorplan(edge_layer) -location [list $x $y] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# West and east: M6 tracks clear of the grid's via rows, which stand under
# the M8 straps. Scan inputs go in the north half, where the chains begin,
# and scan outputs in the south half.
set side_spans [power_spans M8 0]
foreach {x inputs middle outputs} [list 0.0 $west_in $west_mid $west_out $width $east_in $east_mid $east_out] {
    set used {}
    set middle_y [expr {$height / 2}]
    foreach {names low high} [list $inputs [expr {$middle_y + 2}] [expr {$height - 2}] \
                                  $outputs 2.0 [expr {$middle_y - 2}]] {
        set step [expr {($high - $low) / [llength $names]}]
        set position [expr {$high - $step / 2}]
        foreach port $names {
            set y [free_track $position 0.016 0.064 $low $high $side_spans used]
            place_pin -pin_name $port -layer $floorplan(side_layer) -location [list $x $y] \
                -pin_size {0.192 0.032} -force_to_die_boundary
            set position [expr {$position - $step}]
        }
    }
    foreach port $middle {
        set y [free_track $middle_y 0.016 0.064 0.0 $height $side_spans used]
        place_pin -pin_name $port -layer $floorplan(side_layer) -location [list $x $y] \
            -pin_size {0.192 0.032} -force_to_die_boundary
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set slice_area [expr {$slice_width * $height}]
set top_area   [expr {$top_width * $height}]
set handle [open $reports/floorplan.txt w]
puts $handle [format "%-30s %10.1f um2" "top cells after scan swap" $cell_area]
puts $handle [format "%-30s %10.2f" "growth allowed" $floorplan(growth)]
puts $handle [format "%-30s %10.1f um2" "constant macros" $const_area]
puts $handle [format "%-30s %10.2f" "utilization planned" $floorplan(utilization)]
puts $handle [format "%-30s %10.3f x %.3f um" "slice" $slice_width $height]
puts $handle [format "%-30s %10.3f x %.3f um" "top area" $top_width $height]
puts $handle [format "%-30s %10.3f um" "channel" $gap]
puts $handle [format "%-30s %10.3f um" "spine" [expr {$east_x - $west_x - $const_width}]]
puts $handle [format "%-30s %10.3f x %.3f um" "outline" $width $height]
puts $handle [format "%-30s %10.3f" "aspect ratio" $aspect]
puts $handle [format "%-30s %10.3f um" "top area west edge" $top_left]
puts $handle [format "%-30s %10d" "north pins" [llength $north]]
puts $handle [format "%-30s %10d" "south pins" [llength $south]]
puts $handle [format "%-30s %10d" "west pins" [expr {[llength $west_in] + [llength $west_out] + [llength $west_mid]}]]
puts $handle [format "%-30s %10d" "east pins" [expr {[llength $east_in] + [llength $east_out] + [llength $east_mid]}]]
close $handle
