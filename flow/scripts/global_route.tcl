# =============================================================================
# global_route.tcl  global route and repair on its parasitics
# =============================================================================

source flow/scripts/setup.tcl

read_db $level_dir/cts.odb
read_views SS FF
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
boundary_margins $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# The scan enable is held in every mode, low in func and high in shift, so
# the scan out gate's path from scan_en to scan_out never carries a change
# within a mode; sign-off's modes hold it by case analysis. The flow frees
# scan_en only to repair shift paths, and times that path as false.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
set_parasitics
set_wire_rc -clock -layer M5

set report_dir $level_dir/reports
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_routing_layers -signal M2-$max_signal_layer($level) -clock M4-$max_signal_layer($level)
# The top's list file pocket, next to the link banks' pins, is crowded in
# every horizontal layer, and at the partition's capacity reductions its
# overflow took three minutes an extra iteration without clearing. The top
# routes with less derating and leaves what is left to the detailed router.
# Its long nets between the WRR and the pocket cross both macro columns, and
# layer assignment by resistance took the worst of them from -260 to -185 ps
# before repair.
if {$level eq "ferret_drs"} {
    set_global_routing_layer_adjustment M2 0.30
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4-M7 0.15
    set congestion {-congestion_iterations 10 -allow_congestion -resistance_aware}
} else {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.25
    set congestion {-congestion_iterations 50}
}

global_route {*}$congestion \
    -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

# GRT_REPAIR=0 leaves repair to the tree stage before and the ECO stage after,
# where a level is too large for repair on global-route parasitics in the
# time at hand
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
    global_route -start_incremental
    # Routes after detailed routing run longer than the global ones: run R12's
    # top left 27 pins over the 0.32 ns slew limit with no margin here, and
    # run R25's 4 with a margin of 20%, among them the long cursor_write_data
    # nets into the partition
    set slew_margin [expr {$level eq "ferret_drs" ? 30 : 20}]
    repair_design -slew_margin $slew_margin -cap_margin 10
    set pin_swap [expr {$level eq "ferret_drs" ? "-skip_pin_swap" : ""}]
    repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_last_gasp {*}$pin_swap
    # Run R12's top kept +4.9 ps of hold here with a 10 ps margin and ended
    # at -0.6 ps at FF after detailed routing. With a 15 ps margin the top
    # found 2,712 endpoints to repair and had not finished after 25 minutes,
    # so only the partition takes the larger margin.
    set hold_margin [expr {$level eq "ferret_drs" ? 10 : 15}]
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

    # SLVT cells on paths with slack go back to slower cells, which keeps the
    # SLVT share within its limit and cuts leakage. Downsizing can leave a weak
    # driver on a wide net, so electrical repair follows. At the top the
    # recovery had not finished its first pass after 20 minutes, and its SLVT
    # share after the tree is 24.9%, so the top skips it.
    # The recovery leaves the partition at +8 ps on these routes, under the
    # repair's 20 ps margin, so setup and hold repair follow it.
    if {$level ne "ferret_drs"} {
        repair_timing -recover_power 100
        repair_design -slew_margin 20 -cap_margin 10
        repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_last_gasp
        repair_timing -hold -hold_margin 10 -allow_setup_violations
    }
    join_region_groups
    detailed_placement -max_displacement {60 40}
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

    # On a trial of this stage, legalisation and the new routes took the
    # partition from +20.3 ps after repair to -57.4 ps here. A second
    # incremental round to mend that stopped with a segmentation fault in
    # global_route -start_incremental, so the ECO stage repairs what is left.
    estimate_parasitics -global_routing
    puts "global route, after repair"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

global_connect
save_stage grouted

