# ------------------------------------------------------------------
# mvu_slice.shift.sdc: lane slice, scan shift mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and test_mode holds every
# clock gate open, so all registers shift on clk.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The vector-memory macros have a typical view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------

# The tester's budget is 4 ns each way at 100 MHz.
set shift_budget 4000

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports -filter "direction == input" {op_* col_* red_* const_row[*] vm_* rst_n slice_id[*] scan_in[*]}]
set data_outputs [all_outputs]

set_input_delay  {*}$outside -max $shift_budget $data_inputs
set_input_delay  {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $shift_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
