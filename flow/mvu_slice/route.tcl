# ------------------------------------------------------------------
# route.tcl: lane slice routing settings
# ------------------------------------------------------------------

# Global-route derating by layer. With the logic spread over the whole free
# area these left no overflow, where the run before needed 0.10 on every
# layer and its detailed route did not converge. M2 carries the cells' pin
# access and is derated most.
set route(adjustment) {M2 0.30 M3 0.20 M4 0.20 M5 0.15}

# The router stops after this iteration at the latest, and its misses then
# stand in the DRC report.
set route(end_iteration) 24
