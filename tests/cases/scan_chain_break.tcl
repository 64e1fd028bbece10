# =============================================================================
# scan_chain_break.tcl  scan database with one flop cut out of a chain
# =============================================================================

# Chain 1 of the listed chains skips its 101st flop: that flop's SI is tied
# off, and the next flop takes the QN of the 100th. The chain list is left as
# it was, so the netlist is one flop short of it.
package require json

read_db $::env(ODB)
set block [ord::get_db_block]

set handle [open $::env(CHAINS)]
set chains [dict get [json::json2dict [read $handle]] chains]
close $handle

set cells [dict get [lindex $chains 1] cells]
set before  [$block findInst [lindex $cells 99]]
set skipped [$block findInst [lindex $cells 100]]
set after   [$block findInst [lindex $cells 101]]

set skipped_si [$skipped findITerm SI]
set after_si [$after findITerm SI]
set tie_net [odb::dbNet_create $block scan_break_tie]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_break_tie_cell]
[$tie findITerm L] connect $tie_net
$skipped_si disconnect
$skipped_si connect $tie_net
$after_si disconnect
$after_si connect [[$before findITerm QN] getNet]

puts "cut [$skipped getName] out of chain 1"
write_db $::env(BROKEN)
