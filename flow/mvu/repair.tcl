# ------------------------------------------------------------------
# repair.tcl: top-level slice clock balance on extracted wires
# ------------------------------------------------------------------

# The clock stage balances each slice's clock pin against the top's
# registers on placement estimates. On the extracted wires of the routed top
# the slices' pins came 57 to 63 ps earlier than that estimate, and two
# slices stood 32.6 and 61.0 ps before the top registers' mean at SS against
# the 30 ps allowance (run tenth_pass, a trial of this stage). The first
# repair round therefore measures each slice on the route stage's SPEF and
# the final slice views, and adds buffers beside the last buffer of an early
# slice's chain while that brings its registers nearer the mean at SS and FF
# alike.
set repair(slice_pads) 6

proc slice_arrival {pin corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk $corner]} { error "repair: clk does not reach [get_full_name $pin] at $corner" }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Driver pin of the net on a load pin
proc net_driver {pin} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { error "repair: [get_full_name $pin] has [llength $drivers] drivers" }
    return [lindex $drivers 0]
}

# Errors of a slice's registers from the top's registers' mean. A net whose
# pins change loses its extracted parasitics, so the wire delay from the
# last driver to the pin that the SPEF gave is added back.
proc slice_errors {pin insertions wires} {
    set errors {}
    foreach corner {ss ff} {
        set driver [net_driver $pin]
        set wire [expr {[slice_arrival $pin $corner] - [slice_arrival $driver $corner]}]
        set lost [expr {max(0.0, [dict get $wires $corner] - $wire)}]
        dict set errors $corner [expr {[slice_arrival $pin $corner] + $lost + [dict get $insertions $corner]
                                       - [mean_clock_arrival clk $corner]}]
    }
    return $errors
}

proc worst_slice_error {errors} {
    return [expr {max(abs([dict get $errors ss]), abs([dict get $errors ff]))}]
}

# Run by flow/repair.tcl once the incremental global route has started
proc repair_level {} {
    global block clock floorplan block_views reports to repair
    if {$to ne "repair"} return
    source flow/insertion.tcl
    set pad_master [[ord::get_db] findMaster $clock(block_buffer)]
    set balance_report [open $reports/repair.slices.txt w]
    foreach slice [get_cells -filter "ref_name == $floorplan(slice_master)" *] {
        set name [get_full_name $slice]
        set pin [get_pins $name/clk]
        set insertions [dict create]
        foreach corner {ss ff} {
            dict set insertions $corner [lindex [view_insertion [lindex $block_views(libs,$corner) 0] \
                                                 $floorplan(slice_master) clk] 2]
        }
        set wires [dict create]
        foreach corner {ss ff} {
            dict set wires $corner [expr {[slice_arrival $pin $corner] - [slice_arrival [net_driver $pin] $corner]}]
        }
        set errors [slice_errors $pin $insertions $wires]
        set before $errors

        # Pads go between the chain's last buffer and the pin, beside that
        # buffer, so that the long wire to the pin keeps a strong driver.
        set iterm [[$block findInst $name] findITerm clk]
        set last ""
        foreach terminal [[$iterm getNet] getITerms] {
            if {[$terminal isOutputSignal]} { set last [$terminal getInst] }
        }
        if {$last eq ""} { error "repair: no driver on the clock pin of $name" }
        set pads 0
        while {$pads < $repair(slice_pads) && ([dict get $errors ss] + [dict get $errors ff]) < 0} {
            set input [$iterm getNet]
            set tag [string map {. _ / _} $name]
            set buffer [odb::dbInst_create $block $pad_master clkbuf_balance_${tag}_$pads]
            set output [odb::dbNet_create $block clknet_balance_${tag}_$pads]
            $output setSigType CLOCK
            $iterm disconnect
            foreach terminal [$buffer getITerms] {
                if {[$terminal isInputSignal]} { $terminal connect $input }
                if {[$terminal isOutputSignal]} { $terminal connect $output }
            }
            $iterm connect $output
            $buffer setLocation {*}[$last getLocation]
            $buffer setPlacementStatus PLACED
            set padded [slice_errors $pin $insertions $wires]
            if {[worst_slice_error $padded] >= [worst_slice_error $errors]} {
                $iterm disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                $iterm connect $input
                break
            }
            set errors $padded
            set last $buffer
            incr pads
        }
        set line [format "%-10s %+6.1f ps at SS and %+6.1f ps at FF before, %d buffers, %+6.1f and %+6.1f ps after" \
                      $name [dict get $before ss] [dict get $before ff] $pads [dict get $errors ss] [dict get $errors ff]]
        puts "repair: slice $line"
        puts $balance_report $line
    }
    close $balance_report
}
