# ------------------------------------------------------------------
# clock.tcl: clock tree synthesis and timing repair
# ------------------------------------------------------------------

source flow/common.tcl
source flow/$level/setup.tcl
source flow/$level/clock.tcl

read_views
read_db $build/place.odb
apply_cell_lists
apply_routing_layers
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
set_wire_rc -clock -layer $clock(wire_layer)

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------

# The tree builder clusters macros on a branch of their own, which arrives
# far from the registers and costs hold buffers at every macro input. The
# SRAMs' clock pins leave the net for the build, and each later joins the
# leaf net of the nearest register that shared its clock. Hardened blocks
# stay on the tree, which reaches them early by their own insertion delay.
set block [ord::get_db_block]
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}
set offtree {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock(macro_masters)} continue
    foreach pin $clock(macro_pins) {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend offtree $iterm }
    }
}

# The clock gate of a divided clock is taken off as well where the level
# names it. As a sink of the tree it got about 40 delay buffers (700 ps at
# FF) from the builder's balancing, and the divided clock's registers missed
# hold against the core clock's by the same amount.
if {[info exists clock(offtree_pins)]} {
    foreach name $clock(offtree_pins) {
        set inst [$block findInst [file dirname $name]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock: no connected pin $name" }
        lappend offtree $iterm
    }
}

set macro_clocks {}
set macro_nets [dict create]
foreach iterm $offtree {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set sinks {}
    foreach other [[$iterm getNet] getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $registers $name] && ![[[$other getInst] getMaster] isBlock]} {
            lappend sinks $other
        }
    }
    if {![llength $sinks]} { error "clock: [$inst getName]/$pin shares its clock with no register" }
    lappend macro_clocks $iterm $sinks
    dict set macro_nets $iterm [$iterm getNet]
    $iterm disconnect
}
puts "clock: [expr {[llength $macro_clocks] / 2}] clock pins taken off the tree"

# ------------------------------------------------------------------
# Block clock pins off the tree
# ------------------------------------------------------------------

# A hardened block's clock pin is a sink that the builder balanced against
# the top's registers by the insertion of its view. It put about 22 delay
# buffers ahead of the plain registers and left the gated ones unbalanced
# (hold -431.5 ps after the tree). The block pins leave the net for the
# build, and each is driven afterwards from the tree net whose arrival, with
# the pin's own buffers and the block's insertion, comes nearest the mean
# arrival at the registers.
set block_clocks {}
if {[info exists clock(block_masters)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $clock(block_masters)} continue
        set iterm [$inst findITerm $clock(block_pin)]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "clock: [$inst getName] has no connected $clock(block_pin)"
        }
        lappend block_clocks $iterm
        $iterm disconnect
    }
    puts "clock: [llength $block_clocks] block clock pins taken off the tree"
}

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
repair_clock_inverters
set clustering [expr {[info exists clock(cluster_diameter)] ? [list -sink_clustering_max_diameter $clock(cluster_diameter)] : {}}]
clock_tree_synthesis -root_buf $clock(root_buffer) -buf_list $clock(buffers) \
    -sink_clustering_enable -repair_clock_nets {*}$clustering

# ------------------------------------------------------------------
# Macro clock pins on a branch of their own
# ------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set handle [open $reports/clock.macros.txt w]

# Buffer placed just outside a macro's halo, level with its clock pin
proc place_beside_macro {buffer iterm} {
    global floorplan dbu
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set halo [expr {round($floorplan(halo) * $dbu)}]
    set width [[$buffer getMaster] getWidth]
    set buffer_x [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $halo : [$box xMin] - $halo - $width}]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
}

proc drive_net {buffer input output} {
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $input }
        if {[$pin isOutputSignal]} { $pin connect $output }
    }
}

# A level may clock its SRAMs from a branch of their own, taken from the
# clock's root net ahead of the tree: one buffer at the SRAMs' centroid and
# one beside each clock pin. On the register tree, the slice's banks were
# clocked 55 to 70 ps after the gated write registers at FF, which with the
# banks' 50 ps hold time put five to seven hold buffers on every bank input
# (4,560 hold buffers at the clock stage of run eighth_pass). Paths out of
# the banks had over 200 ps of hold slack and over 560 ps of setup slack at
# SS, and paths into them 795 ps of setup slack, so an early bank clock
# costs neither.
if {[info exists clock(macro_branch)]} {
    lassign $clock(macro_branch) branch_name leaf_name
    set branch_master [[ord::get_db] findMaster $branch_name]
    set leaf_master   [[ord::get_db] findMaster $leaf_name]
    set groups [dict create]
    set kept {}
    foreach {iterm sinks} $macro_clocks {
        if {[[[$iterm getInst] getMaster] getName] in $clock(macro_masters)} {
            dict lappend groups [[dict get $macro_nets $iterm] getName] $iterm
        } else {
            lappend kept $iterm $sinks
        }
    }
    set macro_clocks $kept

    set count 0
    dict for {root_name iterms} $groups {
        set root [$block findNet $root_name]
        set branch [odb::dbInst_create $block $branch_master clkbuf_macro_branch_$count]
        set branch_net [odb::dbNet_create $block clknet_macro_branch_$count]
        $branch_net setSigType CLOCK
        drive_net $branch $root $branch_net
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            set name [string map {. _ / _} [[$iterm getInst] getName]]
            set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$name]
            set net [odb::dbNet_create $block clknet_macro_$name]
            $net setSigType CLOCK
            drive_net $buffer $branch_net $net
            $iterm connect $net
            place_beside_macro $buffer $iterm
            lassign [$buffer getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            puts $handle [format "%-32s buffer %-36s on %-28s from root net %s" \
                              "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$buffer getName] \
                              [$branch_net getName] $root_name]
        }
        $branch setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $branch setPlacementStatus PLACED
        incr count
    }
}

# ------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------

# Each macro gets a leaf buffer of its own beside its clock pin, driven from
# the net above the leaf buffer of the nearest register that shared its
# clock, so it is clocked with the registers. A macro clock pin is about
# 25 fF, and hung straight on a register leaf 34 to 68 um away it arrived
# 68 ps after the leaf buffer at FF, which added hold buffers at its inputs.
set macro_buffer [[ord::get_db] findMaster [lindex $clock(buffers) 0]]
foreach {iterm sinks} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set nearest {}
    set best inf
    foreach sink $sinks {
        lassign [$sink getAvgXY] found sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $sink
        }
    }
    set leaf [$nearest getNet]
    set parent $leaf
    foreach driver [$leaf getITerms] {
        if {![$driver isOutputSignal]} continue
        set driver_inst [$driver getInst]
        if {[[$driver_inst getMaster] getName] in [concat $clock(buffers) $clock(root_buffer)]} {
            foreach input [$driver_inst getITerms] {
                if {[$input isInputSignal]} { set parent [$input getNet] }
            }
        }
    }

    set name [string map {. _ / _} [[$iterm getInst] getName]]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    drive_net $buffer $parent $net
    $iterm connect $net
    place_beside_macro $buffer $iterm
    puts $handle [format "%-32s buffer %-36s on %-28s nearest register %-40s %6.1f um" \
                      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$buffer getName] \
                      [$parent getName] [[$nearest getInst] getName] [expr {$best / double($dbu)}]]
}
close $handle

# ------------------------------------------------------------------
# Leaves across a macro
# ------------------------------------------------------------------

# A leaf whose registers lie on both sides of a macro is routed over or
# round it, and its far pins see a slow edge: a bank port's leaf reached
# registers on both sides of the inner bank column and sign-off read up to
# 186 ps of slew at TT on 14 of its pins, against 60 ps (run second_pass).
# Where a level names the macros, the registers beyond one get a leaf buffer
# of their own among them, driven from the leaf net.
set split_report [open $reports/clock.split.txt w]
if {[info exists clock(split_masters)]} {
    set walls {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $clock(split_masters)} { lappend walls [$inst getBBox] }
    }
    set tree_masters [concat $clock(buffers) $clock(root_buffer)]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tree_masters} continue
        set driver_master [[$driver getInst] getMaster]
        lassign [$driver getAvgXY] found driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![[[$iterm getInst] getMaster] isSequential]} continue
            lassign [$iterm getAvgXY] found x y
            foreach wall $walls {
                set between [expr {[$wall xMin] > min($x, $driver_x) && [$wall xMax] < max($x, $driver_x)}]
                set beside [expr {($y >= [$wall yMin] && $y <= [$wall yMax]) || ($driver_y >= [$wall yMin] && $driver_y <= [$wall yMax])}]
                if {$between && $beside} {
                    lappend far $iterm
                    break
                }
            }
        }
        if {![llength $far]} continue
        set sink_count [expr {[llength [$net getITerms]] - 1}]
        set sum_x 0
        set sum_y 0
        foreach iterm $far {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
        set buffer [odb::dbInst_create $block $driver_master clkbuf_split_$name]
        set split [odb::dbNet_create $block clknet_split_$name]
        $split setSigType CLOCK

        # Where a level asks for it, the split buffer is driven from the net
        # above the driver, beside it, so that the registers beyond the macro
        # keep their depth in the tree. Driven from the leaf net itself, it
        # put one BUFx16f more on their path: in run ninth_pass the slice's
        # bank write registers behind such buffers came 31 to 48 ps after the
        # registers' mean at SS, and the 100 late ones of its 111 input-port
        # registers outside the 30 ps allowance all stood behind one.
        set source $net
        if {[info exists clock(split_from_parent)] && $clock(split_from_parent)} {
            foreach pin [[$driver getInst] getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set source [$pin getNet] }
            }
        }
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} { $pin connect $source }
            if {[$pin isOutputSignal]} { $pin connect $split }
        }
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $split
        }
        $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
        $buffer setPlacementStatus PLACED
        puts $split_report [format "%-56s %3d of %3d registers beyond a macro, to %s from %s" [$net getName] \
                                [llength $far] $sink_count [$buffer getName] [$source getName]]
    }
}
close $split_report

# ------------------------------------------------------------------
# Leaves within a span
# ------------------------------------------------------------------

# Where a level bounds its leaves, each group of registers within the span
# on a wider leaf or split net gets a buffer of its own, driven from the net
# above (flow/clock_leaves.tcl). The stage stops if any tree buffer still
# drives registers over the span.
if {[info exists clock(leaf_span)]} {
    source flow/clock_leaves.tcl
    set tree_masters [concat $clock(buffers) $clock(root_buffer)]
    set span_buffers [split_wide_clock_leaves $clock(leaf_span) $tree_masters $reports/clock.span.txt]
    set wide [wide_clock_leaves $clock(leaf_span) $tree_masters]
    if {[llength $wide]} {
        error "clock: [llength $wide] tree nets still reach registers over $clock(leaf_span) um, such as [lindex $wide 0]"
    }
    puts "clock: $span_buffers buffers for leaves over $clock(leaf_span) um"
}

# ------------------------------------------------------------------
# Early clock gates
# ------------------------------------------------------------------

# A clock gate that a level names is driven from the net above its leaf
# buffer, so that its registers come one tree level earlier. The builder
# puts a gate's own subtree after a leaf of the main tree, and its
# registers then stand late against the registers' mean.
set early_report [open $reports/clock.early_gates.txt w]
if {[info exists clock(early_gates)]} {
    foreach name $clock(early_gates) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "clock: no clock gate $name" }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clock: $name has no connected CLK" }
        set leaf [$iterm getNet]
        set driver ""
        foreach other [$leaf getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ni [concat $clock(buffers) $clock(root_buffer)]} {
            error "clock: $name is not driven by a tree buffer"
        }
        set parent ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set parent [$pin getNet] }
        }
        if {$parent eq ""} { error "clock: [$driver getName] has no input net" }
        $iterm disconnect
        $iterm connect $parent
        if {[llength [$leaf getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $leaf
        }
        puts $early_report [format "%-40s from %s, leaf %s" $name [$parent getName] [$leaf getName]]
    }
}
close $early_report
set tree_cells [expr {[llength [$block getInsts]] - $cells_before}]

# ------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again once that arrival exists.
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)
estimate_parasitics -placement

# ------------------------------------------------------------------
# Block and early clock pins on the tree
# ------------------------------------------------------------------

if {[llength $block_clocks] || [info exists clock(early_pins)]} {
    source flow/clock_blocks.tcl
}

# The port budgets count from the register at the registers' mean clock
# arrival, which the root delay has moved, so the SDC is read again. Read
# only before it, the budgets held the top's inputs to a register
# clocked over 100 ps early, and hold repair placed 5,698 buffers (run
# fourth_pass, first attempt).
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
free_test_inputs $place(test_input_budget)

# Scan chains ordered by clock leaf, where a level asks for it
if {[info exists clock(scan_order)]} {
    source flow/scan_order.tcl
    order_scan_chains $scan(chains) $scan(first_bit) $clock(scan_order) $reports/clock.scan_order.txt
    estimate_parasitics -placement
}
report_stage_timing clock_tree

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

set setup_margin [expr {[info exists stage_margin(clock)] ? $stage_margin(clock) : 0}]
repair_timing -setup -setup_margin $setup_margin -verbose

# Hold buffers come from their own list alone, and every other buffer is
# barred while they are placed.
set cells_before [llength [$block getInsts]]
set_dont_use [get_lib_cells {BUF* HB*}]
unset_dont_use [get_lib_cells $clock(hold_buffers)]
repair_timing -hold -hold_margin $clock(hold_margin) -verbose
unset_dont_use [get_lib_cells {BUF* HB*}]
set_dont_use $platform(dont_use)
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

apply_hold_padding

# Hold buffers and their legalization took the slice's setup from +96.4 ps
# back to +79.2 ps, against a margin of 85 ps, on its clock gates' enables.
# Setup is repaired once more on the legalized cells.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose
global_connect
check_supplies

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $reports/clock.check_setup.rpt
report_stage_timing clock
tee -quiet -file $reports/clock.skew.rpt {report_clock_skew -setup -digits 1}
tee -quiet -append -file $reports/clock.skew.rpt {report_clock_skew -hold -digits 1}
tee -quiet -file $reports/clock.latency.rpt {report_clock_latency -digits 1}
tee -quiet -file $reports/clock.area.rpt {report_design_area}
report_cell_usage -verbose -file $reports/clock.cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock.electrical.rpt

set handle [open $reports/clock.tree.txt w]
puts $handle [format "%-28s %6d" "tree buffers and inverters" $tree_cells]
puts $handle [format "%-28s %6d" "hold buffers" $hold_cells]
puts $handle [format "%-28s %6.1f ps" "hold margin" $clock(hold_margin)]
close $handle
puts "clock: $tree_cells tree cells, $hold_cells hold buffers"

write_db $build/clock.odb
