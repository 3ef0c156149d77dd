# ------------------------------------------------------------------
# setup.tcl: top-level settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The lane slice is hardened on its own and stands here as a black box.
set synth_blackboxes {mvu_slice}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set floorplan(height)       121.0
set floorplan(utilization)  0.52
set floorplan(slice_master) mvu_slice
set floorplan(slice_gap)    10.0
set floorplan(const_master) fakeram7_256x256
set floorplan(halo)         2.0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# The top's own chains are bits 11 to 0. The mvu_sync flops keep their
# asynchronous clear, which no scan flop has, so they stay out of the chains
# and no chain can end on a synchronizer's first stage.
set scan(chains)     12
set scan(first_bit)  0
set scan(max_length) 350
set scan(keep_cells) {DFFASRHQNx1_*}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place(density)           0.60
set place(test_input_budget) 625
