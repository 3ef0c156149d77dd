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
# Scan
# ------------------------------------------------------------------

set scan(chains)     16
set scan(first_bit)  0
set scan(max_length) 350
set scan(keep_cells) {}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place(density)           0.60
set place(test_input_budget) 700

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Detailed routing of the slice on M1 to M5 did not converge: after 17
# iterations (3 hours on eight threads) about 190 violations remained where
# the floorplan concentrates pins. The router stops after iteration 3 (four
# passes) until the floorplan gives those places more room, and the misses
# are reported.
set route(end_iteration) 3

