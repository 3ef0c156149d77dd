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
# The abstract blocks M1 to M5 over the whole slice. OpenROAD's global router
# then also took about five of every nine M6 tracks over each slice, and M6
# is the only layer on which the outer slices' nets cross the inner ones: M6
# capacity came to 1,227,032 with the slices, 2,102,072 without them, and
# 2,102,072 again with the slices' M5 obstruction moved from the abstract to
# the top (global-route trials on the clock database of run second_pass). The
# top's flow therefore reads a copy of the abstract without its M5
# obstruction, made from the slice's own as the views are read, and its
# floorplan blocks M5 over each slice. Sign-off reads the slice's own
# abstract.
# The stages up to detailed routing read the views of the slice's clock
# stage, which the Makefile names in SLICE_VIEWS; the repair stages and all
# after them read the final ones.
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/mvu_slice/views"}]
set block_views(abstracts)     [list $slice_views/mvu_slice.lef]
set block_views(lefs)          {build/mvu/views/mvu_slice.top.lef}
set block_views(moved_layers)  {M5}
set block_views(libs,ss) [list $slice_views/mvu_slice_slow.lib]
set block_views(libs,ff) [list $slice_views/mvu_slice_fast.lib]
set block_views(libs,tt) [list $slice_views/mvu_slice_typical.lib]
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

# The ECO after the post-route repair loads FF alone and repairs hold only,
# so that hold between the two clocks is repaired as sign-off times it
# (-38.8 ps at FF in flat timing of run third_pass).
set repair(corners,eco) ff

# A second round loads SS alone (clock leaves, slew, setup, and hold
# between the two clocks as well), and a third repairs hold at FF alone on
# the second round's extracted wires, since the second times its own new
# nets by wire load.
set repair(corners,eco2) ss
set repair(corners,eco3) ff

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
# The spine carries both macros' data and mask pins (1,558 in all) and the
# AXI4 write path into them. At 12 um, detailed routing of run third_pass
# took 4 h and left its last 29 violations at the spine's south mouth.
set floorplan(spine)        20.0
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

# M5 straps in the top area as in the slice. With M8 straps of 0.32 um and M9
# straps of 1.6 um every 10 um, sign-off read 1.80% of drop on VDD and 1.91%
# on VSS with the bump feeds, against 1.6% (run second_pass); M9 carries the
# current from the bumps along the slices, and M8 across to the straps that
# no bump feeds. M9 straps stand twice as dense at 1.5 um (the rules allow at
# most 2 um, 1 um apart), and M8 straps twice as wide, each row of via stacks
# over a slice taking about eleven M6 tracks.
set power(strap_width)   0.216
set power(strap_spacing) 0.096
set power(strap_pitch)   2.88
set power(strap_offset)  1.44
set power(m8_width)      0.64
set power(m8_spacing)    4.76
set power(m8_pitch)      10.8
set power(m9_width)      1.5
set power(m9_spacing)    1.0
set power(m9_pitch)      5.0
# Via stacks from M5 to M8 are drawn with cuts 78 nm apart, so that V6 cuts
# keep the rule's 45 nm.
set power(stack_cut_pitch) {0.078 0.078}
# Bumps, one for each rail every 50 um in both directions, VSS half a pitch
# east of VDD, on 16 um pads. Sign-off feeds the grid on the M9 straps under
# each pad.
set power(bump_pitch)    50.0
set power(bump_pad)      16.0

# ------------------------------------------------------------------
# Setup margins
# ------------------------------------------------------------------

# Each stage repairs setup to its own margin and must end at or above it.
# The margins are the largest drift from the stage to sign-off over runs
# fourth_pass to eighth_pass, with at least 10 ps of guard band, as the
# constraints document derives them. The detailed route stage ends with its
# own post-route repair.
set stage_margin(place)        125
set stage_margin(clock)        30
set stage_margin(global_route) 15
set stage_margin(repair)       15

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

# Before the tree each clock gate is timed 15 ps earlier for every doubling
# of its registers. In a clock-stage trial on the slice's clock-stage views,
# the gates stood 29 to 250 ps ahead of the registers' mean at SS, median
# 90 ps: about 45 ps at 8 registers, 90 ps at 70 and 120 ps at 280. The
# divided clock's gate is driven early by the clock stage itself.
set place(gate_latency_step)    15
set place(gate_latency_skipped) {u_clkrst.u_cfg_div.u_cell}

# Every port gets a buffer of its own at placement (226 ports met logic
# without one at sign-off of run second_pass).
set place(port_buffer)       BUFx2_ASAP7_75t_L

# Design repair keeps 20% below the slew limit and 10% below the load limit,
# as in the slice: routes round congestion came out longer than estimated.
set design_margin(slew) 20
set design_margin(cap)  10

# After routing, loads over the slew limit on their extracted wires get a
# buffer for every eight of them.
set repair(slew_buffer) BUFx4_ASAP7_75t_R
set repair(slew_group)  8

# After routing, port registers more than 20 ps after the port registers'
# mean clock arrival get faster leaf buffers: at the clock stage of a trial
# on the slice's clock-stage views, 8 AXI4 registers stood 31 ps after the
# registers' mean. Clock, reset, scan and test ports count no registers, nor
# do the AXI4-Lite ports, which are timed on cfg_clk.
set repair(port_skew)         20
set repair(port_skew_skipped) {clk rst_n cfg_rst_n s_axil_* scan_* test_mode}

# Clock pins over 50 ps of slew at SS get a leaf buffer beside them (the
# clock limit is 60 ps at TT).
set repair(clock_slew) [list 50 [lindex $platform(cts_buffers) 1]]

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
