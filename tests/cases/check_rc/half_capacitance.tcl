# ------------------------------------------------------------------
# half_capacitance.tcl: fitted layer RC with wire capacitance halved
# ------------------------------------------------------------------

set handle [open flow/layer_rc.tcl]
set lines [split [read $handle] "\n"]
close $handle

set scaled 0
foreach line $lines {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance / 2.0}]
        incr scaled
    } elseif {[string match set_* $line]} {
        eval [regsub {;#.*$} $line {}]
    }
}
if {!$scaled} { error "no set_layer_rc -layer line in flow/layer_rc.tcl" }
