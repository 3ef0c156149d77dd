# ------------------------------------------------------------------
# hold_classes.tcl: hold buffers by the endpoint they serve
# ------------------------------------------------------------------
#
# Run as: LEVEL=mvu_slice CHECK_DB=build/mvu_slice/clock.odb openroad -exit scripts/hold_classes.tcl
# CHECK_DB defaults to the level's clock tree database.

proc fail {text} {
    puts "hold_classes: FAIL, $text"
    exit 1
}

# ------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------

# Buffers and inverters carry a hold chain, whatever placed them.
proc is_chain {inst} {
    global chain_masters
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $chain_masters $name]} {
        dict set chain_masters $name [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} $name]}]
    }
    return [dict get $chain_masters $name]
}

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc is_port {pin} {
    return [string match *dbBTerm* $pin]
}

proc pin_name {pin} {
    if {[is_port $pin]} { return [$pin getName] }
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Loads beyond the buffers and inverters that follow a cell's output
proc endpoints {inst} {
    set found {}
    set queue [list $inst]
    set seen [dict create $inst 1]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                if {[is_chain $next]} {
                    if {![dict exists $seen $next]} {
                        dict set seen $next 1
                        lappend queue $next
                    }
                } else {
                    lappend found $load
                }
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] in {OUTPUT INOUT}} { lappend found $port }
            }
        }
    }
    return $found
}

# First driver above the buffers and inverters ahead of a pin, and the
# number of hold buffers passed on the way
proc source_of {pin} {
    set net [$pin getNet]
    set holds 0
    for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] in {INPUT INOUT}} { set driver $port }
        }
        if {$driver eq "" || [is_port $driver] || ![is_chain [$driver getInst]]} {
            return [list $driver $holds]
        }
        if {[is_hold [$driver getInst]]} { incr holds }
        set net [input_net [$driver getInst]]
    }
    return [list "" $holds]
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# The pin decides first. A register or scan pin whose chain starts at an
# input port or a slice output belongs to that boundary instead, because
# the boundary's budget sets its hold check.
proc pin_class {pin} {
    global bank_masters slice_masters
    if {[is_port $pin]} { return port }
    set master [[$pin getInst] getMaster]
    if {[$master getName] in $bank_masters} { return bank }
    if {[$master getName] in $slice_masters} { return slice }
    if {[$master isSequential]} {
        if {[[$pin getMTerm] getName] in {SI SE}} { return scan }
        return register
    }
    return unknown
}

proc source_class {driver} {
    global slice_masters
    if {$driver eq ""} { return "" }
    if {[is_port $driver]} { return port }
    if {[[[$driver getInst] getMaster] getName] in $slice_masters} { return slice }
    return ""
}

set classes {bank scan port slice register unknown mixed}
array set class_text {
    bank     "bank inputs"
    scan     "scan inputs (SI, SE)"
    port     "level ports"
    slice    "slice pins"
    register "register data pins"
    unknown  "other loads"
    mixed    "more than one class"
}

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

if {[catch {
    source build/platform/platform.tcl
    set level $::env(LEVEL)
    source flow/$level/setup.tcl
} failure]} {
    fail "no level set-up: $failure"
}
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "build/$level/clock.odb"}]
if {![file exists $database]} { fail "no database $database" }
if {[catch {read_db $database} failure]} { fail "$database cannot be read: $failure" }
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { fail "$database does not hold the level $level" }

set bank_masters {}
set slice_masters {}
foreach key {bank_master const_master} {
    if {[info exists floorplan($key)]} { lappend bank_masters $floorplan($key) }
}
if {[info exists floorplan(slice_master)]} { lappend slice_masters $floorplan(slice_master) }
puts "hold_classes $level, $database, banks [join $bank_masters {, }][expr {[llength $slice_masters] ? ", slices [join $slice_masters {, }]" : ""}]"

# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

# Recognised as the layout check counts them: the resizer names every hold
# buffer hold<n>, and taps, fill and macros are not cells.
set chain_masters [dict create]
set holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[is_hold $inst]} { lappend holds $inst }
}

foreach class $classes {
    set buffers($class) 0
    set served($class) {}
    set longest($class) 0
    set pins($class) [dict create]
}
set endpoint_class [dict create]
foreach inst $holds {
    set found [lsort -unique [endpoints $inst]]
    set buffer_classes {}
    foreach pin $found {
        if {![dict exists $endpoint_class $pin]} {
            lassign [source_of $pin] driver chain
            set class [pin_class $pin]
            set boundary [source_class $driver]
            if {$boundary ne "" && $class in {register scan unknown}} { set class $boundary }
            dict set endpoint_class $pin $class
            lappend served($class) $pin
            set longest($class) [expr {max($longest($class), $chain)}]
            set label [expr {[is_port $pin] ? "port" : [[$pin getMTerm] getName]}]
            dict incr pins($class) [regsub {\[\d+\]$} $label ""]
        }
        lappend buffer_classes [dict get $endpoint_class $pin]
    }
    set buffer_classes [lsort -unique $buffer_classes]
    if {[llength $buffer_classes] == 1} {
        incr buffers($buffer_classes)
    } elseif {[llength $buffer_classes] > 1} {
        incr buffers(mixed)
        dict incr pins(mixed) [join $buffer_classes +]
    } else {
        incr buffers(unknown)
    }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

puts [format "hold_classes %-9s %-22s %8s %10s %14s" class "endpoint pins" buffers endpoints "longest chain"]
set total 0
set endpoint_total 0
foreach class $classes {
    set count [llength $served($class)]
    incr total $buffers($class)
    incr endpoint_total $count
    if {$class eq "mixed"} {
        puts [format "hold_classes %-9s %-22s %8d %10s %14s" $class $class_text($class) $buffers($class) - -]
    } else {
        puts [format "hold_classes %-9s %-22s %8d %10d %14d" $class $class_text($class) $buffers($class) $count $longest($class)]
    }
}

# Pins of each class, the commonest first, and the classes that mixed
# buffers serve
foreach class $classes {
    if {![dict size $pins($class)]} continue
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $pins($class)]
    set shown [lmap {name count} [lrange $ranked 0 11] { string cat $name " " $count }]
    puts [format "hold_classes %-9s %s: %s%s" $class [expr {$class eq "mixed" ? "classes" : "pins"}] \
              [join $shown {, }] [expr {[llength $ranked] > 12 ? ", ..." : ""}]]
}
foreach pin [lrange $served(unknown) 0 4] {
    puts [format "hold_classes %-9s example %s (%s)" unknown [pin_name $pin] \
              [expr {[is_port $pin] ? "port" : [[[$pin getInst] getMaster] getName]}]]
}

# ------------------------------------------------------------------
# Total against the layout check
# ------------------------------------------------------------------

# The layout check runs in a session of its own on the same database, and
# its count must match the table's.
set ::env(LEVEL) $level
set ::env(CHECK_DB) $database
set ::env(CHECK_EDIT) ""
catch {exec openroad -no_init -no_splash -threads 1 -exit scripts/check_layout.tcl 2>@1} layout
if {[regexp -line {^check_layout hold_buffers +\S+ +(\d+) hold buffers} $layout -> reference]} {
    set agree [expr {$reference == $total}]
} elseif {[regexp -line {^check_layout hold_buffers +\S+ +(no clock tree.*)$} $layout -> reason]} {
    fail "the layout check counts no hold buffers: $reason"
} else {
    fail "the layout check gave no hold buffer count: [lindex [split [string trim $layout] \n] end]"
}
puts [format "hold_classes %-9s %-22s %8d %10d, layout check %d" total "" $total $endpoint_total $reference]
if {!$agree} { fail "$total hold buffers in the table, $reference in the layout check" }
puts "hold_classes: PASS"
