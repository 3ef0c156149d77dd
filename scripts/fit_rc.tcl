# ------------------------------------------------------------------
# fit_rc.tcl: routed layer lengths and extracted RC per net
# ------------------------------------------------------------------
#
# Run as: FIT_DB=ROUTED.odb FIT_TABLE=NETS.tsv openroad -exit scripts/fit_rc.tcl
# Writes one row per routed signal net for scripts/fit_rc.py. Capacitance is
# the extracted wire capacitance alone, ground and coupling, without pins.

source build/platform/platform.tcl

foreach name {FIT_DB FIT_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "fit_rc: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(FIT_DB)]} {
    puts "fit_rc: FAIL, no file $::env(FIT_DB)"
    exit 1
}
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

read_db $::env(FIT_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

set metals {}
set cuts {}
foreach layer [$tech getLayers] {
    switch [$layer getType] {
        ROUTING { lappend metals [$layer getName] }
        CUT     { lappend cuts [$layer getName] }
    }
}

# A via is counted on its cut layer, found between its bottom and top metal.
proc cut_layer {bottom} {
    set upper [$bottom getUpperLayer]
    if {$upper eq "NULL" || [$upper getType] ne "CUT"} { return "" }
    return [$upper getName]
}

# ------------------------------------------------------------------
# Routed lengths and vias
# ------------------------------------------------------------------

# Lengths run between the points of each path, on the centre line. Patches
# add no point and so no length.
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    foreach layer [concat $metals $cuts] { set amount($name,$layer) 0 }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        while {[$paths getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            set point [odb::dbWirePathShape_point_get $shape]
            set next_x [$point getX]
            set next_y [$point getY]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getVia] }
                set cut [cut_layer [$via getBottomLayer]]
                if {$cut ne ""} { incr amount($name,$cut) }
            } else {
                set layer [[odb::dbWirePathShape_layer_get $shape] getName]
                set amount($name,$layer) [expr {$amount($name,$layer) + abs($next_x - $x) + abs($next_y - $y)}]
            }
            set x $next_x
            set y $next_y
        }
    }
    lappend nets $net
}
if {![llength $nets]} {
    puts "fit_rc: FAIL, no signal net of $::env(FIT_DB) has routed wires"
    exit 1
}
puts "fit_rc: [llength $nets] routed signal nets"

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# Via resistance comes from the database, as the route stage's set_layer_rc
# left it, and wire RC from the rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(kit)/rcx_patterns.rules

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set handle [open $::env(FIT_TABLE) w]
puts $handle [join [concat net pins ground_ff coupling_ff resistance_ohm $metals $cuts] "\t"]
foreach net $nets {
    set name [$net getName]
    set row [list $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    lappend row [format %.5f [$net getTotalCapacitance]] [format %.5f [$net getTotalCouplingCap]] \
        [format %.4f [$net getTotalResistance]]
    foreach layer $metals { lappend row [format %.4f [expr {$amount($name,$layer) / double($dbu)}]] }
    foreach layer $cuts { lappend row $amount($name,$layer) }
    puts $handle [join $row "\t"]
}
close $handle
puts "fit_rc: wrote $::env(FIT_TABLE)"
