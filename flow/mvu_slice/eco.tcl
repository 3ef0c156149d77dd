# ------------------------------------------------------------------
# eco.tcl: lane slice engineering changes
# ------------------------------------------------------------------

# No change has been asked for on the lane slice.
set eco(changes) {}
