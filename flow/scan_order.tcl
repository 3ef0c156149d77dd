# ------------------------------------------------------------------
# scan_order.tcl: scan chains ordered by clock leaf after the tree
# ------------------------------------------------------------------
#
# Chains are stitched by location at global placement, before the tree
# exists, so neighbours in a chain often sit on different clock leaves. With
# ideal clocks the scan inputs of the slice have 16.5 ps of hold slack at FF
# (median; 15.0 ps at the tenth percentile) against a hold margin of 10 ps,
# so a chain neighbour clocked a few picoseconds later than its predecessor
# needs a hold buffer: 1,249 scan inputs took 1,592 of the slice's 3,201
# hold buffers in run ninth_pass.
#
# Once the tree is built, each chain keeps its flops, its scan-in net and its
# scan-out load, and is re-ordered leaf by leaf: leaves in decreasing bins of
# mean clock arrival, the bin being clock(scan_order) ps wide, so that no flop
# is clocked more than that after its predecessor; leaves within a bin, and
# the flops of a leaf, in their old order. Sourced by the clock stage where a
# level sets clock(scan_order).

# Flops whose SI pin is on the net, directly or behind buffers
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[string match BUF* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$out getNet]]
                }
            }
        }
    }
    return $found
}

# The load on a net that leads to the port, directly or behind buffers: the
# port itself (a BTerm) or the input pin of the first buffer from which a
# plain chain of buffers, each driving the next alone, reaches the port. A
# buffer that also drives functional loads, directly or further down, stays
# on its flop, since moving it to another flop changes those loads' function.
# Moved from a buffer whose chain forked to a logic load two buffers down,
# the top's scan-out path took that load along in run fourteenth_pass.
proc scan_tail_load {net port} {
    foreach bterm [$net getBTerms] {
        if {$bterm eq $port} { return [list bterm $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set out_net [$out getNet]
            set deeper [scan_tail_load $out_net $port]
            if {![llength $deeper]} continue
            set loads [llength [$out_net getBTerms]]
            foreach other [$out_net getITerms] { if {![$other isOutputSignal]} { incr loads } }
            set sole [expr {$loads == 1 && [[lindex $deeper 1] getNet] eq $out_net}]
            return [expr {$sole ? [list iterm $iterm] : $deeper}]
        }
    }
    return {}
}

# Logic loads reached from the flops' outputs through buffers, each with the
# flop that drives it: every input pin but a scan input and every port but a
# scan-out port. The order may move scan inputs and the scan-out path alone.
proc scan_logic_sources {flops} {
    set sources [dict create]
    foreach flop $flops {
        set nets [list [[$flop findITerm QN] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach bterm [$net getBTerms] {
                if {![string match {scan_out\[*} [$bterm getName]]} { dict set sources [$bterm getName] [$flop getName] }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match BUF* $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                    }
                } elseif {!([string match SDFH* $master] && $pin eq "SI")} {
                    dict set sources "[$inst getName]/$pin" [$flop getName]
                }
            }
        }
    }
    return $sources
}

# Clock arrival at a flop's clock pin, late and rising, over the corners
proc scan_arrival {inst} {
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} { error "scan_order: no timing pin [$inst getName]/CLK" }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { error "scan_order: no clock arrival at [$inst getName]/CLK" }
    return $value
}

# Manhattan length of the chain's hops, in um
proc scan_hops {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
    }
    return [expr {double($length) / $dbu}]
}

# Hops to a flop clocked later than its predecessor by more than the step (ps)
proc scan_later {flops arrival step} {
    set count 0
    foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
        if {[dict get $arrival $b] > [dict get $arrival $a] + $step} { incr count }
    }
    return $count
}

# Buffers left with no load, and their nets, are removed.
proc scan_sweep_buffers {buffers} {
    set removed 0
    foreach inst $buffers {
        set loads 0
        set out_net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
        }
        if {$out_net ne "NULL"} {
            foreach iterm [$out_net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
            incr loads [llength [$out_net getBTerms]]
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            if {$out_net ne "NULL"} { odb::dbNet_destroy $out_net }
            incr removed
        }
    }
    return $removed
}

# True when the port's net has a load other than the port: a port that was
# moved onto a flop's output net beside functional loads.
proc scan_port_shares_net {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

# A net that a port leaves and that still bears the port's name, as the
# port's net does where repair put a buffer between it and the port, is
# renamed. Otherwise the written Verilog names that net and the port alike,
# and reads them as one net with two drivers: in run fourteenth_pass the
# top's scan_out[0] so failed sign-off's structure and equivalence checks.
proc scan_port_net_rename {net bterm bit} {
    if {$net eq "NULL" || [$net getName] ne [$bterm getName]} return
    set block [ord::get_db_block]
    set name scan_tail_net_$bit
    if {[$block findNet $name] ne "NULL" || ![$net rename $name]} {
        error "scan_order: cannot rename the net that [$bterm getName] left"
    }
}

# A port moved onto the new last flop's output net beside functional loads
# gets a buffer of its own, as place.tcl gives every logic port, placed at
# the flop and legalized with the hold buffers. Without it the scan-out port
# met logic directly, and sign-off's electrical check failed on 7 of the
# slice's 16 scan-out ports (run thirteenth_pass).
proc scan_port_buffer {bterm flop bit} {
    global place
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $place(port_buffer)]
    if {$master eq "NULL"} { error "scan_order: no master $place(port_buffer)" }
    set buffer [odb::dbInst_create $block $master scan_out_buf_$bit]
    set output [odb::dbNet_create $block scan_out_net_$bit]
    if {$buffer eq "NULL" || $output eq "NULL"} { error "scan_order: cannot add the buffer of scan_out\[$bit\]" }
    set input [$bterm getNet]
    $bterm disconnect
    foreach pin [$buffer getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} { $pin connect $input } else { $pin connect $output }
    }
    $bterm connect $output
    lassign [$flop getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

proc order_scan_chains {chains first step report} {
    set block [ord::get_db_block]
    set handle [open $report w]
    puts $handle [format "%-6s %6s %7s %13s %13s %12s %12s" chain flops leaves "later before" "later after" \
                      "hops before" "hops after"]
    set sums {0 0 0 0 0}
    set removed 0
    set port_buffers 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set bit [expr {$first + $chain}]
        set input [$block findBTerm "scan_in\[$bit\]"]
        set output [$block findBTerm "scan_out\[$bit\]"]
        if {$input eq "NULL" || $output eq "NULL"} { error "scan_order: no port pair for chain bit $bit" }

        # The chain as it stands: its flops, the net on the first SI and the
        # load that leads from the last QN to the scan-out port.
        set loads [scan_loads [$input getNet]]
        if {[llength $loads] != 1} { error "scan_order: scan_in\[$bit\] reaches [llength $loads] scan inputs" }
        set head_net [[[lindex $loads 0] findITerm SI] getNet]
        set flops {}
        set seen [dict create]
        while {[llength $loads] == 1} {
            set flop [lindex $loads 0]
            if {[dict exists $seen [$flop getName]]} { error "scan_order: chain $bit loops at [$flop getName]" }
            dict set seen [$flop getName] 1
            lappend flops $flop
            set qn [[$flop findITerm QN] getNet]
            if {$qn eq "NULL"} { error "scan_order: [$flop getName] has no QN net" }
            set loads [scan_loads $qn]
        }
        if {[llength $loads] > 1} { error "scan_order: [[lindex $flops end] getName] feeds [llength $loads] scan inputs" }
        set tail [scan_tail_load [[[lindex $flops end] findITerm QN] getNet] $output]
        if {![llength $tail]} { error "scan_order: chain $bit does not end on scan_out\[$bit\]" }

        # Leaves in decreasing order of their flops' mean arrival, each
        # leaf's flops in their old order
        set arrival [dict create]
        set leaves [dict create]
        foreach flop $flops {
            dict set arrival $flop [scan_arrival $flop]
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }
        # Leaves whose mean arrivals fall in one step-wide bin keep their old
        # order, which follows location: ordered by arrival alone, the chains'
        # hops grew from 7.5 to 27.7 mm on the slice.
        set ranked {}
        set position 0
        dict for {leaf members} $leaves {
            set sum 0.0
            foreach flop $members { set sum [expr {$sum + [dict get $arrival $flop]}] }
            set bin [expr {int(floor($sum / [llength $members] / $step))}]
            lappend ranked [list $bin $position $members]
            incr position
        }
        set ordered {}
        foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $ranked]] {
            lappend ordered {*}[lindex $entry 2]
        }

        # Stitch again. Buffers that fed a scan input alone are swept.
        set logic_before [scan_logic_sources $flops]
        set buffers {}
        foreach flop $flops {
            set si [$flop findITerm SI]
            foreach iterm [[$si getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
                    [$si getNet] ne $head_net} {
                    lappend buffers [$iterm getInst]
                }
            }
            $si disconnect
        }
        lassign $tail kind load
        set old_net [$load getNet]
        $load disconnect
        if {$kind eq "bterm"} { scan_port_net_rename $old_net $load $bit }
        set net $head_net
        foreach flop $ordered {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }
        $load connect $net
        if {$kind eq "bterm" && [scan_port_shares_net $load]} {
            scan_port_buffer $load [lindex $ordered end] $bit
            incr port_buffers
        }
        incr removed [scan_sweep_buffers $buffers]
        set logic_after [scan_logic_sources $ordered]
        dict for {load flop} $logic_before {
            if {![dict exists $logic_after $load] || [dict get $logic_after $load] ne $flop} {
                error "scan_order: chain $bit moved logic load $load off $flop"
            }
        }
        if {[dict size $logic_after] != [dict size $logic_before]} {
            error "scan_order: chain $bit has [dict size $logic_after] logic loads, [dict size $logic_before] before"
        }

        set row [list [llength $flops] [dict size $leaves] [scan_later $flops $arrival $step] \
                     [scan_later $ordered $arrival $step] [scan_hops $flops] [scan_hops $ordered]]
        puts $handle [format "%-6d %6d %7d %13d %13d %12.0f %12.0f" $bit {*}$row]
        set sums [lmap sum $sums value [lrange $row 1 end] { expr {$sum + $value} }]
    }
    puts $handle [format "%-6s %6s %7d %13d %13d %12.0f %12.0f" all "" {*}$sums]
    puts $handle "hops to a flop clocked over $step ps after its predecessor; $removed buffers swept;\
        $port_buffers scan-out port buffers added"
    close $handle
    lassign $sums leaves before after hops_before hops_after
    puts [format "scan_order: %d chains, %d leaves, later hops %d -> %d, hop length %.0f -> %.0f um, %d port buffers" \
              $chains $leaves $before $after $hops_before $hops_after $port_buffers]
}
