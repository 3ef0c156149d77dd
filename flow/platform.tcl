# ------------------------------------------------------------------
# platform.tcl: tightened ASAP7 set-up written from the kit
# ------------------------------------------------------------------
#
# Run as: tclsh flow/platform.tcl KIT_DIR OUT_DIR
# The kit is read in place and only run-time copies go to OUT_DIR. Every list
# below narrows the kit's own settings, and the script stops where it would not.

lassign $argv kit out
if {$kit eq "" || $out eq ""} {
    puts stderr "usage: tclsh flow/platform.tcl KIT_DIR OUT_DIR"
    exit 2
}

proc fail {message} {
    puts stderr "platform: $message"
    exit 1
}

proc copy_text {from to} {
    if {![file exists $from]} { fail "missing kit file $from" }
    if {[file extension $from] eq ".gz"} {
        exec gzip -dc $from > $to
    } else {
        file copy -force $from $to
    }
}

# The kit's own make settings, as NAME = VALUE lines with += continuations
proc kit_setting {config name} {
    set value {}
    set lines [split [string map [list "\\\n" " "] $config] "\n"]
    foreach line $lines {
        if {[regexp "^\\s*export\\s+$name\\s*(\\+=|\\?=|=)\\s*(.*)$" $line -> op rest]} {
            if {$op eq "+="} { lappend value {*}$rest } else { set value $rest }
        }
    }
    return $value
}

file mkdir $out/lef $out/lib
set handle [open $kit/config.mk]
set config [read $handle]
close $handle

# ------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------

# LVT comes first, so flops, clock buffers, ties, taps and fill are LVT.
set flavours {L R SL}
set flavour_names {L LVT R RVT SL SLVT}
set primary [lindex $flavours 0]

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

set tech_lef [file tail [kit_setting $config TECH_LEF]]
copy_text $kit/lef/$tech_lef $out/lef/$tech_lef

set cell_lefs {}
foreach flavour $flavours {
    set name asap7sc7p5t_28_${flavour}_1x_220121a.lef
    copy_text $kit/lef/$name $out/lef/$name
    lappend cell_lefs $out/lef/$name
}

# The fakeram Liberty is typical only. It is copied once for each corner under
# a library name of that corner, so that a session with both corners has the
# view in each.
set macros {fakeram_256x64 fakeram7_256x256}
set macro_lefs {}
foreach macro $macros {
    copy_text $kit/lef/$macro.lef $out/lef/$macro.lef
    lappend macro_lefs $out/lef/$macro.lef
    set handle [open $kit/lib/NLDM/$macro.lib]
    set text [read $handle]
    close $handle
    foreach corner {ss ff} {
        set copy $out/lib/${macro}_$corner.lib
        set handle [open $copy w]
        puts -nonewline $handle [regsub {library\s*\(\s*[A-Za-z0-9_]+\s*\)} $text "library(${macro}_$corner)"]
        close $handle
        lappend macro_libs($corner) $copy
    }
}

# ------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------

# SS is the setup corner and FF the hold corner. The fakeram views are typical
# only, and the SDC derates them by 10% for that reason.
set lib_groups {
    AO     asap7sc7p5t_AO_%sVT_%s_nldm_211120.lib.gz
    INVBUF asap7sc7p5t_INVBUF_%sVT_%s_nldm_220122.lib.gz
    OA     asap7sc7p5t_OA_%sVT_%s_nldm_211120.lib.gz
    SIMPLE asap7sc7p5t_SIMPLE_%sVT_%s_nldm_211120.lib.gz
    SEQ    asap7sc7p5t_SEQ_%sVT_%s_nldm_220123.lib
}
foreach corner {SS FF} {
    set key [string tolower $corner]
    set libs($key) {}
    foreach flavour $flavours {
        foreach {group pattern} $lib_groups {
            set name [format $pattern $flavour $corner]
            set copy [file rootname [expr {[file extension $name] eq ".gz" ? $name : "$name.x"}]]
            copy_text $kit/lib/NLDM/$name $out/lib/$copy
            lappend libs($key) $out/lib/$copy
        }
    }
}

# ------------------------------------------------------------------
# Tracks and layer RC
# ------------------------------------------------------------------

copy_text [string map [list {$(PLATFORM_DIR)} $kit] [kit_setting $config MAKE_TRACKS]] $out/tracks.tcl

# The kit's correlated layer RC is read first, then the layer RC fitted to
# OpenRCX on this block (flow/layer_rc.tcl, requirement 9 of the
# requirements), which sets every layer and via again, estimates clock wires
# on M5 rather than at the kit's averaged 51 ohm/um, and gives M8 and M9, which
# the kit leaves without resistance, the extraction rules' values so that drop
# analysis runs.
set fitted [file join [file dirname [info script]] layer_rc.tcl]
if {![file exists $fitted]} { fail "missing $fitted" }
set handle [open $out/setrc.tcl w]
puts $handle [string trimright [exec cat $kit/setRC.tcl]]
puts $handle ""
puts $handle [string trimright [exec cat $fitted]]
close $handle

# ------------------------------------------------------------------
# Cell lists
# ------------------------------------------------------------------

set kit_dont_use [kit_setting $config DONT_USE_CELLS]
if {[llength $kit_dont_use] == 0} { fail "no DONT_USE_CELLS in the kit's config.mk" }

# Flops and latches without a scan twin are barred, so that every register can
# be swapped to SDFH.
set own_dont_use {
    DFFHQx4_*
    DFFLQx4_*
    DFFLQN*
    DFFASRHQNx1_*
    DHLx*
    DLLx*
}
set dont_use [list {*}$kit_dont_use {*}$own_dont_use]

set tap        TAPCELL_ASAP7_75t_$primary
set tie_hi     [list TIEHIx1_ASAP7_75t_$primary H]
set tie_lo     [list TIELOx1_ASAP7_75t_$primary L]
set fill       {}
foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${base}_ASAP7_75t_$primary
}
set cts_root   BUFx16f_ASAP7_75t_$primary
set cts_buffers [list BUFx4_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary BUFx12_ASAP7_75t_$primary]

# Hold fixing uses the slowest free buffer. The HB delay cells stay barred by
# the kit's *xp* rule.
set hold_buffers [list BUFx2_ASAP7_75t_R]

# Scan twins of the mapped flops, by drive
set scan_twins [list \
    DFFHQNx1_ASAP7_75t_$primary SDFHx1_ASAP7_75t_$primary \
    DFFHQNx2_ASAP7_75t_$primary SDFHx2_ASAP7_75t_$primary \
    DFFHQNx3_ASAP7_75t_$primary SDFHx3_ASAP7_75t_$primary]

# Routing limits of each level
set kit_min [kit_setting $config MIN_ROUTING_LAYER]
set kit_max [kit_setting $config MAX_ROUTING_LAYER]
set kit_clock_min [kit_setting $config MIN_CLK_ROUTING_LAYER]
set routing {
    mvu_slice {signal {M2 M5} clock {M4 M5} supply {M1 M5} pins_h M4 pins_v M5}
    mvu       {signal {M2 M7} clock {M4 M7} supply {M1 M9} pins_h M4 pins_v M5}
}
proc layer_number {layer} { return [string range $layer 1 end] }
dict for {level layers} $routing {
    lassign [dict get $layers signal] low high
    lassign [dict get $layers clock] clock_low clock_high
    if {[layer_number $low] < [layer_number $kit_min] || [layer_number $high] > [layer_number $kit_max]} {
        fail "$level signal layers $low-$high exceed the kit's $kit_min-$kit_max"
    }
    if {[layer_number $clock_low] < [layer_number $kit_clock_min] || [layer_number $clock_high] > [layer_number $high]} {
        fail "$level clock layers $clock_low-$clock_high exceed the kit's"
    }
}

# ------------------------------------------------------------------
# Settings file
# ------------------------------------------------------------------

set handle [open $out/platform.tcl w]
puts $handle "# ------------------------------------------------------------------"
puts $handle "# platform.tcl: ASAP7 set-up written by flow/platform.tcl"
puts $handle "# ------------------------------------------------------------------"
puts $handle ""
foreach {key value} [list \
    kit          $kit \
    site         [kit_setting $config PLACE_SITE] \
    tech_lef     $out/lef/$tech_lef \
    cell_lefs    $cell_lefs \
    macro_lefs   $macro_lefs \
    libs,ss      $libs(ss) \
    libs,ff      $libs(ff) \
    macro_libs,ss $macro_libs(ss) \
    macro_libs,ff $macro_libs(ff) \
    dff_lib      [lsearch -inline -glob $libs(ss) *SEQ_[dict get $flavour_names $primary]_SS*] \
    flavours     $flavours \
    dont_use     $dont_use \
    tap          $tap \
    tie_hi       $tie_hi \
    tie_lo       $tie_lo \
    fill         $fill \
    cts_root     $cts_root \
    cts_buffers  $cts_buffers \
    hold_buffers $hold_buffers \
    scan_twins   $scan_twins \
    tracks       $out/tracks.tcl \
    setrc        $out/setrc.tcl \
    routing      $routing \
] {
    puts $handle [format "set platform(%-13s {%s}" "$key)" [string trim [regsub -all {\s+} $value " "]]]
}
close $handle
puts "platform: wrote $out/platform.tcl"
