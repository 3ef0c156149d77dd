# ------------------------------------------------------------------
# bank_turned.tcl: floorplan with a bank facing away from the lanes
# ------------------------------------------------------------------

# The north bank of the inner column is unmirrored, so its pins face west, and
# one standard cell is moved into that bank's halo.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst] }
}
set bank [lindex [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 $banks]] 0 2]
set x_min [[$bank getBBox] xMin]
set x_max [[$bank getBBox] xMax]
set y_min [[$bank getBBox] yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x_min $y_min
$bank setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {$x_max + 270}] $y_min
        break
    }
}
