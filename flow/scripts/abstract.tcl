# =============================================================================
# abstract.tcl  abstract or timing model of one corner
# =============================================================================

source flow/scripts/setup.tcl

set stage $::env(STAGE)
read_db $level_dir/$stage.odb

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
    exit
}

# One corner per session, because with several loaded every view gets the
# slow corner's clock-to-output. The clock port has no driver in this view.
set corner $::env(CORNER_NAME)
set ::ferret_timing_model 1
read_views $corner
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
read_constraints $::env(FUNC_SDC)
set_parasitics
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef $level_dir/final.$corner.spef
} elseif {$stage ne "pdn"} {
    estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
