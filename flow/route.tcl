# ------------------------------------------------------------------
# route.tcl: global and detailed routing
# ------------------------------------------------------------------

# This stage is not written yet, so the flow stops here rather than hand on
# a database that did not pass through it.
error "route: stage not implemented; the flow ends at place"
