# =============================================================================
# boundary_views.tcl  flat timing's worst boundary paths timed through views
# =============================================================================
#
# make boundary-compare runs this once for each mode and corner that flat
# timing reported. It reads the top's final netlist and parasitics with the
# partition's timing view of the corner, as the top's sign-off does, and
# times each path of flat timing's boundary list (the worst 20 of each
# check) between the same top pins. It writes one line a path: check, flat
# slack, slack through the view, view less flat, and the path's pins. It
# stops, with a FAIL line, on a missing input or on a path it cannot find.

set corner     $::env(CORNER)
set mode       $::env(MODE)
set top_out    $::env(TOP_OUT)
set view       $::env(UPPER_VIEW)
set flat_dir   $::env(FLAT_DIR)
set report_dir $::env(REPORT_DIR)

set run "$mode $corner"
file mkdir $report_dir
set list_file $flat_dir/${mode}_${corner}_boundary.txt
set report_file $report_dir/${mode}_$corner.txt

proc fail {message} {
    global run report_file
    set handle [open $report_file w]
    puts $handle "FAIL $run: $message"
    close $handle
    puts "FAIL $run: $message"
    exit 1
}

set sdc constraints/ferret_drs.$mode.sdc
set top_netlist $top_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
foreach file [list $sdc $top_netlist $top_spef $view $list_file] {
    if {![file exists $file]} { fail "missing $file" }
}

# The kit's files as flat timing reads them, the ICG's SE condition dropped
suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_dir $report_dir/liberty
file mkdir $liberty_dir
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set library [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {$group ne "SEQ"} {
            read_liberty $library
            continue
        }
        set handle [open $library]
        set text [read $handle]
        close $handle
        if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
            fail "no ICG arc condition to drop in $library"
        }
        set copy $liberty_dir/[file tail $library]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        read_liberty $copy
    }
}
read_liberty $nldm/fakeram7_256x34.lib
read_liberty $nldm/fakeram7_256x256.lib
read_liberty $view

read_verilog $top_netlist
if {![link_design ferret_drs]} { fail "link" }
if {[get_property [get_cells u_upper] ref_name] ne "ferret_upper"} { fail "u_upper is not the view" }
read_spef $top_spef

rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} { ::sta::sta_error $id $message }
    ::sta::sta_warn_plain $id $message
}
set ::clock_tree_built 1
if {[catch { source $sdc } message]} { fail "$sdc: $message" }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# A path may start or end at one of the top's ports
proc pin_or_port {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} { return $pin }
    set port [get_ports -quiet $name]
    if {[llength $port]} { return $port }
    fail "no pin or port $name"
}

set handle [open $list_file]
set entries [split [string trim [read $handle]] \n]
close $handle
# Flat timing lists no boundary path where the partition is off (func_qoff)
if {![llength $entries]} {
    set message "DONE $run: flat timing lists no boundary path"
    set handle [open $report_file w]
    puts $handle $message
    close $handle
    puts $message
    exit 0
}

set lines [list "flat timing's worst boundary paths through the partition's view $view, mode $mode, corner $corner" \
    [format "%-5s %4s %8s %8s %8s  %s" check dir flat view diff "start / top pin / end"]]
set worst_gap 0.0
set untimed 0
foreach entry $entries {
    if {[llength $entry] != 6} { fail "unread line of $list_file: $entry" }
    lassign $entry check flat direction start top_pin finish
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {$direction eq "in"} {
        # The view's input pin on the net that the top pin drives
        set view_pins {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $top_pin]]] {
            if {[string match u_upper/* [get_full_name $pin]]} { lappend view_pins $pin }
        }
        if {[llength $view_pins] != 1} { fail "no single view pin on the net of $top_pin" }
        set ends [find_timing_paths -path_delay $delay -from [pin_or_port $start] -through [get_pins $top_pin] \
            -to $view_pins]
    } else {
        set ends [find_timing_paths -path_delay $delay -through [get_pins $top_pin] -to [pin_or_port $finish]]
    }
    # A path that the view has no arc for is untimed at the top's sign-off,
    # as scan_out[18] and scan_out[19] in shift mode (the integration
    # datasheet, section 9.1): listed, and counted in the last line
    if {![llength $ends]} {
        incr untimed
        lappend lines [format "%-5s %4s %8s %8s %8s  %s / %s / %s" $check $direction $flat none -- $start $top_pin $finish]
        continue
    }
    set slack [ps [[lindex $ends 0] slack]]
    set gap [expr {$slack - $flat}]
    set worst_gap [expr {max($worst_gap, $gap)}]
    lappend lines [format "%-5s %4s %8s %8s %8.1f  %s / %s / %s" $check $direction $flat $slack $gap $start $top_pin $finish]
}
lappend lines "" [format "DONE $run: %d paths, view reads at most %.1f ps better than flat timing, %d without a path through the view" \
    [llength $entries] $worst_gap $untimed]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
