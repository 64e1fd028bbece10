# =============================================================================
# domain_off_lost_reset.tcl  partition database with a link queue flag unreset
# =============================================================================

# The valid flag of entry 0 in the write queue of link bank L4 takes its own
# QN as D, so the reset no longer reaches it and an unknown start value stays
# unknown
read_db $::env(ODB)
set block [ord::get_db_block]

set register "NULL"
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first {g_link[0].u_bank/entry_valid[0]} $name] == 0 && [[$inst getMaster] isSequential]} {
        set register $inst
    }
}
if {$register eq "NULL"} { error "no register g_link\[0\].u_bank/entry_valid\[0\] in [$block getName]" }

set data [$register findITerm D]
$data disconnect
$data connect [[$register findITerm QN] getNet]

puts "[$register getName] toggles in every cycle, without reset"
write_db $::env(BROKEN)
