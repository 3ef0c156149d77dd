# ------------------------------------------------------------------
# margins.tcl: lane slice stage margins in setup file form
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place(density)           0.60
set place(test_input_budget) 700

# ------------------------------------------------------------------
# Setup margins
# ------------------------------------------------------------------

# Setup slack in ps that each stage closes to
set stage_margin(place)        170.0
set stage_margin(clock)         85.0
set stage_margin(global_route)  15.0
set stage_margin(route)         10.0
