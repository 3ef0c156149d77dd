# ------------------------------------------------------------------
# slice_overgrown.tcl: slice with surplus hold buffers and SLVT cells
# ------------------------------------------------------------------

# 8,000 more hold buffers take the slice past its planned growth, and every
# second logic cell is swapped for its SLVT twin.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set i 0} {$i < 8000} {incr i} {
    odb::dbInst_create $block $buffer hold_case$i
}

set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match hold* [$inst getName]] || [$master getType] ne "CORE" ||
        ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
    if {[incr index] % 2} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
