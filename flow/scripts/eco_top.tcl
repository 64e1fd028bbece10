# =============================================================================
# eco_top.tcl  timing repair of the routed top level in each mode
# =============================================================================
#
# A session holds one set of constraints, so each mode is repaired in a
# session of its own, and a last one routes the changed nets:
#
#   ECO_PHASE=extract  extract the routed database
#   ECO_PHASE=func     repair slew, load, setup and hold under the functional
#                      constraints on that extraction
#   ECO_PHASE=mode     repair setup and hold under mode ECO_MODE
#   ECO_PHASE=route    route the nets that the repairs made or changed
#
# Only new and resized cells move, and every other wire stays, since a
# second route of every net ran the long nets into the partition past the
# slew limit that the repair had met (run R25, 7 pins). Each repair session
# keeps the global routes of its changed nets, so that the route session
# has guides for them. Nets that a repair made or changed have no extracted
# parasitics, and the resizer estimates them from placement.

source flow/scripts/setup.tcl

set phase $::env(ECO_PHASE)
set report_dir $level_dir/reports
file mkdir $report_dir

proc eco_reports {when} {
    puts "$when"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "slew violations [sta::max_slew_violation_count],\
          capacitance violations [sta::max_capacitance_violation_count]"
}

# The resizer reads the extraction of the routed database. A net that an
# earlier phase made or removed is not in it, so the extraction's unknown
# names are warnings here, though read_constraints makes them errors.
proc read_extraction {} {
    global level_dir
    if {[info commands ::sta::sta_warn_plain] ne ""} {
        rename ::sta::sta_warn ""
        rename ::sta::sta_warn_plain ::sta::sta_warn
    }
    read_spef -corner SS $level_dir/eco_before.spef
    read_spef -corner FF $level_dir/eco_before.spef
}

# Placement estimates for every net, then the extraction over them, so that
# the resizer has a source for the nets that an edit or repair makes or
# changes: without one it timed them without wire (EST-0027). The
# extraction replaces the estimate of every net that it names; a net made
# since keeps its estimate. The estimate must come after the session's own
# edits, since the resizer stops on nets left invalid by them (EST-0104).
proc estimate_and_read_extraction {} {
    estimate_parasitics -placement
    read_extraction
}

proc legalize_and_save {stage} {
    check_clamps_at_pins
    check_input_drivers_at_pins
    legalize_changed_cells
    global_route -end_incremental
    global_connect
    save_stage $stage
}

proc repair_layers {} {
    global level max_signal_layer
    set_routing_layers -signal M2-$max_signal_layer($level) -clock M4-$max_signal_layer($level)
    set_global_routing_layer_adjustment M2 0.30
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4-M7 0.15
}

switch $phase {
    extract {
        read_db $level_dir/routed.odb
        read_views SS
        set_parasitics

        # Extracted parasitics, the same for both corners, as sign-off's
        # timing reads one extraction at each corner. Extraction drops the
        # router's patches from the database, so this session saves none: a
        # repair database written after it gave the route session 1.5
        # million markers in its first pass (run R27).
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $level_dir/eco_before.spef
    }
    func {
        read_db $level_dir/routed.odb
        read_views SS FF
        set ::clock_tree_built 1
        read_constraints $::env(FUNC_SDC)
        boundary_margins $::env(FUNC_SDC)
        set_propagated_clock [all_clocks]
        set_parasitics
        read_extraction
        eco_reports "routed, func, before repair"

        write_snapshot $level_dir/eco_snapshot.txt
        read_snapshot $level_dir/eco_snapshot.txt
        file delete $level_dir/eco_access_nets.txt
        check_clamps_at_pins
        check_input_drivers_at_pins

        repair_layers
        global_route -start_incremental -allow_congestion
        estimate_and_read_extraction

        # Sign-off reads slack a few ps apart from this session and the new
        # routes move it again, hence the margins. Slew and load take 20% and
        # 10%, as in the partition's ECO.
        repair_design -slew_margin 20 -cap_margin 10
        repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_last_gasp -skip_pin_swap \
            -skip_buffer_removal
        repair_timing -hold -hold_margin 5
        eco_reports "func, after repair"
        legalize_and_save eco_repair
    }
    mode {
        set mode $::env(ECO_MODE)
        read_db $level_dir/eco_repair.odb
        read_snapshot $level_dir/eco_snapshot.txt
        read_views SS FF
        set ::clock_tree_built 1
        read_constraints constraints/$level.$mode.sdc
        boundary_margins constraints/$level.$mode.sdc
        set_propagated_clock [all_clocks]
        set_parasitics
        estimate_and_read_extraction
        eco_reports "$mode, before repair"

        repair_layers
        global_route -start_incremental -allow_congestion
        # Setup only where the mode has a miss of its own; every repair must
        # keep the functional repair's slack, which this session cannot see,
        # so hold repair inserts delay only and setup repair sizes only
        if {[sta::worst_slack_cmd max] < 10e-12} {
            repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffering \
                -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
        }
        repair_timing -hold -hold_margin 5
        eco_reports "$mode, after repair"
        legalize_and_save eco_repair
    }
    route {
        read_db $level_dir/eco_repair.odb
        read_snapshot $level_dir/eco_snapshot.txt
        route_changed_nets eco
        global_connect
        save_stage eco
    }
    default {
        error "ECO_PHASE must be extract, func, mode or route"
    }
}
