# ------------------------------------------------------------------
# synth.tcl: Yosys synthesis of one level
# ------------------------------------------------------------------
#
# Run as: yosys -c flow/synth.tcl, with LEVEL, DESIGN_JSON, BUILD_DIR and
# PERIOD_PS in the environment.

yosys -import
package require json

set level  $::env(LEVEL)
set build  $::env(BUILD_DIR)
set period $::env(PERIOD_PS)
source build/platform/platform.tcl

set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
if {$top ne $level} { error "synth: $::env(DESIGN_JSON) has top $top, not $level" }

# Level settings, such as the blocks kept as black boxes
set synth_blackboxes {}
source flow/$level/setup.tcl

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

# Kit cells that the wrappers instantiate stay black boxes.
foreach lib [concat $platform(libs,ss) $platform(macro_libs,ss)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach dir [dict get $design inc] { lappend slang_args -I $dir }
if {[dict exists $design defines]} {
    foreach define [dict get $design defines] { lappend slang_args -D $define }
}
foreach module $synth_blackboxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# No adder map and no ABC inside synth: ABC runs once below, mapping for delay
# into all three flavours.
synth -top $top -flatten -noabc
opt -purge

# Registers keep the names of the RTL's variables, for equivalence proofs.
yosys rename -wire {t:$_*DFF*}

# ------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------

set dont_use_args {}
foreach pattern $platform(dont_use) { lappend dont_use_args -dont_use $pattern }

# Reset synchronizers keep their asynchronous clear, so DFFASRHQNx1 is freed
# for flop mapping alone. The scan swap refuses it on any other register.
set map_dont_use {}
foreach pattern $platform(dont_use) {
    if {$pattern ne "DFFASRHQNx1_*"} { lappend map_dont_use -dont_use $pattern }
}
dfflibmap -liberty $platform(dff_lib) {*}$map_dont_use
opt

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $platform(flavours) 0]"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $platform(libs,ss) { lappend lib_args -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $period

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$platform(tie_hi) -locell {*}$platform(tie_lo)
insbuf -buf BUFx2_ASAP7_75t_[lindex $platform(flavours) 0] A Y

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

tee -o $build/synth_check.txt check
foreach lib $platform(macro_libs,ss) { lappend lib_args -liberty $lib }
tee -o $build/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Cell count by kind and flavour
tee -q -o $build/synth_stat.json stat -json {*}$lib_args
set handle [open $build/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set types [dict get $stat modules \\$top num_cells_by_type]
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 buffers 0 ties 0]
foreach flavour $platform(flavours) { dict set counts $flavour 0 }
dict for {type count} $types {
    dict incr counts total $count
    if {[regexp {^(DFF|SDF)} $type]} { dict incr counts flops $count }
    if {[regexp {^ICG} $type]} { dict incr counts clock_gates $count }
    if {[regexp {^fakeram} $type]} { dict incr counts macros $count }
    if {[regexp {^(BUF|HB)} $type]} { dict incr counts buffers $count }
    if {[regexp {^TIE} $type]} { dict incr counts ties $count }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $type -> flavour]} { dict incr counts $flavour $count }
}
set handle [open $build/synth_cells.txt w]
set logic [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]
puts $handle [format "%-24s %8d" "cells" [dict get $counts total]]
puts $handle [format "%-24s %8d" "cells without buffers" $logic]
foreach key {flops clock_gates macros buffers ties} {
    puts $handle [format "%-24s %8d" $key [dict get $counts $key]]
}
foreach flavour $platform(flavours) {
    puts $handle [format "%-24s %8d  %5.1f%%" "${flavour}VT cells" [dict get $counts $flavour] \
                      [expr {100.0 * [dict get $counts $flavour] / max(1, [dict get $counts total])}]]
}
close $handle
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
