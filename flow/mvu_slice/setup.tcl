# ------------------------------------------------------------------
# setup.tcl: lane slice settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

set synth_blackboxes {}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Height of the top's 5:1 outline, 462 rows, sized from the measured areas
set floorplan(height)      124.74
set floorplan(utilization) 0.52
# Area added after the scan netlist by repair, the clock tree and hold buffers
set floorplan(growth)      1.15
set floorplan(bank_master) fakeram_256x64
set floorplan(bank_gap)    10.0
set floorplan(halo)        2.0
# A band along the inner edge where cells may fill only part of the area, so
# that the nets of the pin wall (a pin on every second M4 track) have room to
# reach M1 before they meet the cells' own pins
set floorplan(edge_band)         3.0
set floorplan(edge_band_density) 30

# Inner edge (east) from north to south: issue fields from the intake, then
# the column, constant and reduction paths, then the AXI4 fill and drain
# nearest the slave on the south edge.
set floorplan(inner_groups) {slice_id* op_* col_rd_in* col_rd_out* col_wr_in* col_wr_out* const_row* red_in* red_out* vm_*}
set floorplan(inner_layer)  M4
set floorplan(inner_tracks) 2
set floorplan(north_pins)   {clk rst_n scan_in*}
set floorplan(south_pins)   {scan_en test_mode scan_out*}
set floorplan(edge_layer)   M5

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set power(strap_width)   0.216
set power(strap_spacing) 0.096
set power(strap_pitch)   2.88
set power(strap_offset)  1.44

# ------------------------------------------------------------------
# Setup margins
# ------------------------------------------------------------------

# Each stage repairs setup to its own margin and must end at or above it.
# The margins are the largest drift from the stage to sign-off over runs
# full_pass and eighth_pass, with a guard band, as the constraints document
# derives them. The detailed route stage ends with its own post-route repair.
set stage_margin(place)        170
set stage_margin(clock)        85
set stage_margin(global_route) 15
set stage_margin(repair)       10

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan(chains)     16
set scan(first_bit)  0
set scan(max_length) 350
set scan(keep_cells) {}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# The logic of the slice fills about 40% of the free area beside the banks.
# At a target of 0.60 the placer packed it against the inner edge and left
# the area beside the banks empty, and detailed routing on M2 to M5 did not
# converge there (run full_pass). The target is set just above the fill, so
# that the cells spread over the whole free area.
set place(density)           0.46
set place(routability)       1
set place(test_input_budget) 700

# Every port gets a buffer of its own at placement (202 ports met logic
# without one at sign-off of run second_pass).
set place(port_buffer)       BUFx2_ASAP7_75t_L

# Design repair keeps 20% below the slew limit and 10% below the load
# limit. Registers between the bank columns are driven from the logic
# beside them by routes that go round a bank: after the post-route repair of
# run second_pass, 106 pins stood over the 320 ps limit at SS, by up to 28%.
set design_margin(slew) 20
set design_margin(cap)  10

# After routing, loads over the slew limit on their extracted wires get a
# buffer for every eight of them.
set repair(slew_buffer) BUFx4_ASAP7_75t_R
set repair(slew_group)  8

# After routing, port registers more than 45 ps after the port registers'
# mean clock arrival get a faster leaf buffer. Clock, reset, scan and
# test ports count no registers.
set repair(port_skew)         45
set repair(port_skew_skipped) {clk rst_n scan_* test_mode}

# After routing, register clock pins over 55 ps of slew at SS get a leaf
# buffer of their own (the clock limit is 60 ps at TT, where the slew is
# about 11% lower). In run ninth_pass one register hung on a net above the
# leaf buffers and saw 73.0 ps at SS and 64.8 ps at TT; the next pin was at
# 51.1 ps at SS.
set repair(clock_slew) [list 55 [lindex $platform(cts_buffers) 1]]

# The second ECO's slew buffers took the long scan wires off bank write
# and address registers, whose paths into the banks then missed hold at FF
# by 23.6 ps once routed, since the ECO times new nets by wire load. A third
# ECO repairs hold alone at FF on the extracted wires.
set repair(corners,eco3) ff
