# ------------------------------------------------------------------
# fit_rc.tcl: estimate lengths and extracted capacitance per net
# ------------------------------------------------------------------
#
# Run as: LEVEL=LEVEL BUILD_DIR=FOLDER FIT_DB=ROUTED.odb FIT_TABLE=NETS.tsv
#         openroad -exit scripts/fit_rc.tcl
# Writes one row per routed signal net for scripts/fit_rc.py. The session is
# set up as scripts/check_rc.tcl sets up its own, so that the fit sees the
# global routes and the extracted capacitance that the check compares.

foreach name {LEVEL BUILD_DIR FIT_DB FIT_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "fit_rc: FAIL, $name is not set"
        exit 1
    }
}
if {![file exists $::env(FIT_DB)]} {
    puts "fit_rc: FAIL, no file $::env(FIT_DB)"
    exit 1
}
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 4 }

source flow/common.tcl
source flow/$level/setup.tcl

read_views
read_db $::env(FIT_DB)
apply_cell_lists
apply_routing_layers
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set corner [sta::find_scene ss]

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Estimates are taken on every metal up to the level's top signal layer,
# because pin stubs of the estimate can lie below the lowest routing layer.
set top_layer [lindex [dict get [dict get $platform(routing) $level] signal] end]
set metals {}
set cuts {}
foreach layer [$tech getLayers] {
    switch [$layer getType] {
        ROUTING { lappend metals [$layer getName] }
        CUT     { lappend cuts [$layer getName] }
    }
}
set estimate_metals [lrange $metals 0 [lsearch $metals $top_layer]]
set estimate_cuts {}
foreach layer [lrange $estimate_metals 0 end-1] {
    lappend estimate_cuts [[[$tech findLayer $layer] getUpperLayer] getName]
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
set names [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    foreach layer [concat $metals $cuts] { set routed($name,$layer) 0 }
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
                if {$cut ne ""} { incr routed($name,$cut) }
            } else {
                set layer [[odb::dbWirePathShape_layer_get $shape] getName]
                set routed($name,$layer) [expr {$routed($name,$layer) + abs($next_x - $x) + abs($next_y - $y)}]
            }
            set x $next_x
            set y $next_y
        }
    }
    # The timer's names drop the database's escapes.
    dict set names [string map {\\ {}} $name] $net
}
if {![dict size $names]} {
    puts "fit_rc: FAIL, no signal net of $::env(FIT_DB) has routed wires"
    exit 1
}
puts "fit_rc: [dict size $names] routed signal nets"

proc wire_caps {} {
    global corner names
    set caps [dict create]
    foreach net [get_nets *] {
        set name [get_full_name $net]
        if {![dict exists $names $name]} continue
        dict set caps $name [list [expr {1e15 * [$net wire_capacitance $corner max]}] \
                                 [expr {1e15 * [$net pin_capacitance $corner max]}]]
    }
    return $caps
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

# The extracted SPEF is read back, as in the check, so that the fit sees the
# timer's wire capacitance, coupling included.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(kit)/rcx_patterns.rules
set spef $build/fit_rc.spef
write_spef $spef
read_spef $spef
set extracted [wire_caps]

# ------------------------------------------------------------------
# Global routes
# ------------------------------------------------------------------

source flow/$level/route.tcl
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50

# ------------------------------------------------------------------
# Estimate per layer
# ------------------------------------------------------------------

# The estimated wire capacitance of a net is the sum over layers of the
# layer's capacitance times the length that the estimate puts there, pin
# stubs included. One estimate per layer, with 1 fF/um on that layer and
# none elsewhere, gives those lengths in um. This does not hold on a net
# whose estimate misses a pin (EST-0026), where the timer's figure changes
# with resistance as well.
foreach layer $estimate_metals {
    foreach other $estimate_metals {
        set_layer_rc -layer $other -resistance 1e-3 -capacitance [expr {$other eq $layer ? 1.0 : 0.0}]
    }
    estimate_parasitics -global_routing
    set estimate($layer) [wire_caps]
}

# Segments, vias and pin stubs of the estimate, from the estimator's own
# debug lines, which repeat for each corner
set trace $build/fit_rc.estimate
set_debug_level EST est_rc 1
utl::redirectFileBegin $trace
estimate_parasitics -global_routing
utl::redirectFileEnd
set_debug_level EST est_rc 0

set corners [llength $::view_corners]
set handle [open $trace]
set net ""
while {[gets $handle line] >= 0} {
    if {[regexp {est_rc\] net (\S+)$} $line -> name]} {
        set net [string map {\\ {}} $name]
        foreach layer [concat $estimate_metals $estimate_cuts] {
            set guide($net,$layer) 0.0
            set stub($net,$layer) 0.0
        }
    } elseif {[regexp { via (\d+)-(\d+) r=} $line -> first second]} {
        set cut [cut_layer [$tech findRoutingLayer [expr {min($first, $second)}]]]
        set guide($net,$cut) [expr {$guide($net,$cut) + 1.0 / $corners}]
    } elseif {[regexp {\) ([0-9.]+)u layer=(\d+) } $line -> length number]} {
        set layer [[$tech findRoutingLayer $number] getName]
        set stub($net,$layer) [expr {$stub($net,$layer) + $length / $corners}]
    } elseif {[regexp { -> \S+ ([0-9.]+)u layer=(\d+) } $line -> length number]} {
        set layer [[$tech findRoutingLayer $number] getName]
        set guide($net,$layer) [expr {$guide($net,$layer) + $length / $corners}]
    }
}
close $handle
file delete $trace

# ------------------------------------------------------------------
# Estimate on placement
# ------------------------------------------------------------------

# The placement estimate puts each Steiner branch's horizontal and vertical
# run at the signal wire RC of set_wire_rc. With 1 fF/um in one direction
# and almost none in the other, it gives each net's Steiner length in that
# direction in um.
foreach {direction horizontal vertical} {h 1.0 1e-9 v 1e-9 1.0} {
    set_wire_rc -signal -resistance 1e-3 -h_capacitance $horizontal -v_capacitance $vertical
    estimate_parasitics -placement
    set steiner($direction) [wire_caps]
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

set header [list net pins pin_ff extracted_ff ground_ff coupling_ff resistance_ohm]
foreach layer [concat $estimate_metals $estimate_cuts] { lappend header routed_$layer }
foreach layer [concat $estimate_metals $estimate_cuts] { lappend header guide_$layer }
foreach layer $estimate_metals { lappend header stub_$layer }
foreach layer $estimate_metals { lappend header estimate_$layer }
lappend header steiner_h steiner_v

set handle [open $::env(FIT_TABLE) w]
puts $handle [join $header "\t"]
set rows 0
dict for {name net} $names {
    if {![dict exists $extracted $name]} continue
    set database_name [$net getName]
    lassign [dict get $extracted $name] wire pins
    set row [list $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    lappend row [format %.5f $pins] [format %.5f $wire] \
        [format %.5f [$net getTotalCapacitance]] [format %.5f [$net getTotalCouplingCap]] \
        [format %.4f [$net getTotalResistance]]
    foreach layer $estimate_metals { lappend row [format %.4f [expr {$routed($database_name,$layer) / double($dbu)}]] }
    foreach layer $estimate_cuts { lappend row $routed($database_name,$layer) }
    foreach layer [concat $estimate_metals $estimate_cuts] {
        lappend row [format %.2f [expr {[info exists guide($name,$layer)] ? $guide($name,$layer) : 0.0}]]
    }
    foreach layer $estimate_metals {
        lappend row [format %.2f [expr {[info exists stub($name,$layer)] ? $stub($name,$layer) : 0.0}]]
    }
    foreach layer $estimate_metals {
        set length [expr {[dict exists $estimate($layer) $name] ? [lindex [dict get $estimate($layer) $name] 0] : 0.0}]
        lappend row [format %.4f $length]
    }
    foreach direction {h v} {
        set length [expr {[dict exists $steiner($direction) $name] ? [lindex [dict get $steiner($direction) $name] 0] : 0.0}]
        lappend row [format %.4f $length]
    }
    puts $handle [join $row "\t"]
    incr rows
}
close $handle
puts "fit_rc: wrote $rows nets to $::env(FIT_TABLE)"
