# ------------------------------------------------------------------
# views.tcl: abstract and timing model of a hardened level
# ------------------------------------------------------------------
#
# Run with VIEW_CORNER (ss, tt or ff), VIEW_STAGE and VIEW_NAME in the
# environment. One corner is loaded a session, because with both loaded the
# fast model gets the slow clock-to-output.

source flow/common.tcl
source flow/$level/setup.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
# The views go to VIEWS_DIR (the Makefile's), by default the level's views
# folder; the top's early stages read a slice's views from another folder.
set views  [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

# The flow itself loads SS and FF only. The typical model, which sign-off
# also reads, comes from the kit's TT views and the macros' own views.
if {$corner eq "tt"} {
    set libs {}
    foreach lib $platform(libs,ss) {
        set name [string map {_SS_ _TT_} [file tail $lib]]
        set found [glob -nocomplain $platform(kit)/lib/NLDM/$name $platform(kit)/lib/NLDM/$name.gz]
        if {[llength $found] != 1} { error "views: no TT view for [file tail $lib]" }
        lappend libs [lindex $found 0]
    }
    foreach lib $platform(macro_libs,ss) {
        lappend libs $platform(kit)/lib/NLDM/[regsub {_ss\.lib$} [file tail $lib] .lib]
    }
} else {
    set libs [concat $platform(libs,$corner) $platform(macro_libs,$corner)]
}

# A level built on hardened blocks reads their models at the same corner,
# or the paths through them would be missing from its own.
if {[info exists block_views(abstracts)]} {
    if {![info exists block_views(libs,$corner)]} { error "views: no block view at $corner" }
    lappend libs {*}$block_views(libs,$corner)
}

read_db $build/$stage.odb
suppress_message STA 1212
suppress_message STA 1111
foreach lib $libs {
    read_liberty $lib
}
apply_cell_lists

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The model is written from the functional SDC without its driving cell,
# which write_timing_model would otherwise count into every input arc.
set handle [open constraints/$level.func.sdc]
set text [read $handle]
close $handle
set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\M}]
set sdc $views/$level.views.sdc
set handle [open $sdc w]
puts $handle [join $kept "\n"]
close $handle
read_constraints $sdc
free_test_inputs $place(test_input_budget)

# Once the tree is built, the budgets count from its arrival. A routed level
# is extracted, and an unrouted one estimated.
if {$stage ni {floorplan global_place place}} {
    set ::clock_tree_built 1
    read_constraints $sdc
    free_test_inputs $place(test_input_budget)
}
if {$stage in {route repair final}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform(kit)/rcx_patterns.rules
    write_spef $views/$level.$corner.spef
    read_spef $views/$level.$corner.spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

set model $views/${level}_$::env(VIEW_NAME).lib
write_timing_model -library_name ${level}_$::env(VIEW_NAME) -cell_name $level $model

# The model carries no slew limit, so the level above would drive the
# level's inputs with any slew: 844 slice inputs of the top stood over 320 ps,
# up to 1.81 ns (run fifth_pass). The cell library's default limit goes into
# the model, in the model's time unit.
proc liberty_header {file} {
    set handle [open $file]
    set text [read $handle 20000]
    close $handle
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?\s*;} $text match unit]} { error "views: no time unit in $file" }
    set limit ""
    regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text match limit
    return [list $unit $limit]
}
lassign [liberty_header [lindex $platform(libs,ss) 0]] cell_unit cell_limit
if {$cell_limit eq ""} { error "views: no default slew limit in [lindex $platform(libs,ss) 0]" }
set limit_ps [expr {$cell_unit eq "ps" ? $cell_limit : $cell_limit * 1000.0}]

set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {\n(\s*)time_unit\s*:\s*"?1(ps|ns)"?\s*;[^\n]*\n} $text line indent unit]} {
    error "views: no time unit in $model"
}
if {[string match "*default_max_transition*" $text]} { error "views: $model already sets a slew limit" }
set limit [expr {$unit eq "ps" ? $limit_ps : $limit_ps / 1000.0}]
set text [string map [list $line "$line${indent}default_max_transition : $limit;\n"] $text]
set handle [open $model w]
puts -nonewline $handle $text
close $handle
puts "views: $model limits slew to $limit $unit"

# The abstract blocks every layer the level uses, so that the level above
# routes over it only on its own layers.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
