# ------------------------------------------------------------------
# tenfold_resistance.tcl: fitted layer RC with wire resistance ten times over
# ------------------------------------------------------------------

# Capacitance is left as fitted, so that only the slack comparison fails.
set handle [open flow/layer_rc.tcl]
set lines [split [read $handle] "\n"]
close $handle

set scaled 0
foreach line $lines {
    if {[regexp {^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -layer $layer -resistance [expr {$resistance * 10.0}] -capacitance $capacitance
        incr scaled
    } elseif {[string match set_* $line]} {
        eval [regsub {;#.*$} $line {}]
    }
}
if {!$scaled} { error "no set_layer_rc -layer line in flow/layer_rc.tcl" }
