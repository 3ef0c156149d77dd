# ------------------------------------------------------------------
# layout_boxes.tcl: placed objects of a database as a list of boxes
# ------------------------------------------------------------------
#
# Run with IMAGE_DB and IMAGE_BOXES in the environment. Each line holds a
# kind (die, cell, flop, macro, blockage, strap, pin) and a box in um.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(IMAGE_BOXES) w]

proc emit {kind box} {
    upvar handle handle dbu dbu
    puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
                      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                      [expr {[$box yMax] / double($dbu)}]]
}

emit die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        emit macro [$inst getBBox]
    } elseif {[$inst isPlaced]} {
        emit [expr {[$master isSequential] ? "flop" : "cell"}] [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] { emit blockage [$blockage getBBox] }
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} { emit strap $wire }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { emit pin $box }
    }
}
close $handle
