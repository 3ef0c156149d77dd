# ------------------------------------------------------------------
# mvu_slice.func.sdc: lane slice, functional mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Budgets outside the slice, in ps from the mean clock arrival at the
# registers (Constraints document, section 3)
set input_budget  700
set output_budget 700

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set issue_inputs   [get_ports {op_*}]
set column_inputs  [get_ports {col_rd_in[*] col_wr_in[*]}]
set column_outputs [get_ports {col_rd_out[*] col_wr_out[*]}]
set reduce_inputs  [get_ports {red_in[*] const_row[*]}]
set reduce_outputs [get_ports {red_out[*]}]
set memory_inputs  [get_ports -filter "direction == input" {vm_*}]
set memory_outputs [get_ports -filter "direction == output" {vm_*}]
set control_inputs [get_ports {rst_n slice_id[*] scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]

set_input_delay {*}$outside -max $input_budget \
    [concat $issue_inputs $column_inputs $reduce_inputs $memory_inputs $control_inputs]
set_input_delay {*}$outside -min 0 \
    [concat $issue_inputs $column_inputs $reduce_inputs $memory_inputs $control_inputs]
set_output_delay {*}$outside -max $output_budget \
    [concat $column_outputs $reduce_outputs $memory_outputs $control_outputs]
set_output_delay {*}$outside -min 0 \
    [concat $column_outputs $reduce_outputs $memory_outputs $control_outputs]
