# =============================================================================
# handoff_sdc.tcl  stand-alone hand-off SDC of one mode and corner
# =============================================================================

source flow/scripts/setup.tcl

set mode   $::env(MODE)
set corner $::env(CORNER_NAME)
set sdc    $::env(SDC)
set out    $::env(OUT_DIR)/$level.$mode.$corner.sdc
set record $::env(OUT_DIR)/$level.$mode.$corner.ports

# -----------------------------------------------------------------------------
# Final database with the committed constraints
# -----------------------------------------------------------------------------

# The parasitics come before the constraints, as in sign-off, because the
# register nearest the mean arrival is chosen while the SDC is read.
read_db $level_dir/final.odb
read_views $corner
set_parasitics
read_spef $level_dir/final.$corner.spef
set ::clock_tree_built 1
read_constraints $sdc

# -----------------------------------------------------------------------------
# Clock arrival at each reference register
# -----------------------------------------------------------------------------

# at_mean_arrival keeps the register it picked in ::clock_arrival::chosen,
# which is read here, so that the plain delays count from the very register
# that the committed constraints name as their reference pin. A -max input
# delay counts from its late arrival and a -min one from its early arrival.
# Output delays take the same arrivals with the opposite sign, because the
# budget is taken off the required time.
set arrivals {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    if {[dict exists $arrivals $clock]} {
        error "$clock has two reference registers, [dict get $arrivals $clock pin] and $label"
    }
    set pin [get_pins $label]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set arrivals $clock [dict create pin $label late $late early $early \
        mean [mean_clock_arrival $clock]]
}

proc plain_delay {command clock side budget} {
    global arrivals
    if {![dict exists $arrivals $clock]} {
        error "no reference register of $clock was chosen"
    }
    set arrival [dict get $arrivals $clock [expr {$side eq "max" ? "late" : "early"}]]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    return [format %.3f [expr {$budget + $sign * $arrival}]]
}

# -----------------------------------------------------------------------------
# Constraint text
# -----------------------------------------------------------------------------

# Sourced constraint files are taken in without their banners, and each port
# budget against at_mean_arrival becomes a plain delay against its clock.
proc body {file} {
    set handle [open $file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set start 0
    if {[regexp {^# =+$} [lindex $lines 0]]} {
        set start [expr {[lsearch -regexp -start 1 $lines {^# =+$}] + 1}]
    }
    while {[lindex $lines $start] eq ""} { incr start }
    return [lrange $lines $start end]
}

proc expand {file} {
    set result {}
    set references {}
    foreach line [body $file] {
        if {[regexp {^\s*source\s+(/opt/signoff/\S+)} $line]} continue
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> included]} {
            if {[llength $result] && [lindex $result end] ne ""} { lappend result "" }
            lappend result {*}[expand $included]
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
            dict set references $name $clock
            continue
        }
        set pattern {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)(\S+)(.*)$}
        if {[regexp $pattern $line -> indent command gap name gap2 side gap3 budget rest]} {
            set clock [dict get $references $name]
            set delay [plain_delay $command $clock $side $budget]
            set line [format "%s%s%s-clock %s -%s %-9s %s" $indent $command $gap $clock $side $delay [string trimleft $rest]]
        }
        if {$line eq "" && [lindex $result end] eq ""} continue
        lappend result $line
    }
    return $result
}

set lines [expand $sdc]

# The budgets presume the built tree, so the hand-off file propagates the
# clocks itself
set last [lindex [lsearch -all -regexp $lines {^(create_clock|set_clock_uncertainty)\s}] end]
set lines [linsert $lines [expr {$last + 1}] "" \
    "# The plain budgets hold for the built clock tree only" \
    "set_propagated_clock \[all_clocks\]"]
set text [join $lines "\n"]
foreach leftover {at_mean_arrival /opt/signoff mean_clock_arrival "\{*\}\$"} {
    if {[string first $leftover $text] >= 0} {
        error "$sdc: '$leftover' is left in the hand-off text"
    }
}

# -----------------------------------------------------------------------------
# Port slack of the committed constraints
# -----------------------------------------------------------------------------

proc port_slack {side direction} {
    set ports [expr {$direction eq "from" ? [all_inputs -no_clocks] : [all_outputs]}]
    set paths [find_timing_paths -$direction $ports -path_delay $side -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return none }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set handle [open $record w]
foreach side {max min} {
    foreach direction {from to} {
        puts $handle "$side $direction [port_slack $side $direction]"
    }
}
close $handle

# -----------------------------------------------------------------------------
# Hand-off file
# -----------------------------------------------------------------------------

set name [file tail $out]
set rule "# [string repeat = 77]"
set handle [open $out w]
puts $handle $rule
puts $handle [format "# %-*s  %s" [string length $name] $name "$level, mode $mode, budgets at $corner"]
puts $handle $rule
puts $handle ""
puts $handle "# Generated by scripts/handoff_sdc.tcl from $sdc"
puts $handle "# on the final database of $level, $corner Liberty and extracted parasitics."
puts $handle "#"
puts $handle "# Port budgets count from the clock arrival at the register listed below"
puts $handle "# for each clock, propagated at $corner. Each -max input delay is its budget"
puts $handle "# plus the late arrival, each -min input delay its budget plus the early"
puts $handle "# arrival, and output delays are their budgets less the same arrivals."
puts $handle "#"
puts $handle [format "#   %-9s %9s %9s %9s  %s" clock "late ps" "early ps" "mean ps" register]
dict for {clock values} $arrivals {
    puts $handle [format "#   %-9s %9.3f %9.3f %9.3f  %s" $clock \
        [dict get $values late] [dict get $values early] [dict get $values mean] [dict get $values pin]]
}
puts $handle "#"
puts $handle "# The mean is that of every register of the clock, between its early and"
puts $handle "# late arrival, and the register is the one nearest to it."
puts $handle ""
puts $handle [string trim $text "\n"]
close $handle

puts "$level $mode $corner: [dict size $arrivals] clocks, written $out"
