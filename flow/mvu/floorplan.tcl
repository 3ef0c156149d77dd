# ------------------------------------------------------------------
# floorplan.tcl: top-level outline, slices, constant memory and grid
# ------------------------------------------------------------------

# The top is floorplanned around the slice's abstract, which the slice's own
# run does not write yet, so this stage stops rather than guess its size.
error "floorplan: the top needs the lane slice's abstract view, which is not built yet"
