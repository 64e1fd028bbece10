# =============================================================================
# flat_timing.tcl  both levels timed flat in one mode and corner
# =============================================================================

set corner     $::env(CORNER)
set mode       $::env(MODE)
set top_out    $::env(TOP_OUT)
set upper_out  $::env(UPPER_OUT)
set report_dir $::env(REPORT_DIR)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]

set run "$mode $corner"
file mkdir $report_dir
set report_file $report_dir/${mode}_$corner.rpt
set summary_file $report_dir/${mode}_$corner.summary

proc capture {script} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $script } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

proc fail {message} {
    global run summary_file
    set handle [open $summary_file w]
    puts $handle "FAIL $run: $message"
    close $handle
    puts "FAIL $run: $message"
    exit 1
}

if {$corner ni {SS TT FF}} { fail "corner $corner is none of SS, TT, FF" }
if {$parasitics ni {extracted estimated}} { fail "PARASITICS is $parasitics, not extracted or estimated" }

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ferret_drs.$mode.sdc"}]
set top_netlist $top_out/layout/final.v
set upper_netlist $upper_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
set upper_spef $upper_out/parasitics/$corner.spef

foreach file [list $sdc $top_netlist $upper_netlist $top_spef $upper_spef] {
    if {![file exists $file]} { fail "missing $file" }
}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

# The kit's files for each Vt of the flow, and the two SRAM views
suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        lappend libraries [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
lappend libraries $nldm/fakeram7_256x34.lib $nldm/fakeram7_256x256.lib

# With SE held at 1 (shift mode), the ICG's falling arc condition disables its
# default arc, so OpenSTA passes no rising edge and the partition's registers
# go untimed. The condition is dropped in a copy, as the sign-off timer does.
set liberty_dir $report_dir/liberty
file mkdir $liberty_dir
foreach library $libraries {
    if {![string match *_SEQ_* $library]} {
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

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------

# The top's netlist names ferret_upper as a cell. No Liberty view of it is
# read, so it links to the partition's own netlist.
read_verilog $top_netlist
read_verilog $upper_netlist
set linked 0
set message [capture { set linked [link_design -no_black_boxes ferret_drs] }]
if {!$linked} {
    fail "link: [string trim $message]"
}
set upper [get_cells -quiet u_upper]
if {![llength $upper] || ![get_property $upper is_hierarchical]} {
    fail "u_upper is not linked to the partition's netlist"
}

read_spef $top_spef
read_spef -path u_upper $upper_spef

# Tie cells and drivers without a load need no parasitics. Every other
# driver must be annotated in full.
set annotation [capture { report_parasitic_annotation -report_unannotated }]
set handle [open $report_dir/${mode}_${corner}_unannotated.txt w]
puts $handle $annotation
close $handle

set exempt 0
set missing {}
set sections 0
foreach line [split [string trimright $annotation] \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        incr sections
        continue
    }
    if {[regexp {^  \S} $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} { fail "unread line of report_parasitic_annotation: $line" }
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set loads [get_pins -quiet -of_objects [get_nets -quiet $name]]
    } else {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { fail "unannotated driver $name is not in the netlist" }
        if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr exempt
            continue
        }
        set loads [lsearch -all -inline -not -exact \
            [lmap other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] { get_full_name $other }] \
            [get_full_name $pin]]
    }
    if {[llength $loads]} {
        lappend missing $name
    } else {
        incr exempt
    }
}
if {$sections != 2} { fail "no parasitic annotation summary" }
if {[llength $missing]} {
    fail "[llength $missing] drivers without parasitics, such as [lrange $missing 0 2]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A name that matches nothing would drop a constraint silently
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} { ::sta::sta_error $id $message }
    ::sta::sta_warn_plain $id $message
}

# The top's SDC names no pin of the partition. Its port budgets count from
# the mean clock arrival, which here takes in the partition's registers and,
# since sta has no database to tell macros by, the SRAM clock pins too. The
# top's own sign-off run counts its own registers alone.
#
# Placed databases have no clock tree, so their clocks stay ideal
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
if {[catch { source $sdc } message]} {
    fail "$sdc: $message"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

proc worst_path {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return "none" }
    set end [lindex $ends 0]
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    return [format "%8s ps  %s -> %s" [ps [$end slack]] $start [get_full_name [$path pin]]]
}

set lines [list "flat timing of ferret_drs with ferret_upper, mode $mode, corner $corner, $parasitics parasitics" \
    "views from $top_out and $upper_out" \
    "unannotated drivers of a tie cell or of no load: $exempt" ""]
set failed 0
foreach {check delay} {setup max hold min} {
    set worst [sta::worst_slack_cmd $delay]
    set total [sta::total_negative_slack_cmd $delay]
    set count [sta::endpoint_violation_count $delay]
    lappend lines [format "%-6s WNS %8s ps  TNS %10s ps  failing endpoints %d" $check [ps $worst] [ps $total] $count]
    if {$worst < 0} { incr failed }
}

# -----------------------------------------------------------------------------
# Slew and capacitance
# -----------------------------------------------------------------------------

# Every pin against its own limit: the kit's 320 ps slew on each cell pin,
# the partition's first cells among them, and each output's capacitance
set electrical [capture { report_check_types -max_slew -max_capacitance -violators -digits 1 }]
set violators [dict create slew {} capacitance {}]
set check ""
foreach line [split $electrical \n] {
    if {[regexp {^max (slew|capacitance)$} $line -> check]} continue
    if {[regexp {^(Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+)?\s*$} $line]} continue
    if {$check ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
        dict lappend violators $check [list $pin $limit $value]
        continue
    }
    fail "unread line of report_check_types: $line"
}
set slew_count [llength [dict get $violators slew]]
set capacitance_count [llength [dict get $violators capacitance]]
if {$slew_count != [sta::max_slew_violation_count]} {
    fail "report_check_types lists $slew_count slew violations of [sta::max_slew_violation_count]"
}
if {$capacitance_count != [sta::max_capacitance_violation_count]} {
    fail "report_check_types lists $capacitance_count capacitance violations of [sta::max_capacitance_violation_count]"
}

lappend lines ""
foreach {check quantity} {slew time capacitance capacitance} {
    set unit [sta::unit_scale_abbreviation $quantity][sta::unit_suffix $quantity]
    set pins [dict get $violators $check]
    lappend lines [format "max %-11s pins over the limit %d" $check [llength $pins]]
    foreach item [lrange $pins 0 19] {
        lassign $item pin limit value
        lappend lines [format "  %-40s %8s %s, limit %s" $pin $value $unit $limit]
    }
    if {[llength $pins] > 20} {
        lappend lines "  and [expr {[llength $pins] - 20}] more in the report"
    }
    if {[llength $pins]} { incr failed }
}

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

# P1 runs from the list file to the partition's link macros and match
# registers, P2 from those macros back to next-head and the head shadow
set boundary [dict create \
    "P1 link row"   [get_pins {u_upper/link_read_enable* u_upper/link_read_row*}] \
    "P2 link data"  [get_pins u_upper/link_read_data*] \
    "any boundary"  [get_pins u_upper/*]]
lappend lines ""
dict for {name pins} $boundary {
    lappend lines [format "%-13s setup %s" $name [worst_path max -through $pins]]
    lappend lines [format "%-13s hold  %s" $name [worst_path min -through $pins]]
}

# The worst 20 boundary paths of each check, for make boundary-compare, which
# times them again through the partition's views. Each line names the path's
# start, its last pin on the top before the partition (paths in) or its first
# pin on the top after it (paths out), and its end.
proc inside {pin} { string match u_upper/* [get_full_name $pin] }
set handle [open $report_dir/${mode}_${corner}_boundary.txt w]
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -through [get_pins u_upper/*] \
        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set pins {}
        foreach point [get_property $end points] {
            lappend pins [get_property $point pin]
        }
        set start [lindex $pins 0]
        set finish [lindex $pins end]
        if {![inside $start] && [inside $finish]} {
            set direction in
            set top_pin {}
            foreach pin $pins {
                if {[inside $pin]} break
                set top_pin $pin
            }
        } elseif {[inside $start] && ![inside $finish]} {
            set direction out
            set top_pin {}
            foreach pin $pins {
                if {![inside $pin]} { set top_pin $pin; break }
            }
        } else {
            continue
        }
        puts $handle [list $check [ps [$end slack]] $direction [get_full_name $start] \
            [get_full_name $top_pin] [get_full_name $finish]]
    }
}
close $handle

# -----------------------------------------------------------------------------
# Clock arrival at both levels
# -----------------------------------------------------------------------------

# Registers at each level, SRAM clock pins left out. The sign-off helper that
# the SDC loaded gives each latency midway between early and late, as the port
# budgets count it.
lappend lines ""
set srams {fakeram7_256x34 fakeram7_256x256}
set means {}
set latencies [expr {$::clock_tree_built ? [::clock_arrival::latencies $srams] : {}}]
if {!$::clock_tree_built} {
    lappend lines "clocks are ideal, so no latency or skew is reported"
}
dict for {clock pins} $latencies {
    set times [dict create top {} partition {}]
    dict for {pin corners} $pins {
        set level [expr {[string match u_upper/* [get_full_name $pin]] ? "partition" : "top"}]
        dict lappend times $level [lindex [dict values $corners] 0]
    }
    foreach level {top partition} {
        set values [dict get $times $level]
        if {![llength $values]} {
            lappend lines [format "%-8s %-9s no clocked register" $clock $level]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $clock $level $mean
        lappend lines [format "%-8s %-9s %6d registers  latency min %7s  mean %7s  max %7s ps" $clock $level \
            [llength $values] [ps [tcl::mathfunc::min {*}$values]] [ps $mean] [ps [tcl::mathfunc::max {*}$values]]]
    }
    if {[dict exists $means $clock top] && [dict exists $means $clock partition]} {
        set offset [expr {[dict get $means $clock partition] - [dict get $means $clock top]}]
        lappend lines [format "%-8s partition mean less top mean %s ps" $clock [ps $offset]]
    }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set handle [open $report_file w]
puts $handle [join $lines \n]
puts $handle ""
puts $handle $electrical
puts $handle [capture { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }]
puts $handle [capture { report_checks -path_delay min -group_path_count 5 -digits 1 }]
foreach name {"P1 link row" "P2 link data"} {
    puts $handle "$name"
    puts $handle [capture { report_checks -path_delay min_max -through [dict get $boundary $name] -fields {slew cap} -digits 1 }]
}
puts $handle [capture { report_clock_skew -setup -digits 1 }]
puts $handle [capture { report_clock_skew -hold -digits 1 }]
close $handle

lappend lines "" "[expr {$failed ? "FAIL" : "PASS"}] $run: report in $report_file"
set handle [open $summary_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {$failed ? 1 : 0}]
