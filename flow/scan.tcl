# ------------------------------------------------------------------
# scan.tcl: SDFH swap and placement-ordered chain stitching
# ------------------------------------------------------------------
#
# OpenROAD's scan_replace crashes on ASAP7, and execute_dft_plan adds no
# lockup latches, so both steps are done here on the database.

proc scan_kept {master patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "scan: [$inst getName] has no pin $pin" }
    $iterm connect $net
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive, keeping its name, D, CLK and
# QN. SE goes to the scan enable port, and SI stays open until stitching.
# Registers of the kept cell types (the synchronizers' asynchronous-clear
# flops) stay out of scan, and any other register without a twin stops the run.
proc swap_scan_flops {enable_port keep_cells} {
    global platform reports
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} { error "scan: port $enable_port has no net" }

    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[scan_kept [$inst getMaster] $keep_cells]} {
            lappend kept $name
            continue
        }
        if {![dict exists $platform(scan_twins) $master]} continue
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [$db findMaster [dict get $platform(scan_twins) $master]]
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { connect_pin $inst $pin $net }
        }
        connect_pin $inst SE $enable
        incr swapped
    }

    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match SDFH* [$master getName]] &&
            ![string match ICG* [$master getName]] && ![$master isBlock] &&
            ![scan_kept $master $keep_cells]} {
            lappend left "[$inst getName] ([$master getName])"
        }
    }
    if {[llength $left]} {
        error "scan: registers without a scan twin: [lrange $left 0 9]"
    }

    set handle [open $reports/scan_swap.txt w]
    puts $handle "swapped to SDFH   $swapped"
    puts $handle "kept out of scan  [llength $kept]"
    foreach name $kept { puts $handle "  $name" }
    close $handle
    puts "scan: $swapped flops swapped, [llength $kept] kept out"
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

# Scan flops are cut into equal vertical strips from west to east, and each
# strip is chained from north to south, so chain k runs from scan_in[first+k]
# on the north edge to scan_out[first+k] on the south edge.
proc stitch_scan_chains {chains first max_length} {
    global reports
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { error "scan: [$inst getName] is already stitched" }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set count [llength $flops]
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $max_length} {
        error "scan: $count flops need chains of $length, over the limit of $max_length"
    }

    set flops [lsort -integer -index 0 $flops]
    set handle [open $reports/scan_chains.txt w]
    set tie_nets {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set strip [lsort -integer -decreasing -index 1 $strip]
        set bit [expr {$first + $chain}]

        set input [$block findBTerm "scan_in\[$bit\]"]
        set output [$block findBTerm "scan_out\[$bit\]"]
        if {$input eq "NULL" || $output eq "NULL"} { error "scan: no port pair for chain bit $bit" }
        set net [$input getNet]
        foreach entry $strip {
            set inst [lindex $entry 2]
            connect_pin $inst SI $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
                connect_pin $inst QN $net
            }
        }

        # The RTL ties scan outputs low, so the port leaves its tie net first.
        set old [$output getNet]
        if {$old ne "NULL"} {
            $output disconnect
            lappend tie_nets $old
        }
        $output connect $net
        puts $handle [format "chain %2d  scan_in\[%d\] -> scan_out\[%d\]  %4d flops" \
                          $chain $bit $bit [llength $strip]]
    }
    close $handle

    # Tie cells and nets left without a load go.
    foreach net [lsort -unique $tie_nets] {
        if {[llength [$net getBTerms]] > 0} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach inst $drivers { odb::dbInst_destroy $inst }
            odb::dbNet_destroy $net
        }
    }
    puts "scan: $count flops in $chains chains of at most $length"
}
