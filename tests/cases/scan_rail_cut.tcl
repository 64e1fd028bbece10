# =============================================================================
# scan_rail_cut.tcl  top database whose rail request ignores test_mode
# =============================================================================

# The gate that joins the pm_q_on_req register with test_mode gets the
# functional value of its test_mode input from a tie cell, so test_mode no
# longer holds the rail request high
read_db $::env(ODB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# Back from a net through buffers and inverters to a port, with the count
# of inversions
proc port_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set inst [driver_of $net]
        if {$inst eq "NULL"} break
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} break
        if {[string match INV* $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# The joining gate: the first gate behind the port's buffers
set gate [driver_of [[$block findBTerm pm_q_on_req] getNet]]
while {$gate ne "NULL" && [string match BUF* [[$gate getMaster] getName]]} {
    set gate [driver_of [[$gate findITerm A] getNet]]
}
if {$gate eq "NULL"} { error "no gate drives pm_q_on_req" }

set cut 0
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [port_source [$iterm getNet]] port inversions
    if {$port ne "test_mode"} continue
    set tie_master [expr {$inversions % 2 ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set tie_pin [expr {$inversions % 2 ? "H" : "L"}]
    set tie_net [odb::dbNet_create $block scan_rail_tie]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] scan_rail_tie_cell]
    [$tie findITerm $tie_pin] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    puts "[$gate getName]/[[$iterm getMTerm] getName] tied to the functional value of test_mode"
    incr cut
}
if {!$cut} { error "no input of [$gate getName] comes from test_mode" }

write_db $::env(BROKEN)
