# =============================================================================
# clamp_buffered.tcl  top database with a buffer before one isolation clamp
# =============================================================================

# The partition's cursor_read_data[0] reaches its clamp through a new BUFx2
# placed on the clamp, so that an always-on buffer takes the unclamped
# output while VDD_Q is off
read_db $::env(ODB)
set block [ord::get_db_block]

set upper [$block findInst u_upper]
if {$upper eq "NULL"} { error "no partition instance u_upper" }
set iterm [$upper findITerm {cursor_read_data[0]}]
if {$iterm eq "NULL"} { error "no partition pin cursor_read_data\[0\]" }
set net [$iterm getNet]

set clamp_input "NULL"
foreach other [$net getITerms] {
    if {$other ne $iterm && [string match "u_clamp*" [[$other getInst] getName]]} { set clamp_input $other }
}
if {$clamp_input eq "NULL"} { error "cursor_read_data\[0\] drives no clamp directly" }
set clamp [$clamp_input getInst]

# The flow marks the net do-not-touch, which would refuse the buffer
$net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clamp_buffered_cell]
set buffered [odb::dbNet_create $block clamp_buffered_net]
lassign [$clamp getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
$clamp_input disconnect
$clamp_input connect $buffered
[$buffer findITerm Y] connect $buffered

puts "[$clamp getName] fed through [$buffer getName]"
write_db $::env(BROKEN)
