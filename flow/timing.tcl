# ------------------------------------------------------------------
# timing.tcl: one mode's timing on a stage's database
# ------------------------------------------------------------------
#
# Run with MODE (func or shift) and STAGE in the environment. The mode's own
# SDC is read as sign-off reads it, with its case analysis in force.

source flow/common.tcl
source flow/$level/setup.tcl

set mode  $::env(MODE)
set stage $::env(STAGE)

read_views
read_db $build/$stage.odb
apply_cell_lists
read_constraints constraints/$level.$mode.sdc
estimate_parasitics -placement
report_stage_timing $stage.$mode
