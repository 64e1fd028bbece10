# =============================================================================
# xprop_lost_reset.tcl  top database whose dma_ready register has no reset
# =============================================================================

# The register behind dma_ready takes its own QN as D, so the reset no longer
# reaches it and an unknown start value stays unknown
read_db $::env(ODB)
set block [ord::get_db_block]

# Back from the port through buffers and inverters to the register
set net [[$block findBTerm dma_ready] getNet]
set register "NULL"
for {set depth 0} {$depth < 16 && $register eq "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "dma_ready has no driver" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        set register $inst
    } else {
        set net [[$inst findITerm A] getNet]
    }
}
if {$register eq "NULL"} { error "no register behind dma_ready" }

set data [$register findITerm D]
$data disconnect
$data connect [[$register findITerm QN] getNet]

puts "[$register getName] holds its own value"
write_db $::env(BROKEN)
