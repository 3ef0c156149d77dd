# ------------------------------------------------------------------
# top_wide_channel.tcl: top with a wide channel and a turned macro
# ------------------------------------------------------------------

# Slice 1 moves 3 um east, which widens the west channel to about 13 um.
# The west constant macro is unmirrored, so its pins face slice 1's pin edge
# across the top area's west logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The box keeps its corner when the orientation changes, so the origin is
# set again from the turned box.
proc move {inst orient dx} {
    set box [$inst getBBox]
    set x [expr {[$box xMin] + $dx}]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    set turned [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + $x - [$turned xMin]}] [expr {$origin_y + $y - [$turned yMin]}]
    $inst setPlacementStatus FIRM
}

move [$block findInst u_slice1] R0 [expr {3 * $dbu}]
move [$block findInst u_const.u_buf0.u_macro] R0 0
