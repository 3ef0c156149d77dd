# ------------------------------------------------------------------
# route.tcl: top-level routing settings
# ------------------------------------------------------------------

# Global-route derating by layer. M6 and M7 are not derated, because M6 is
# the only layer on which the outer slices' nets cross the inner slices.
set route(adjustment) {M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.0 M7 0.0}

# With the slice's abstract blocking M5, the global router took over half of
# M6 over the slices and left 94,223 overflow there (run second_pass); the
# top now blocks M5 itself (see the level's setup). Any overflow that is
# left is handed to detailed routing, which uses the real tracks, and the
# router stops after the given iteration at the latest. Its misses then
# stand in the DRC report.
set route(allow_congestion)      1
set route(congestion_iterations) 30
set route(end_iteration)         20
