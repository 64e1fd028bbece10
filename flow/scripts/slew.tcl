# =============================================================================
# slew.tcl  electrical repair on the routed database, routing kept
# =============================================================================
#
# The ECO stage repairs on placement estimates of the nets that it makes,
# and their routes can run past the 0.32 ns slew limit. This stage repairs
# slew and load on the extracted routes, moves only new and resized cells,
# and routes only the nets whose pins changed or moved and their neighbours'.
#
# Extraction drops the router's patches from the database, so the first
# session extracts and writes the SPEF and a second one reads it, repairs and
# routes (SLEW_APPLY=1).

source flow/scripts/setup.tcl

set source_stage [expr {[info exists ::env(SLEW_FROM)] ? $::env(SLEW_FROM) : "eco"}]
read_db $level_dir/$source_stage.odb
read_views SS FF
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
boundary_margins $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_parasitics

set spef $level_dir/slew_before.spef
if {![info exists ::env(SLEW_APPLY)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    file delete $level_dir/slew_access_nets.txt
    exit
}
read_spef -corner SS $spef
read_spef -corner FF $spef

proc electrical_report {when} {
    puts "$when: slew violations [sta::max_slew_violation_count],\
          capacitance violations [sta::max_capacitance_violation_count]"
    report_worst_slack -max
    report_worst_slack -min
}
electrical_report "routed, before repair"

if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    puts "routed database within the electrical limits, no repair"
    save_stage slew
    exit
}

write_snapshot $level_dir/slew_snapshot.txt
read_snapshot $level_dir/slew_snapshot.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Each net with a load over the limit gets a buffer halfway between its
# driver and the loads over the limit, which drives those loads and the
# others nearer to them than to the driver. Repair by the resizer was tried
# here first: it judges the nets on its own global routes, which ran up to
# half as long as the routed wires, and left all seven partition pins of
# run R13 over the limit. The new routes are not known yet, so loads within
# a margin of the limit count too.
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 10}]
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set_max_transition [expr {320.0 * (1 - $slew_margin / 100.0)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
array set violating_loads {}
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
        lappend violating_loads([$net getName]) [iterm_name $iterm]
    } elseif {[$iterm isOutputSignal]} {
        # A driver over the limit counts every load of its net
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend violating_loads([$net getName]) [iterm_name $load]
            }
        }
    }
}
# Clock nets belong to the tree
proc clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
foreach net [array names violating_loads] {
    if {[clock_net [[block] findNet $net]]} {
        puts "slew repair: clock net $net left to the tree"
        unset violating_loads($net)
        continue
    }
    set violating_loads($net) [lsort -unique $violating_loads($net)]
}
puts "nets with loads within $slew_margin% of the slew limit: [array size violating_loads]"

set_routing_layers -signal M2-$max_signal_layer($level) -clock M4-$max_signal_layer($level)
if {$level eq "ferret_drs"} {
    set_global_routing_layer_adjustment M2 0.30
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4-M7 0.15
} else {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.25
}
global_route -start_incremental -allow_congestion

proc pin_location {name} {
    set iterm [[block] findITerm $name]
    lassign [$iterm getAvgXY] ok x y
    return [list [microns $x] [microns $y]]
}

# Boxes of the macros and of the partition, each widened by 2 um, where no
# buffer can stand (design review, section 4, IF-7: in run R29, 22 of 27
# buffers fell on the link macro column and were legalized 30 to 56 um away)
set block_boxes {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend block_boxes [list [expr {[microns [$box xMin]] - 2.0}] [expr {[microns [$box yMin]] - 2.0}] \
        [expr {[microns [$box xMax]] + 2.0}] [expr {[microns [$box yMax]] + 2.0}]]
}
proc on_block {x y} {
    foreach box $::block_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}
# The buffer's point: halfway from driver to loads, or else the point nearest
# to halfway on the line from driver to loads that stands clear of every box,
# the loads' side first at equal distance
proc buffer_point {driver_x driver_y centre_x centre_y} {
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16 17 -17 18 -18 19 -19 20 -20 21 -21 22 -22 23 -23 24 -24} {
        set t [expr {0.5 + 0.02 * $step}]
        set x [expr {$driver_x + $t * ($centre_x - $driver_x)}]
        set y [expr {$driver_y + $t * ($centre_y - $driver_y)}]
        if {![on_block $x $y]} { return [list $x $y] }
    }
    return [list [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]]
}

set index 0
foreach net [lsort [array names violating_loads]] {
    if {[[[block] findNet $net] isDoNotTouch]} {
        puts "slew repair: net $net is do-not-touch, left as it is"
        continue
    }
    set driver {}
    foreach iterm [[[block] findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver [iterm_name $iterm]
        }
    }
    # An input port under case analysis gets no input buffer from the flow
    set ports {}
    foreach bterm [[[block] findNet $net] getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend ports $bterm
        }
    }
    if {[llength $driver] == 1 && [llength $ports] == 0} {
        lassign [pin_location [lindex $driver 0]] driver_x driver_y
    } elseif {[llength $driver] == 0 && [llength $ports] == 1} {
        set box [[lindex $ports 0] getBBox]
        set driver_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set driver_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        puts "slew repair: net $net has no single driver, left as it is"
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach name $violating_loads($net) {
        lassign [pin_location $name] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $violating_loads($net)]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]

    set moved {}
    foreach iterm [[[block] findNet $net] getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [iterm_name $iterm]
        lassign [pin_location $name] x y
        set to_centre [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$name in $violating_loads($net) || $to_centre < $to_driver} {
            lappend moved [get_pins $name]
        }
    }
    # A wide net keeps a driver as strong as the one that it had
    set buffer_cell [expr {[llength $moved] > 8 ? "BUFx12f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R"}]
    lassign [buffer_point $driver_x $driver_y $centre_x $centre_y] x y
    if {[on_block $x $y]} {
        puts "slew repair: net $net, no point clear of the macros on the line to its loads"
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] -load_pins $moved \
        -location [list $x $y] -buffer_name slew_buffer_$index -net_name slew_net_$index
    puts "slew repair: net $net, [llength $moved] loads to slew_buffer_$index ($buffer_cell) at ($x, $y)"
    incr index
}

legalize_changed_cells
global_route -end_incremental
global_connect
route_changed_nets slew

global_connect
save_stage slew
