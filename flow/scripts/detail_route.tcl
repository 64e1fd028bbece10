# =============================================================================
# detail_route.tcl  detailed route
# =============================================================================

source flow/scripts/setup.tcl

read_db $level_dir/grouted.odb

set report_dir $level_dir/reports
file mkdir $report_dir

set_routing_layers -signal M2-$max_signal_layer($level) -clock M4-$max_signal_layer($level)
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 20 -verbose 1

global_connect
save_stage routed

check_antennas
