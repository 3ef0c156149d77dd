# ------------------------------------------------------------------
# route.tcl: top-level routing settings
# ------------------------------------------------------------------

# Global-route derating by layer
set route(adjustment) {M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
set route(end_iteration) 24
