# ------------------------------------------------------------------
# clock.tcl: clock tree synthesis and timing repair
# ------------------------------------------------------------------

# This stage is not written yet, so the flow stops here rather than hand on
# a database that did not pass through it.
error "clock: stage not implemented; the flow ends at place"
