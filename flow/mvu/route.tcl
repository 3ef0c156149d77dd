# ------------------------------------------------------------------
# route.tcl: top-level routing settings
# ------------------------------------------------------------------

# Global-route derating by layer. M6 and M7 are not derated, because M6 is
# the only layer on which the outer slices' nets cross the inner slices.
set route(adjustment) {M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.0 M7 0.0}

# Over the inner slices the global router gives M6 about four of the nine
# tracks of each gcell, and overflow remained there with every setting tried
# (about 13,000 at no derating), where the slice offers 1,949 M6 tracks to
# the outer slice's 1,026 nets. Detailed routing, which uses the real
# tracks, takes the overflow on, and the router stops after the given
# iteration at the latest. Its misses stand in the DRC report.
set route(allow_congestion)      1
set route(congestion_iterations) 10
set route(end_iteration)         12
