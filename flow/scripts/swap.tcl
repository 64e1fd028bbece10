# =============================================================================
# swap.tcl  Vt swaps on the routed database
# =============================================================================

source flow/scripts/setup.tcl

# SWAP_FROM names another stage's database than the slew repair's
set source_stage [expr {[info exists ::env(SWAP_FROM)] ? $::env(SWAP_FROM) : "slew"}]
read_db $level_dir/$source_stage.odb

# Extraction drops the router's patches from the database, so the swaps are
# chosen in one session and applied to the routed database in a second
set swap_list $level_dir/swap_list.txt
if {[info exists ::env(SWAP_APPLY)]} {
    set handle [open $swap_list]
    set count 0
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] != 2} continue
        lassign $line name master
        [[block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
        incr count
    }
    close $handle
    puts "Vt swaps applied: $count"
    save_stage swap
    exit
}

read_views SS FF
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
boundary_margins $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_parasitics

# Extracted parasitics, the same for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/swap.spef
read_spef -corner SS $level_dir/swap.spef
read_spef -corner FF $level_dir/swap.spef

puts "routed, before Vt swaps"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew violations [sta::max_slew_violation_count]"
report_check_types -max_slew -violators

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# The Vt flavours of a cell share its footprint and pin shapes, so a swap
# keeps every wire and needs no routing
proc flavour_of {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
        return [list $base $vt]
    }
    return {}
}

# The flow's dont-use patterns name no Vt, so a cell in the design may take
# any flavour of its own; the scan flops are such cells
proc usable {name} {
    return [expr {[llength [get_lib_cells -quiet */$name]] > 0}]
}

proc swap {inst master} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
}

proc path_insts {path} {
    set insts {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst ne "" && [lsearch -exact $insts $inst] < 0} {
            lappend insts $inst
        }
    }
    return $insts
}

proc setup_slack {} { sta::worst_slack_cmd max }
proc hold_slack {}  { sta::worst_slack_cmd min }
proc setup_tns {}   { sta::total_negative_slack_cmd max }

array set routed_master {}
foreach inst [[block] getInsts] {
    set routed_master([$inst getName]) [[$inst getMaster] getName]
}

# SLVT cells stay under the specification's 28% share with a point to spare
set cell_count 0
set slvt_count 0
foreach inst [[block] getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt_count }
}
set slvt_room [expr {int(0.27 * $cell_count) - $slvt_count}]
puts "cells $cell_count, SLVT $slvt_count, room for [expr {max($slvt_room, 0)}] more"

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------

# The top's ECO repairs slew on global-route estimates before it routes every
# net again, and the route can take a longer way than the estimate: run R25
# left 7 drivers of partition inputs up to 68 ps over the 0.32 ns limit on
# the extracted routes. Each driver of a pin over the limit, at either
# corner, takes the first faster flavour that brings the pin within it, or
# else the fastest usable one, so long as hold stays above its floor and
# setup gets no worse. A pin that no flavour brings within the limit stays
# in the report after the swaps.
# Targets of the swaps below (the setup target is explained under Setup)
set setup_target 8e-12
set hold_target  3e-12

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+} $line -> name limit]} continue
        lappend found [list $name $limit]
    }
    return $found
}

proc slew_driver {pin} {
    if {[get_property $pin direction] eq "output"} {
        return [get_cells -of_objects $pin]
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} { return "" }
    return [get_cells -of_objects $driver]
}

set hold_floor_slew [expr {min([hold_slack], $hold_target)}]
set setup_floor_slew [expr {min([setup_slack], $setup_target)}]
set swaps 0
foreach item [slew_violators] {
    lassign $item name limit
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "slew swap: $name is not a cell pin, left as it is"
        continue
    }
    set inst [slew_driver $pin]
    if {$inst eq ""} {
        puts "slew swap: $name has no single cell driver, left as it is"
        continue
    }
    set master [get_property $inst ref_name]
    set flavour [flavour_of $master]
    if {$flavour eq ""} {
        puts "slew swap: [get_full_name $inst] ($master) has no other flavour, left as it is"
        continue
    }
    lassign $flavour base vt
    set before [get_property $pin slew_max]
    set best {}
    foreach next [dict get {R {L SL} L {SL} SL {}} $vt] {
        if {![usable $base$next] || ($next eq "SL" && $slvt_room <= 0)} continue
        swap $inst $base$next
        set ok [expr {[hold_slack] >= $hold_floor_slew && [setup_slack] >= $setup_floor_slew - 1e-15}]
        set slew [get_property $pin slew_max]
        swap $inst $master
        if {!$ok} continue
        set best [list $inst $base$next $slew]
        if {$slew <= $limit} break
    }
    if {$best eq ""} {
        puts "slew swap: no flavour of [get_full_name $inst] keeps hold and setup, $name left at [format %.1f $before] ps"
        continue
    }
    lassign $best inst next slew
    swap $inst $next
    if {[string match *_SL $next]} { incr slvt_room -1 }
    incr swaps
    puts "slew swap [get_full_name $inst] to $next, $name [format %.1f $before] to [format %.1f $slew] ps (limit $limit)"
}
puts "slew swaps: $swaps"
set slew_count [sta::max_slew_violation_count]

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------

# Each round takes the worst path of every endpoint below the target and
# keeps, for each in turn, the swap to a faster flavour that gains most at its
# endpoint, so long as the worst slack, the total negative slack and hold get
# no worse. Paths and their cells are read before any slack query, which
# frees them. Input and output paths read about 3 ps worse in sign-off than
# here, hence the target.
set hold_floor [expr {min([hold_slack], $hold_target)}]
set swaps 0
for {set round 0} {$round < 20 && [setup_slack] < $setup_target} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 \
                   -slack_max [expr {$setup_target * 1e12}] -sort_by_slack]
    set work {}
    foreach path $paths {
        lappend work [list [get_property $path endpoint] [path_insts $path]]
    }
    set round_swaps 0
    foreach item $work {
        lassign $item endpoint insts
        set base_end [get_property $endpoint slack_max]
        if {$base_end >= $setup_target * 1e12} continue
        set base_wns [setup_slack]
        set base_tns [setup_tns]
        set best {}
        set best_gain 0.05
        foreach inst $insts {
            set master [get_property $inst ref_name]
            set flavour [flavour_of $master]
            if {$flavour eq ""} continue
            lassign $flavour base vt
            set next [dict get {R L L SL SL {}} $vt]
            if {$next eq "" || ![usable $base$next] || ($next eq "SL" && $slvt_room <= 0)} continue
            swap $inst $base$next
            set gain [expr {[get_property $endpoint slack_max] - $base_end}]
            if {[hold_slack] >= $hold_floor && [setup_slack] >= min($base_wns, $setup_target) - 1e-15
                    && [setup_tns] >= $base_tns - 1e-15 && $gain > $best_gain} {
                set best [list $inst $base$next]
                set best_gain $gain
            }
            swap $inst $master
        }
        if {$best eq ""} continue
        swap {*}$best
        if {[string match *_SL [lindex $best 1]]} { incr slvt_room -1 }
        incr swaps
        incr round_swaps
        puts "setup swap [get_full_name [lindex $best 0]] to [lindex $best 1], endpoint [get_full_name $endpoint] [format %.1f [get_property $endpoint slack_max]] ps, worst setup [format %.1f [expr {[setup_slack] * 1e12}]] ps"
    }
    if {$round_swaps == 0} break
}
puts "setup swaps: $swaps"

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------

# A slower flavour on the worst hold path, so long as setup gets no worse
set setup_floor [expr {min([setup_slack], $setup_target)}]
set swaps 0
for {set round 0} {$round < 100 && [hold_slack] < $hold_target} {incr round} {
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set insts [path_insts $path]
    set base_hold [hold_slack]
    set base_tns [setup_tns]
    set best {}
    set best_gain 0
    foreach inst $insts {
        set master [get_property $inst ref_name]
        set flavour [flavour_of $master]
        if {$flavour eq ""} continue
        lassign $flavour base vt
        set next [dict get {SL L L R R {}} $vt]
        if {$next eq "" || ![usable $base$next]} continue
        swap $inst $base$next
        set gain [expr {[hold_slack] - $base_hold}]
        if {[setup_slack] >= $setup_floor && [setup_tns] >= $base_tns && $gain > $best_gain
                && [sta::max_slew_violation_count] <= $slew_count} {
            set best [list $inst $base$next]
            set best_gain $gain
        }
        swap $inst $master
    }
    if {$best eq ""} break
    swap {*}$best
    incr swaps
    puts "hold swap [get_full_name [lindex $best 0]] to [lindex $best 1], worst hold [format %.1f [expr {[hold_slack] * 1e12}]] ps"
}
puts "hold swaps: $swaps"

puts "after Vt swaps"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew violations [sta::max_slew_violation_count]"
report_check_types -max_slew -violators

set handle [open $swap_list w]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists routed_master($name)] && $routed_master($name) ne $master} {
        puts $handle [list $name $master]
    }
}
close $handle
