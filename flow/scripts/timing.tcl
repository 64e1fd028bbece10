# =============================================================================
# timing.tcl  placed timing report at SS
# =============================================================================

source flow/scripts/setup.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)

read_db $level_dir/$stage.odb
read_views SS
if {$stage in {placed scan}} {
    read_constraints $::env(SDC)
    set_parasitics
    estimate_parasitics -placement
    set parasitics "placement parasitics, ideal clocks"
} else {
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    set_parasitics
    set_wire_rc -clock -layer M5
    if {$stage eq "cts"} {
        estimate_parasitics -placement
        set parasitics "placement parasitics, propagated clocks"
    } else {
        read_spef $level_dir/$stage.SS.spef
        set parasitics "extracted parasitics, propagated clocks"
    }
}

set report_dir $level_dir/reports
file mkdir $report_dir
set report $report_dir/timing_${stage}_$mode.rpt

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

sta::redirect_file_begin $report
puts "$level $stage, mode $mode, SS with $parasitics"
puts ""
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
puts "failing setup endpoints [sta::endpoint_violation_count max]"
puts "failing hold endpoints [sta::endpoint_violation_count min]"
puts ""
check_setup -verbose
puts ""
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_checks -unconstrained -path_delay max -group_path_count 3 -digits 1
sta::redirect_file_end

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set worst_path [[lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] path]
set start [get_full_name [[$worst_path start_path] pin]]
set end [get_full_name [$worst_path pin]]
puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, worst path %s -> %s" \
    $level $stage $mode $worst $total $start $end]
puts "report: $report"
