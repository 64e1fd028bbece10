# =============================================================================
# canonicalize.tcl  partition black box parameters and register arrays
# =============================================================================

# The slang frontend hands a genvar of the enclosing scope to the black box
# instance as a parameter, which the netlist readers downstream reject. The
# partition takes no parameters.
foreach line [split [tee -q -s result.string dump t:ferret_upper] "\n"] {
    if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
        setparam -unset $name t:ferret_upper
    }
}

# Register arrays
# The tenant lists' arrays and three of the visit unit's are mapped to
# flip-flops here, one entry to a word. Left to synthesis, their entries are
# packed into wide words whose flip-flop names belong to other entries in the
# RTL (head[1][0] holds tenant 16), and sign-off's rtl check pairs registers
# by name. read_valid stays with synthesis, because mapped here its first
# stage merges with charge_valid.
set arrays {ferret_tenant_lists*/m:* ferret_visit*/m:read_slot ferret_visit*/m:read_bank ferret_visit*/m:pending}
memory_collect {*}$arrays
memory_map {t:$mem_v2}
