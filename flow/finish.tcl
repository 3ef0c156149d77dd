# ------------------------------------------------------------------
# finish.tcl: fill, final reports and hand-off views
# ------------------------------------------------------------------

# This stage is not written yet, so the flow stops here rather than hand on
# a database that did not pass through it.
error "finish: stage not implemented; the flow ends at place"
