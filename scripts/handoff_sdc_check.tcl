# =============================================================================
# handoff_sdc_check.tcl  hand-off SDC against the committed constraints
# =============================================================================

source flow/scripts/setup.tcl

set mode    $::env(MODE)
set corner  $::env(CORNER_NAME)
set handoff $::env(HANDOFF_SDC)
set record  $::env(RECORD)

# -----------------------------------------------------------------------------
# Final database with the hand-off SDC
# -----------------------------------------------------------------------------

set handle [open $handoff]
set text [read $handle]
close $handle
if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]} {
    puts "FAIL $level $mode $corner: $handoff still sources the sign-off tool's sdc.tcl"
    exit 1
}

read_db $level_dir/final.odb
read_views $corner
set_parasitics
read_spef $level_dir/final.$corner.spef
if {[catch {read_constraints $handoff} message]} {
    puts "FAIL $level $mode $corner: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Port slack, each side and direction
# -----------------------------------------------------------------------------

proc port_slack {side direction} {
    set ports [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    set paths [find_timing_paths -$direction $ports -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return none }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# The plain delays are rounded to 1 fs, so two slacks agree within 2 fs
set failures 0
puts [format "  %-5s %-12s %13s  %13s" check paths committed hand-off]
set handle [open $record]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line side direction expected
    set found [port_slack $side $direction]
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    set where [expr {$direction eq "from" ? "from inputs" : "to outputs"}]
    if {$expected eq $found || ($expected ne "none" && $found ne "none" && abs($expected - $found) <= 0.002)} {
        puts [format "  %-5s %-12s %10s ps  %10s ps" $label $where $expected $found]
    } else {
        puts [format "FAIL %-5s %-12s committed %s ps, hand-off %s ps" $label $where $expected $found]
        incr failures
    }
}
close $handle

if {$failures} {
    puts "FAIL $level $mode $corner: $failures of 4 port slacks differ from the committed constraints"
    exit 1
}
puts "PASS $level $mode $corner: port slacks as with the committed constraints"
