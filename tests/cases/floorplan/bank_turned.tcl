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
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMax] + 270}] [$box yMin]
        break
    }
}
