# ------------------------------------------------------------------
# mvu.func.sdc: MVU top level, functional mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]

# cfg_clk is the output of the clock gate in the divider, whose enable toggles
# every core cycle. It passes every second clk pulse, so it rises with clk
# edge 1, falls with edge 2 and rises again with edge 5. Paths between cfg_clk
# and clk are single-cycle core paths and stay timed.
set divider [get_cells -hierarchical -filter "ref_name =~ ICGx*" {*u_clkrst*u_cfg_div*}]
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $divider -filter "direction == output"]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode: scan shift is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The constant-memory macros have a typical view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# A slice's timing view gives one delay for each clock-to-output arc, the
# slice's late arrival with its 5% late derate in it, so that hold out of
# the slices read up to 8.5 ps better here than in flat timing at FF (run
# seventh_pass). The early derate of 0.90 (0.95 / 1.05) turns it back into an
# early arrival. Flat timing reads the slices' netlists, where no such cell
# exists.
set slice_views [get_lib_cells -quiet */mvu_slice]
if {[llength $slice_views]} {
    set_timing_derate -early -cell_delay 0.90 $slice_views
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set north_outputs [get_ports {bundle_ready result_valid result_data[*] cfg_phase s_axil_*ready s_axil_*valid s_axil_*resp[*] s_axil_rdata[*]} -filter "direction == output"]
set south_outputs [get_ports -filter "direction == output" {s_axi_*}]
set side_outputs  [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  $north_outputs
set_load 10 $south_outputs
set_load 5  $side_outputs

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# ------------------------------------------------------------------
# Scalar core on clk, north
# ------------------------------------------------------------------

set bundle_inputs  [get_ports {bundle_valid bundle_data[*] result_ready}]
set bundle_outputs [get_ports {bundle_ready result_valid result_data[*] cfg_phase}]

set_input_delay  {*}$core -max 500 $bundle_inputs
set_input_delay  {*}$core -min 0   $bundle_inputs
set_output_delay {*}$core -max 550 $bundle_outputs
set_output_delay {*}$core -min 0   $bundle_outputs

# ------------------------------------------------------------------
# AXI4 on clk, south
# ------------------------------------------------------------------

set axi_inputs  [get_ports -filter "direction == input" {s_axi_*}]
set axi_outputs $south_outputs

set_input_delay  {*}$core -max 625 $axi_inputs
set_input_delay  {*}$core -min 0   $axi_inputs
set_output_delay {*}$core -max 625 $axi_outputs
set_output_delay {*}$core -min 0   $axi_outputs

# ------------------------------------------------------------------
# AXI4-Lite on cfg_clk, north
# ------------------------------------------------------------------

set axil_inputs  [get_ports -filter "direction == input" {s_axil_*}]
set axil_outputs [get_ports -filter "direction == output" {s_axil_*}]

set_input_delay  {*}$config -max 1100 $axil_inputs
set_input_delay  {*}$config -min 0    $axil_inputs
set_output_delay {*}$config -max 1100 $axil_outputs
set_output_delay {*}$config -min 0    $axil_outputs

# ------------------------------------------------------------------
# Scan ports, west and east
# ------------------------------------------------------------------

set_input_delay  {*}$core -max 625 [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 625 $side_outputs
set_output_delay {*}$core -min 0   $side_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# rst_n and cfg_rst_n are asynchronous. Each reaches its synchronizers'
# first stages as data, and through one gate the clears that act only while
# both pins are low. A clocked arrival of zero makes those inputs count as
# constrained, the maximum delay bounds them to one core period, and removal
# is not checked, because release is synchronized in each clock domain.
set_input_delay 0 -clock clk [get_ports {rst_n cfg_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
