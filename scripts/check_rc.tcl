# ------------------------------------------------------------------
# check_rc.tcl: global-route parasitics against OpenRCX extraction
# ------------------------------------------------------------------
#
# Run as: LEVEL=LEVEL BUILD_DIR=FOLDER RC_DB=ROUTED.odb openroad -exit scripts/check_rc.tcl
# RC_FILE names the layer RC to judge (flow/layer_rc.tcl unless set) and
# RC_TABLE, if set, receives each judged net's figures. The global routes
# are built again in the session, with the route stage's layer adjustment,
# because a routed database keeps no routes that the estimate can read.

foreach name {LEVEL BUILD_DIR RC_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_rc: FAIL, $name is not set"
        exit 1
    }
}
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 4 }
set rc_file [expr {[info exists ::env(RC_FILE)] && $::env(RC_FILE) ne "" ? $::env(RC_FILE) : "flow/layer_rc.tcl"}]
foreach file [list $::env(RC_DB) $rc_file] {
    if {![file exists $file]} {
        puts "check_rc: FAIL, no file $file"
        exit 1
    }
}

source flow/common.tcl
source flow/$level/setup.tcl

# Limits of the requirements
set min_length     20.0
set cap_tolerance  0.10
set min_share      0.90
set wns_tolerance  20.0

read_views
read_db $::env(RC_DB)
apply_cell_lists
source $rc_file
apply_routing_layers
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)

set block [ord::get_db_block]
set corner [sta::find_scene ss]

# ------------------------------------------------------------------
# Routed signal nets
# ------------------------------------------------------------------

proc routed_length {wire} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set length 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        set x [$point getX]
        set y [$point getY]
        while {[$paths getNextShape $shape]} {
            set point [odb::dbWirePathShape_point_get $shape]
            set length [expr {$length + abs([$point getX] - $x) + abs([$point getY] - $y)}]
            set x [$point getX]
            set y [$point getY]
        }
    }
    return $length
}

set dbu [$block getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set length [expr {[routed_length [$net getWire]] / double($dbu)}]
    # The timer's names drop the database's escapes.
    if {$length > $min_length} { dict set long_nets [string map {\\ {}} [$net getName]] $length }
}
if {![dict size $long_nets]} {
    puts "check_rc: FAIL, $::env(RC_DB) has no routed signal net over $min_length um"
    exit 1
}

proc net_caps {names} {
    global corner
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

# The extracted SPEF is read back, because extract_parasitics alone leaves
# the timer without parasitics. Extraction comes first, so that no estimate
# is left on any net.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(kit)/rcx_patterns.rules
set spef $build/check_rc.spef
write_spef $spef
read_spef $spef
set extracted_wns [worst_slack -corner ss -max]
set extracted [net_caps $long_nets]

# ------------------------------------------------------------------
# Estimate on global routes
# ------------------------------------------------------------------

source flow/$level/route.tcl
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
# The estimate replaces the extracted parasitics on every net.
estimate_parasitics -global_routing
set estimated_wns [worst_slack -corner ss -max]
set estimated [net_caps $long_nets]

# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

set judged 0
set within 0
set wire_within 0
set ratios {}
if {[info exists ::env(RC_TABLE)] && $::env(RC_TABLE) ne ""} {
    set table [open $::env(RC_TABLE) w]
    puts $table [join {net length_um estimated_wire_ff extracted_wire_ff pin_ff} "\t"]
}
dict for {name length} $long_nets {
    if {![dict exists $estimated $name] || ![dict exists $extracted $name]} continue
    lassign [dict get $estimated $name] estimated_wire pins
    lassign [dict get $extracted $name] extracted_wire
    if {$extracted_wire <= 0.0} continue
    incr judged
    set estimated_total [expr {$estimated_wire + $pins}]
    set extracted_total [expr {$extracted_wire + $pins}]
    if {abs($estimated_total - $extracted_total) <= $cap_tolerance * $extracted_total} { incr within }
    if {abs($estimated_wire - $extracted_wire) <= $cap_tolerance * $extracted_wire} { incr wire_within }
    lappend ratios [expr {$estimated_wire / $extracted_wire}]
    if {[info exists table]} {
        puts $table [format "%s\t%.2f\t%.4f\t%.4f\t%.4f" $name $length $estimated_wire $extracted_wire $pins]
    }
}
if {[info exists table]} { close $table }

set failures 0
proc result {rule ok text} {
    global failures
    if {!$ok} { incr failures }
    puts [format "check_rc %-12s %-4s %s" $rule [expr {$ok ? "pass" : "FAIL"}] $text]
}

puts [format "check_rc layer RC       %s on %s" $rc_file $::env(RC_DB)]
set missing [expr {[dict size $long_nets] - $judged}]
result nets [expr {$missing == 0}] \
    [format "%d of %d routed signal nets over %.0f um judged, %d without parasitics" \
         $judged [dict size $long_nets] $min_length $missing]
set share [expr {$judged ? double($within) / $judged : 0.0}]
result capacitance [expr {$judged && $share >= $min_share}] \
    [format "%.1f%% of nets within %.0f%% of extracted total capacitance, at least %.0f%% needed" \
         [expr {100 * $share}] [expr {100 * $cap_tolerance}] [expr {100 * $min_share}]]
if {$judged} {
    set ratios [lsort -real $ratios]
    puts [format "check_rc wire only        %.1f%% within %.0f%%, estimate over extraction: median %.3f, 5%% %.3f, 95%% %.3f" \
              [expr {100.0 * $wire_within / $judged}] [expr {100 * $cap_tolerance}] \
              [lindex $ratios [expr {$judged / 2}]] [lindex $ratios [expr {$judged / 20}]] \
              [lindex $ratios [expr {$judged * 19 / 20}]]]
}
set difference [expr {$estimated_wns - $extracted_wns}]
result wns [expr {abs($difference) <= $wns_tolerance}] \
    [format "estimated %.1f ps, extracted %.1f ps, difference %+.1f ps, at most %.0f ps" \
         $estimated_wns $extracted_wns $difference $wns_tolerance]

if {$failures} {
    puts "check_rc: FAIL, $failures rules failed"
    exit 1
}
puts "check_rc: PASS"
