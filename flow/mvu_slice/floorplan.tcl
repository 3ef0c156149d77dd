# ------------------------------------------------------------------
# floorplan.tcl: lane slice outline, banks, pins and grid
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

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Width from the scan netlist's area, its growth and the macros at the
# planned utilization, with the height fixed by the die
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        if {[$master getName] ne $floorplan(bank_master)} { error "floorplan: unexpected macro [$inst getName]" }
        lappend banks [$inst getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} { error "floorplan: expected four banks, found [llength $banks]" }
set bank_master [[ord::get_db] findMaster $floorplan(bank_master)]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set macro_area  [expr {4 * $bank_width * $bank_height}]

set height $floorplan(height)
set width [expr {($cell_area * $floorplan(growth) + $macro_area) / ($floorplan(utilization) * $height)}]
set width [snap_up $width [expr {8 * $site_width}]]

# The logic beside the banks must keep at least the columns' own width.
set columns_width [expr {2 * $bank_width + $floorplan(bank_gap) + $floorplan(halo)}]
if {$width < 2 * $columns_width} {
    error "floorplan: width $width um leaves too little logic beside the $columns_width um of bank columns"
}

# Rows stop short of the north and south edges, so that the outer rails keep
# their vias to the straps, which run on to the edge and end in the pins.
set margin [expr {2 * $row_height}]
set rows [expr {int(($height - 2 * $margin) / $row_height)}]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $margin $width [expr {$margin + $rows * $row_height}]] -site $platform(site)
source $platform(tracks)

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------

# Two columns of two at the west (outer) edge, mirrored so that their pins
# face east towards the lanes, stacked in the middle of the height so that the
# outer column's nets pass above and below the inner column.
# The banks stand on multiples of 2.16 um, which are on both the row grid
# and the M4 track grid. Off the track grid by 0.036 um, every bank pin lay
# between two tracks and detailed routing could not reach them (DRT-0255).
set bank_step 2.16
set inner_x [snap_up [expr {$bank_width + $floorplan(bank_gap)}] $site_width]
set lower_y [snap_down [expr {$height / 2 - $bank_height}] $bank_step]
set upper_y [snap_up [expr {$lower_y + $bank_height}] $bank_step]
foreach y [list $lower_y $upper_y] {
    if {abs(($y - $margin) / $row_height - round(($y - $margin) / $row_height)) > 1e-6} {
        error "floorplan: bank at y = $y um is off the row grid"
    }
}
set places [list \
    [lindex $banks 0] 0.0      $upper_y \
    [lindex $banks 1] 0.0      $lower_y \
    [lindex $banks 2] $inner_x $upper_y \
    [lindex $banks 3] $inner_x $lower_y]
foreach {name x y} $places {
    set inst [$block findInst $name]
    $inst setOrient MY
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Rows are cut back by the halo, and a blockage over each bank and its halo
# keeps global placement out of it as well.
set halo [expr {round($floorplan(halo) * $dbu)}]
foreach name $banks {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {max(0, [$box xMin] - $halo)}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
tapcell -distance 25 -tapcell_master $platform(tap) -endcap_master $platform(tap) \
    -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# M1 and M2 rails under the cells, M5 straps over the whole slice, banks and
# all, joined to the banks' M4 supply stripes. The straps' ends are the pins.
# The straps are 0.216 um wide because the kit generates M4 to M5 power vias
# for that width alone.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $power(strap_width) -spacing $power(strap_spacing) \
    -pitch $power(strap_pitch) -offset $power(strap_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells $floorplan(bank_master) \
    -halo [lrepeat 4 $floorplan(halo)]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Partial placement blockage along the inner edge (see setup.tcl). It stops
# half a micron short of the edge, because the legalizer takes any blockage
# as a hard one and would flag the row end caps under it.
set band [odb::dbBlockage_create $block [expr {round(($width - $floorplan(edge_band)) * $dbu)}] \
              [expr {round($margin * $dbu)}] [expr {round(($width - 0.5) * $dbu)}] \
              [expr {round(($margin + $rows * $row_height) * $dbu)}]]
$band setMaxDensity $floorplan(edge_band_density)

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set ports [lsort -dictionary $ports]

proc take_ports {patterns} {
    upvar ports ports
    set taken {}
    foreach pattern $patterns {
        foreach port $ports {
            if {[string match $pattern $port] && $port ni $taken} { lappend taken $port }
        }
    }
    set ports [lmap port $ports { expr {$port in $taken ? [continue] : $port} }]
    return $taken
}

set inner [take_ports $floorplan(inner_groups)]
set north [take_ports $floorplan(north_pins)]
set south [take_ports $floorplan(south_pins)]
if {[llength $ports]} { error "floorplan: ports with no edge: $ports" }

# Inner edge: one pin every second M4 track, centred on the height
set track_pitch 0.048
set track_offset 0.012
set tracks [expr {int(($height - $track_offset) / $track_pitch) + 1}]
set needed [expr {[llength $inner] * $floorplan(inner_tracks)}]
if {$needed > $tracks} { error "floorplan: [llength $inner] inner pins need $needed M4 tracks of $tracks" }
set track [expr {$tracks - 1 - ($tracks - $needed) / 2}]
foreach port $inner {
    set y [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $port -layer $floorplan(inner_layer) -location [list $width $y] \
        -pin_size {0.192 0.024} -force_to_die_boundary
    incr track -$floorplan(inner_tracks)
}

# North and south: M5 tracks clear of the straps. Scan port k stands over the
# k-th strip of the logic area, which is where its chain is stitched.
set strap_spans {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $floorplan(edge_layer)} continue
            lappend strap_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
}
set clearance 0.1
set used {}
proc free_track {x} {
    upvar strap_spans strap_spans clearance clearance used used width width
    set candidate [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    for {set step 0} {$step < 200} {incr step} {
        foreach try [list [expr {$candidate + $step * 0.048}] [expr {$candidate - $step * 0.048}]] {
            if {$try < 1.0 || $try > $width - 1.0} continue
            set key [format %.3f $try]
            if {$key in $used} continue
            set clear 1
            foreach span $strap_spans {
                if {$try > [lindex $span 0] - $clearance && $try < [lindex $span 1] + $clearance} { set clear 0; break }
            }
            if {$clear} {
                lappend used $key
                return $try
            }
        }
    }
    error "floorplan: no free M5 track near $x"
}

set logic_left [expr {$inner_x + $bank_width + $floorplan(halo)}]
set logic_width [expr {$width - $logic_left}]
foreach {edge names y} [list north $north $height south $south 0.0] {
    set scan_ports [lsearch -all -inline -glob $names scan_*]
    set others [lsearch -all -inline -not -glob $names scan_*]
    set chains [llength $scan_ports]
    foreach port $scan_ports {
        regexp {\[(\d+)\]} $port -> bit
        set x [expr {$logic_left + ($bit - $scan(first_bit) + 0.5) * $logic_width / $chains}]
        place_pin -pin_name $port -layer $floorplan(edge_layer) -location [list [free_track $x] $y] \
            -pin_size {0.024 0.192} -force_to_die_boundary
    }
    set x [expr {$logic_left + $logic_width / 2}]
    foreach port $others {
        place_pin -pin_name $port -layer $floorplan(edge_layer) -location [list [free_track $x] $y] \
            -pin_size {0.024 0.192} -force_to_die_boundary
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set handle [open $reports/floorplan.txt w]
puts $handle [format "%-28s %10.1f um2" "cell area after scan swap" $cell_area]
puts $handle [format "%-28s %10.2f" "growth allowed" $floorplan(growth)]
puts $handle [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $handle [format "%-28s %10.2f" "utilization planned" $floorplan(utilization)]
puts $handle [format "%-28s %10.3f x %.3f um" "outline" $width $height]
puts $handle [format "%-28s %10.3f um" "bank columns and gap" [expr {$inner_x + $bank_width}]]
puts $handle [format "%-28s %10.3f um" "logic width" $logic_width]
puts $handle [format "%-28s %10d" "inner pins" [llength $inner]]
puts $handle [format "%-28s %10d" "north pins" [llength $north]]
puts $handle [format "%-28s %10d" "south pins" [llength $south]]
close $handle
