# ------------------------------------------------------------------
# place.tcl: design repair and legalization after global placement
# ------------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl

read_views
read_db $build/global_place.odb
apply_cell_lists
apply_routing_layers
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)

# Each port gets a buffer of its own before repair, where a level asks for
# it, so that repair sizes the buffers with the rest.
if {[info exists place(port_buffer)]} {
    puts "place: [buffer_logic_ports $place(port_buffer)] port buffers inserted"
}
estimate_parasitics -placement
repair_design_margins
if {[info exists stage_margin(place)]} {
    repair_timing -setup -setup_margin $stage_margin(place) -verbose
}
detailed_placement

# Legalization moves cells off the spots that repair timed them at: in run
# ninth_pass the slice's repair reached +175.1 ps and legalization left
# +167.1 ps against its margin of 170. Repair runs again on the legalized
# placement, and the cells that it changes are legalized once more.
if {[info exists stage_margin(place)]} {
    estimate_parasitics -placement
    set legalized [worst_slack -max]
    puts [format "place: setup slack after legalization %.1f ps (margin %s)" $legalized $stage_margin(place)]
    if {$legalized < $stage_margin(place)} {
        repair_timing -setup -setup_margin $stage_margin(place) -verbose
        detailed_placement
    }
}
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $reports/place.check_setup.rpt
report_stage_timing place
tee -quiet -file $reports/place.area.rpt {report_design_area}
report_cell_usage -verbose -file $reports/place.cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place.electrical.rpt

write_db $build/place.odb
