# =============================================================================
# clock_report.tcl  insertion delay and skew at port registers and macros
# =============================================================================

source flow/scripts/setup.tcl

set stage  $::env(STAGE)
set corner $::env(CORNER_NAME)

read_db $level_dir/$stage.odb
read_views $corner
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
if {$stage eq "cts"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $level_dir/$stage.$corner.spef
}

# -----------------------------------------------------------------------------
# Clock pins of each group
# -----------------------------------------------------------------------------

proc clock_pin {inst} {
    foreach name {CLK clk core_clk} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $pin]} { return $pin }
    }
    return {}
}

proc sequential {inst} {
    set cell [get_property $inst ref_name]
    return [expr {[string match "*DF*" $cell] || [string match "fakeram*" $cell] || $cell eq "ferret_upper"}]
}

set port_registers {}
foreach port [all_inputs -no_clocks] {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set inst [get_cells -quiet -of_objects [get_pins -quiet [get_full_name [[$path path] pin]]]]
        if {[llength $inst] && [sequential $inst]} { dict set port_registers [get_full_name $inst] $inst }
    }
}
foreach port [all_outputs] {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 \
        -endpoint_path_count 100000]
    foreach path $paths {
        set start [[[$path path] start_path] pin]
        set inst [get_cells -quiet -of_objects [get_pins -quiet [get_full_name $start]]]
        if {[llength $inst] && [sequential $inst]} { dict set port_registers [get_full_name $inst] $inst }
    }
}

set macros {}
set registers {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match "fakeram*" $cell] || $cell eq "ferret_upper"} {
        dict set macros [get_full_name $inst] $inst
    } elseif {[string match "*DF*" $cell]} {
        dict set registers [get_full_name $inst] $inst
    }
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

proc arrivals {insts clock} {
    set values {}
    dict for {name inst} $insts {
        set pin [clock_pin $inst]
        if {$pin eq ""} continue
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [lmap c $clocks { get_name $c }] $clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        lappend values [list $name $arrival]
    }
    return $values
}

set report_dir $level_dir/reports
file mkdir $report_dir
set out [open $report_dir/clock_${stage}_$corner.rpt w]
puts $out "$level $stage, corner $corner, clock arrival (late) at register and macro clock pins, ps"
puts $out ""
puts $out [format "%-10s %-16s %7s %9s %9s %9s %9s" clock group pins min mean max skew]
foreach clock {core_clk pm_clk} {
    if {[llength [get_clocks -quiet $clock]] == 0} continue
    foreach {group insts} [list "port registers" $port_registers macros $macros "all registers" $registers] {
        set values [arrivals $insts $clock]
        if {[llength $values] == 0} continue
        set times [lmap entry $values { lindex $entry 1 }]
        set sorted [lsort -real $times]
        set minimum [lindex $sorted 0]
        set maximum [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $out [format "%-10s %-16s %7d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $times] \
            $minimum $mean $maximum [expr {$maximum - $minimum}]]
    }
}
puts $out ""
puts $out "macro clock pins"
foreach entry [arrivals $macros core_clk] {
    puts $out [format "  %-60s %9.1f" {*}$entry]
}
close $out
puts "report: $report_dir/clock_${stage}_$corner.rpt"
