# ------------------------------------------------------------------
# insertion.tcl: clock insertion of a hardened block's view
# ------------------------------------------------------------------

# Insertion delay that a block's Liberty view gives its clock pin, midway
# between the minimum and maximum clock tree paths of a rising edge
proc view_insertion {file cell pin} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"1ns"} $text]} { set scale 1000.0 }
    if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text cell_at]} { error "$file has no cell $cell" }
    if {![regexp -indices -start [lindex $cell_at 1] "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text pin_at]} {
        error "$file has no pin $pin on $cell"
    }
    set start [lindex $pin_at 1]
    if {[regexp -indices -start $start {\n\s*(pin|bus)\s*\(} $text next_at]} {
        set body [string range $text $start [lindex $next_at 0]]
    } else {
        set body [string range $text $start end]
    }
    set delays {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;[^\}]*cell_rise[^\{]*\{\s*values\s*\(\s*"([-+0-9.eE]+)"}]
        if {![regexp $pattern $body -> delay]} {
            error "$file gives $cell/$pin no ${side}_clock_tree_path"
        }
        lappend delays [expr {$delay * $scale}]
    }
    return [list [lindex $delays 0] [lindex $delays 1] [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]]
}
