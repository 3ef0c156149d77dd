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

# Registers clocked earlier than the mean of clk's registers at SS by more
# than repair(early_port) get leaf buffers of their own, one after another
# beside the register, until they come within it. The tree builder hung
# u_reduce.pair_re[53] on the net above the leaf buffers of its gated clock,
# one tree level early, and sign-off read it 76.1 ps before the registers'
# mean of 452.6 ps at SS against 62.5 ps for a port register (the repair
# stage of run seventeenth_pass, judged with signoff --only clocks); no other
# register stood over 52 ps early. Every flip-flop is judged, since sign-off
# counts the registers at the slices' pins as port registers too; clock
# gates, which lead their own subtrees, are not.
set repair(early_port)       55
set repair(early_port_round) eco4
set repair(early_port_pads)  3

proc early_register_clock_pins {} {
    sta::worst_slack_cmd max
    set registers [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin ne ""} { dict set registers [get_full_name $cell] $pin }
    }
    return $registers
}

proc slow_early_port_registers {} {
    global block clock reports repair
    set registers [early_register_clock_pins]
    set mean [mean_clock_arrival clk ss]
    set master [lindex $clock(buffers) 0]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $reports/$::to.early_ports.txt w]
    puts $report [format "%d registers, mean arrival of clk's registers %.1f ps at SS" [dict size $registers] $mean]
    set count 0
    dict for {name pin} $registers {
        if {[catch {slice_arrival $pin ss} time]} continue
        if {$mean - $time <= $repair(early_port)} continue
        set iterm [sta::sta_to_db_pin $pin]
        set before $time
        set pads 0
        while {$pads < $repair(early_port_pads) && $mean - $time > $repair(early_port)} {
            set location [lmap value [[$iterm getInst] getLocation] { expr {$value / double($dbu)} }]
            insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell [lindex [get_lib_cells $master] 0] \
                -location $location -buffer_name clock_early_$count -net_name clock_early_net_$count
            [$iterm getNet] setSigType CLOCK
            set padded [slice_arrival $pin ss]
            incr count
            incr pads
            if {$padded <= $time} { error "repair: a leaf buffer did not delay the clock of $name" }
            set time $padded
        }
        puts $report [format "%-40s %.1f ps before, %d buffers, %.1f ps after (%+.1f from the mean)" \
                          $name $before $pads $time [expr {$time - $mean}]]
        puts [format "repair: early register %s %.1f -> %.1f ps, %d buffers" $name $before $time $pads]
    }
    close $report
    puts "repair: $count leaf buffers for registers over $repair(early_port) ps before the mean at SS"
}

# Run by flow/repair.tcl once the incremental global route has started
proc repair_level {} {
    global block clock floorplan block_views reports to repair
    if {$to eq $repair(early_port_round)} { slow_early_port_registers }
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
