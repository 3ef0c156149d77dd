# ------------------------------------------------------------------
# early_register.tcl: one output register clocked from the clock root
# ------------------------------------------------------------------

# The register behind the first data output port leaves its leaf net and
# takes the clock straight from the port, ahead of the whole tree.
set block [ord::get_db_block]
set port ""
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^(col_rd_out|bundle_ready|result_data)} [$bterm getName]]} {
        set port $bterm
        break
    }
}
if {$port eq ""} { error "no data output port" }

set net [$port getNet]
set register ""
for {set step 0} {$step < 6 && $register eq ""} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "[$net getName] has no driver" }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
        set register $inst
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}
if {$register eq ""} { error "no register behind [$port getName]" }

set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
puts "early_register: [$register getName] behind [$port getName] clocked from the clk port"
