# =============================================================================
# clamp_open.tcl  top database with one isolation clamp held open
# =============================================================================

# Bit 0 of the cursor read data clamp takes its enable from a tie-high cell,
# so an unknown partition output passes it while VDD_Q is off
read_db $::env(ODB)
set block [ord::get_db_block]

set clamp "NULL"
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_clamp_cursor/g_bit\[0\].u_and"} { set clamp $inst }
}
if {$clamp eq "NULL"} { error "no clamp u_clamp_cursor/g_bit\[0\].u_and" }

set tie_net [odb::dbNet_create $block clamp_open_tie]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] clamp_open_tie_cell]
[$tie findITerm H] connect $tie_net
set enable [$clamp findITerm B]
$enable disconnect
$enable connect $tie_net

puts "[$clamp getName] held open"
write_db $::env(BROKEN)
