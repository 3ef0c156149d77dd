# ------------------------------------------------------------------
# estimated_inputs.tcl: netlist and estimated SPEF of a placed level
# ------------------------------------------------------------------
#
# Test inputs for flat timing before the levels are routed. The parasitics
# are estimated from placement, not extracted. Run with INPUT_DB, INPUT_LIBS
# (for the top, the slice view, which gives its bus ports) and INPUT_STEM.

source build/platform/platform.tcl

read_db $::env(INPUT_DB)
suppress_message STA 1212
suppress_message STA 1111
foreach lib [concat $platform(libs,ss) $platform(macro_libs,ss) $::env(INPUT_LIBS)] {
    read_liberty $lib
}
source $platform(setrc)

# Clock nets are estimated on their own layer once the clocks are known.
set ::clock_tree_built 1
read_sdc constraints/[[ord::get_db_block] getName].func.sdc
estimate_parasitics -placement -spef_file $::env(INPUT_STEM).spef

set physical {}
foreach name [concat $platform(tap) $platform(fill)] {
    foreach flavour $platform(flavours) {
        lappend physical [regsub {_[A-Z]+$} $name _$flavour]
    }
}
write_verilog -remove_cells $physical $::env(INPUT_STEM).v
