# =============================================================================
# write_netlist.tcl  simulation netlist of a saved database
# =============================================================================

read_db $::env(ODB)

# Tie cells that share their net's name would clash in Verilog, where cells
# and nets share one name space
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
    }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
