# =============================================================================
# abstract.tcl  abstract or timing model of one corner
# =============================================================================

source flow/scripts/setup.tcl

set stage $::env(STAGE)
read_db $level_dir/$stage.odb

# The partition's supply pins keep their M7 straps alone, where the level
# above joins them. The rail stubs at the edge would take all of a supply's
# current into one node in the grid analysis above. The top's supply pins
# are its M9 straps, where the chip's bumps land; kept to M7, VDD and VSS
# had no shape at all.
proc keep_supply_layer {lef layer} {
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set out {}
    set in_supply 0
    set keep 1
    foreach line $lines {
        if {[regexp {^\s*PIN (VDD|VDD_Q|VSS)\s*$} $line]} { set in_supply 1 }
        if {$in_supply && [regexp {^\s*END (VDD|VDD_Q|VSS)\s*$} $line]} { set in_supply 0 }
        if {$in_supply && [regexp {^\s*LAYER (\S+)} $line -> name]} {
            set keep [expr {$name eq $layer}]
        }
        if {$in_supply && [regexp {^\s*END\s*$} $line]} { set keep 1 }
        if {!$in_supply || $keep || ![regexp {^\s*RECT} $line]} {
            if {!($in_supply && !$keep && [regexp {^\s*LAYER} $line])} {
                lappend out $line
            }
        }
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
}

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
    keep_supply_layer $level_dir/$level.lef [expr {$level eq "ferret_drs" ? "M9" : "M7"}]
    exit
}

# One corner per session, because with several loaded every view gets the
# slow corner's clock-to-output. The clock port has no driver in this view,
# and the constraints take its slew at this corner.
set corner $::env(CORNER_NAME)
set ::ferret_timing_model $corner
read_views $corner
# A view from the tree stage or later carries the block's own clock tree, so
# that a level above can start before the block is routed
set tree_built [expr {$stage in {cts grouted routed eco final}}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints $::env(FUNC_SDC)
set_parasitics
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
    read_spef $level_dir/final.$corner.spef
} elseif {$stage eq "grouted"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
} elseif {$stage ne "pdn"} {
    if {$tree_built} { set_wire_rc -clock -layer M5 }
    estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
