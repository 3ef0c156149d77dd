# ------------------------------------------------------------------
# eco.tcl: engineering change on the signed-off database
# ------------------------------------------------------------------

# This stage is not written yet, so the flow stops here rather than hand on
# a database that did not pass through it.
error "eco: stage not implemented; the flow ends at place"
