# ------------------------------------------------------------------
# eco.tcl: top-level engineering changes
# ------------------------------------------------------------------

# No change has been asked for on the top level.
set eco(changes) {}
