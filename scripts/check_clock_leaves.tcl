# ------------------------------------------------------------------
# check_clock_leaves.tcl: no tree buffer drives registers over the leaf span
# ------------------------------------------------------------------
#
# Run as: LEVEL=mvu BUILD_DIR=build/mvu THREADS=4 CHECK_DB=build/mvu/clock.odb \
#         openroad -exit scripts/check_clock_leaves.tcl
# The span is the level's clock(leaf_span), or CHECK_SPAN where given. Every
# clock net driven by a buffer of the tree is judged on the half-perimeter of
# its registers' clock pins (flow/clock_leaves.tcl). The check fails on any
# net over the span, and when it finds no register on the tree at all.

if {[catch {

source flow/common.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl
source flow/clock_leaves.tcl
set span [expr {[info exists ::env(CHECK_SPAN)] ? $::env(CHECK_SPAN)
                : [info exists clock(leaf_span)] ? $clock(leaf_span) : ""}]
if {$span eq ""} { error "the level $level sets no clock(leaf_span), and CHECK_SPAN is not given" }
set database $::env(CHECK_DB)
if {![file exists $database]} { error "no database $database" }

# Liberty marks the registers, so the views are read before the database.
read_views ss
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { error "$database does not hold the level $level" }

set masters [concat $clock(buffers) $clock(root_buffer)]
set nets 0
set registers 0
set widest {"" 0.0 0}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_leaf_driver $net $masters] eq ""} continue
    set pins [clock_leaf_registers $net]
    if {![llength $pins]} continue
    incr nets
    incr registers [llength $pins]
    set extent [clock_leaf_extent $pins]
    if {$extent > [lindex $widest 1]} { set widest [list [$net getName] $extent [llength $pins]] }
}
if {$registers == 0} { error "no register hangs on a tree buffer in $database" }
set wide [wide_clock_leaves $span $masters]
foreach item [lsort -real -decreasing -index 1 $wide] {
    lassign $item name extent count
    puts [format "check_clock_leaves      %-64s %6.1f um, %d registers" $name $extent $count]
}
puts [format "check_clock_leaves %-4s %d of %d tree nets with registers over %.1f um; %d registers; widest %s at %.1f um" \
          [expr {[llength $wide] ? "FAIL" : "pass"}] [llength $wide] $nets $span $registers \
          [lindex $widest 0] [lindex $widest 1]]
exit [expr {[llength $wide] ? 1 : 0}]

} failure]} {
    puts "check_clock_leaves FAIL $failure"
    exit 1
}
