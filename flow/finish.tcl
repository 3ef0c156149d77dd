# ------------------------------------------------------------------
# finish.tcl: fill, final database and hand-off views
# ------------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_views
# The stage before is the post-route repair, unless a run names another.
set start [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "repair"}]
read_db $build/$start.odb
apply_cell_lists

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Only the plain fillers go in after routing, in every threshold flavour so
# that each gap matches its neighbours' implant. The decap cells carry M1
# obstructions that can break spacing to the router's pin access.
set fill_masters {}
foreach name $platform(fill) {
    if {![string match FILLER* $name]} continue
    foreach flavour $platform(flavours) {
        lappend fill_masters [regsub {_[A-Z]+$} $name _$flavour]
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_masters $platform(tap)] $build/final.v
tee -quiet -file $reports/final.area.rpt {report_design_area}

# Parasitics for the level above and for flat timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform(kit)/rcx_patterns.rules
write_spef $build/final.spef

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# KLayout reads the LEF files named in the technology file relative to the
# DEF's folder, and a missing one only costs the vias with a warning. A
# run-time copy of the kit's technology file names them by absolute path.
# A hardened block's LEF must be among them: without its size, a mirrored
# block was streamed about its origin instead of its place, over the top area.
set lefs [concat $platform(tech_lef) $platform(cell_lefs) $platform(macro_lefs)]
if {[info exists block_views(lefs)]} { lappend lefs {*}[lmap lef $block_views(lefs) { file normalize $lef }] }
set entries [join [lmap lef $lefs { string cat "<lef-files>" [file normalize $lef] "</lef-files>" }] "\n   "]
set handle [open $platform(kit)/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
if {![regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology]} {
    error "finish: no LEF entry in the kit's technology file"
}
set handle [open $build/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# Standard cells stay instances of the kit's own layouts, and a hardened
# level's cell is its own GDS. The SRAMs have no layout in the kit and stay
# empty cells, which sign-off treats as black boxes.
set cell_gds [lmap flavour $platform(flavours) { string cat $platform(kit)/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
if {[info exists block_views(gds)]} { lappend cell_gds {*}$block_views(gds) }
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$level -rd in_def=$build/final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd layer_map= -rd tech_file=$build/klayout.lyt -rd out_file=$build/final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py > $build/gds.log 2>@1
puts "finish: [file size $build/final.gds] bytes of GDS in $build/final.gds"
