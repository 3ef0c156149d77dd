# ------------------------------------------------------------------
# setup.tcl: top-level settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The lane slice is hardened on its own and stands here as a black box.
set synth_blackboxes {mvu_slice}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# The slice stands as the abstract and the timing models of its own run.
set block_views(lefs)    {build/mvu_slice/views/mvu_slice.lef}
set block_views(libs,ss) {build/mvu_slice/views/mvu_slice_slow.lib}
set block_views(libs,ff) {build/mvu_slice/views/mvu_slice_fast.lib}
set block_views(gds)     {build/mvu_slice/final.gds}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

# Flow sessions load SS and FF together, and OpenSTA then gives cfg_clk its
# slow-corner latency up to the divider at FF too. The cfg_clk registers read
# about 240 ps later at FF than they are, and hold repair at the clock tree
# chased the false misses between clk and cfg_clk with over 5,000 buffers
# (RSZ-0060). The flow leaves hold between the two clocks unchecked, and
# sign-off, which loads one corner at a time, checks it.
set hold_unchecked_clocks {clk cfg_clk}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set floorplan(utilization)  0.52
set floorplan(aspect)       5.0
# Area added after the scan netlist by repair, the clock tree and hold buffers
set floorplan(growth)       1.15
set floorplan(slice_master) mvu_slice
set floorplan(slice_gap)    10.0
set floorplan(slice_max_gap) 12.0
set floorplan(const_master) fakeram7_256x256
set floorplan(spine)        12.0
set floorplan(halo)         2.0

# North edge from west to east, over the top area: configuration, clock and
# resets, then the scalar core's bundle and result ports
set floorplan(north_groups) {s_axil_* clk rst_n cfg_rst_n cfg_phase bundle_* result_*}
set floorplan(south_groups) {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
set floorplan(edge_layer)   M5
set floorplan(side_layer)   M6

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# M5 straps in the top area as in the slice. M8 rows are narrow, so that
# each row of via stacks over a slice takes about six M6 tracks.
set power(strap_width)   0.216
set power(strap_spacing) 0.096
set power(strap_pitch)   2.88
set power(strap_offset)  1.44
set power(m8_width)      0.32
set power(m8_spacing)    5.08
set power(m8_pitch)      10.8
set power(m9_width)      1.6
set power(m9_spacing)    3.4
set power(m9_pitch)      10.0
# Bumps, one for each rail every 50 um in both directions, VSS half a pitch
# east of VDD, on 16 um pads. Sign-off feeds the grid on the M9 straps under
# each pad.
set power(bump_pitch)    50.0
set power(bump_pad)      16.0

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
# Slice k's chains are bits 16k+12 to 16k+27 and stand on its own side.
set scan(slice_bits) 16
set scan(slice_base) 12

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place(density)           0.60
set place(test_input_budget) 625

# Repair puts buffers on the routes of long nets, some of them over a slice,
# up to 60 um from the nearest row. Every legalization at the top may move a
# cell that far (1,200 sites and 230 rows), where the stock window of 500 sites
# left such buffers unplaced (DPL-0036).
if {[info commands ::detailed_placement] ne "" && [info commands ::detailed_placement_stock] eq ""} {
    rename ::detailed_placement ::detailed_placement_stock
    proc ::detailed_placement {args} {
        ::detailed_placement_stock -max_displacement {1200 230} {*}$args
    }
}
