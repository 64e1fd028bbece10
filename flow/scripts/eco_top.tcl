# =============================================================================
# eco_top.tcl  timing repair of the routed top level in each mode
# =============================================================================
#
# The top's routed database misses setup in func at SS (the partition's link
# read data into the tenant lists' registers, through broadcast buffers
# whose routed wires are long), and hold in shift at FF on the path from
# scan_in[17] to the pm_clk chain, which the functional constraints do not
# time. The stage repairs each mode in a session of its own, since a session
# holds one set of constraints:
#
#   ECO_PHASE=func   extract the routed database, move the partition's
#                    clock gate up the tree, put each isolation clamp at its
#                    partition pin, buffer test_mode, and repair slew, load,
#                    setup and hold under the functional constraints on the
#                    extracted parasitics (eco_repair.odb)
#   ECO_PHASE=mode   repair setup and hold under the constraints of mode
#                    ECO_MODE on the same parasitics (eco_repair.odb again)
#   ECO_PHASE=route  take every signal wire off and route again from the
#                    global routes that the repairs kept up to date (eco.odb)
#
# Each repair session keeps the global routes of its changed nets
# (global_route -start_incremental and -end_incremental), so that the route
# session has guides for every net. Nets that an edit or repair made or
# changed have no extracted parasitics; the resizer estimates them from
# placement.

source flow/scripts/setup.tcl

set phase $::env(ECO_PHASE)
set report_dir $level_dir/reports
file mkdir $report_dir

proc eco_reports {when} {
    puts "$when"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "slew violations [sta::max_slew_violation_count],\
          capacitance violations [sta::max_capacitance_violation_count]"
}

# The resizer reads the extraction of the routed database. A net that an
# earlier phase made or removed is not in it, so the extraction's unknown
# names are warnings here, though read_constraints makes them errors.
proc read_extraction {} {
    global level_dir
    if {[info commands ::sta::sta_warn_plain] ne ""} {
        rename ::sta::sta_warn ""
        rename ::sta::sta_warn_plain ::sta::sta_warn
    }
    read_spef -corner SS $level_dir/eco_before.spef
    read_spef -corner FF $level_dir/eco_before.spef
}

# Placement estimates for every net, then the extraction over them, so that
# the resizer has a source for the nets that an edit or repair makes or
# changes: without one it timed them without wire (EST-0027). The
# extraction replaces the estimate of every net that it names; a net made
# since keeps its estimate. The estimate must come after the session's own
# edits, since the resizer stops on nets left invalid by them (EST-0104).
proc estimate_and_read_extraction {} {
    estimate_parasitics -placement
    read_extraction
}

# Each partition output drives its clamp alone. The nets between them are
# do-not-touch, which the resizer's pin swaps do not heed (ODB-0373 on a
# clamp), so the repairs swap no pins.
proc check_clamps_at_pins {} {
    set upper [[block] findInst u_upper]
    set count 0
    foreach iterm [$upper getITerms] {
        if {![$iterm isOutputSignal]} continue
        set loads {}
        foreach other [[$iterm getNet] getITerms] {
            if {$other ne $iterm} { lappend loads [$other getInst] }
        }
        set ok [expr {[llength $loads] == 1}]
        if {$ok} {
            set load [lindex $loads 0]
            set ok [expr {[string match AND2* [[$load getMaster] getName]] && [string match u_clamp_* [$load getName]]}]
        }
        if {!$ok} { error "partition output [[$iterm getMTerm] getName] does not drive a clamp alone" }
        incr count
    }
    puts "partition outputs that drive their clamp alone: $count"
}

proc legalize_and_save {stage} {
    check_clamps_at_pins
    join_region_groups
    detailed_placement -max_displacement {60 40}
    check_placement -verbose
    global_route -end_incremental
    global_connect
    save_stage $stage
}

# Moves the clock pin of the partition's clock gate from its tree net to the
# net that feeds the buffer levels above it, and reports the arrivals
proc move_upper_clock_tap {levels} {
    set gate [[block] findInst u_upper_clock_gate/u_cell]
    if {$gate eq "NULL"} { error "no partition clock gate u_upper_clock_gate/u_cell" }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    puts "partition clock gate on [$net getName], arrival\
          [format %.1f [get_property [get_pins u_upper_clock_gate/u_cell/CLK] arrival_max_rise]] ps"
    for {set level 0} {$level < $levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "clock net [$net getName] has no buffer driver"
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
        puts "  level [expr {$level + 1}]: [$driver getName] ([[$driver getMaster] getName]) is fed by [$net getName]"
    }
    if {$levels > 0} {
        $clock_pin disconnect
        $clock_pin connect $net
    }
    puts "partition clock gate on [$net getName], arrival\
          [format %.1f [get_property [get_pins u_upper_clock_gate/u_cell/CLK] arrival_max_rise]] ps,\
          partition clock pin [format %.1f [get_property [get_pins u_upper/core_clk] arrival_max_rise]] ps"
}

# The flow buffers no input port under case analysis, so such a port drives
# its loads across the die on one wire: test_mode read 0.373 ns of slew at
# SS at u_power_ctrl's loads after run R22's ECO. Each input port, other than
# a clock, whose net has more than one load gets a buffer at the middle of
# its loads, which then drives them all.
proc buffer_wide_inputs {} {
    set index 0
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lassign [$iterm getAvgXY] ok x y
            set sum_x [expr {$sum_x + [microns $x]}]
            set sum_y [expr {$sum_y + [microns $y]}]
        }
        if {[llength $loads] < 2} continue
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $loads \
            -location [list $x $y] -buffer_name port_buffer_$index -net_name port_net_$index
        puts "port [$bterm getName]: [llength $loads] loads to port_buffer_$index at ($x, $y)"
        incr index
    }
    puts "input ports buffered: $index"
}

# Every output of the partition passes an isolation clamp (an AND2 of
# ferret_iso_clamp) on the always-on side. Placement and its repair left the
# clamps up to 136 um from the partition's pins and put 174 buffers between
# 162 pins and their clamps (run R23's final top). Those buffers are on VDD
# with inputs that float while VDD_Q is off, so they are outside the power
# intent of the architecture, section on power, which puts the clamp first.
# The long unclamped wires also read about 28 ps better through the
# partition's Liberty views than flat (run R22: setup -19.2 ps flat on
# cursor_read_data, against +8.4 ps at the top's sign-off), since a view's
# arc takes the whole load as if it sat at the pin.
#
# Each partition output's buffers up to its clamp go, the clamp stands just
# outside the partition's edge at its pin, and the net between them is
# marked do-not-touch, so that no repair puts a buffer there again. The
# clamp's output net then carries the distance, on the always-on side.
proc clamp_at_partition_pins {} {
    set upper [[block] findInst u_upper]
    if {$upper eq "NULL"} { error "no partition instance u_upper" }
    set box [$upper getBBox]
    set gap [dbu 2.0]

    set chains {}
    set pairs {}
    foreach iterm [$upper getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} { error "partition output $pin is not connected" }
        set chain {}
        while {1} {
            set loads {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { lappend loads $other }
            }
            if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
                error "partition output $pin reaches [llength $loads] loads before a clamp"
            }
            set inst [[lindex $loads 0] getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set net ""
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} { set net [$other getNet] }
                }
                if {$net eq ""} { error "buffer [$inst getName] has no output net" }
                lappend chain [list $inst $net]
                continue
            }
            if {![string match AND2* $master] || ![string match u_clamp_* [$inst getName]]} {
                error "partition output $pin reaches [$inst getName] ($master), not a clamp"
            }
            break
        }
        lappend pairs [list $iterm $inst]
        lappend chains $chain
    }

    # The buffers go by hand: remove_buffers splices the nets' global routes
    # and stopped on them (GRT-0703). The clamp's input joins the partition
    # pin's net, and the incremental router routes that net again.
    set removed 0
    foreach pair $pairs chain $chains {
        if {![llength $chain]} continue
        lassign $pair iterm clamp
        set first [$iterm getNet]
        set clamp_input ""
        foreach other [$clamp getITerms] {
            if {[$other isInputSignal] && [$other getNet] eq [lindex $chain end 1]} { set clamp_input $other }
        }
        if {$clamp_input eq ""} { error "clamp [$clamp getName] is not on its buffer's output" }
        $clamp_input disconnect
        $clamp_input connect $first
        foreach link $chain {
            odb::dbInst_destroy [lindex $link 0]
            incr removed
        }
        foreach link $chain {
            set out [lindex $link 1]
            if {[llength [$out getITerms]] || [llength [$out getBTerms]]} {
                error "net [$out getName] keeps pins after its buffer went"
            }
            odb::dbNet_destroy $out
        }
    }

    # Both nets of each clamp are made anew, so that the extraction, which
    # knows only their old routes, names neither of them and the resizer
    # estimates them at the clamp's new place
    set moved 0
    foreach pair $pairs {
        lassign $pair iterm clamp
        set pin [[$iterm getMTerm] getName]
        set old_in [$iterm getNet]
        set clamp_in ""
        set clamp_out ""
        foreach other [$old_in getITerms] {
            if {$other eq $iterm} continue
            if {[$other getInst] ne $clamp || $clamp_in ne ""} {
                error "partition output $pin does not drive its clamp [$clamp getName] alone"
            }
            set clamp_in $other
        }
        if {$clamp_in eq ""} { error "partition output $pin does not reach its clamp [$clamp getName]" }
        foreach other [$clamp getITerms] {
            if {[$other isOutputSignal]} { set clamp_out $other }
        }
        set old_out [$clamp_out getNet]
        if {$old_out eq "NULL"} { error "clamp [$clamp getName] drives no net" }

        set in_net [odb::dbNet_create [block] clamp_in_$moved]
        set out_net [odb::dbNet_create [block] clamp_out_$moved]
        if {$in_net eq "NULL" || $out_net eq "NULL"} { error "net clamp_in_$moved or clamp_out_$moved exists" }
        foreach other [list $iterm $clamp_in] {
            $other disconnect
            $other connect $in_net
        }
        foreach other [$old_out getITerms] {
            $other disconnect
            $other connect $out_net
        }
        foreach other [$old_out getBTerms] {
            $other disconnect
            $other connect $out_net
        }
        foreach net [list $old_in $old_out] {
            if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
                error "net [$net getName] keeps pins after its clamp's nets were made anew"
            }
            odb::dbNet_destroy $net
        }
        $in_net setDoNotTouch 1

        lassign [$iterm getAvgXY] ok px py
        set master [$clamp getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set distances [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] \
                            [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
        set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        switch $edge {
            0 { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$py - $height / 2}] }
            1 { set x [expr {[$box xMax] + $gap}];          set y [expr {$py - $height / 2}] }
            2 { set x [expr {$px - $width / 2}];            set y [expr {[$box yMin] - $gap - $height}] }
            3 { set x [expr {$px - $width / 2}];            set y [expr {[$box yMax] + $gap}] }
        }
        $clamp setLocation [expr {int($x)}] [expr {int($y)}]
        $clamp setPlacementStatus PLACED
        incr moved
    }
    # The clamps' enable nets (the leaves of the isolation enable's buffer
    # tree) are made anew for the same reason: kept, they read their
    # extracted routes to the clamps' old places, and run R24's first ECO
    # route left 88 enable pins over the slew limit (up to 0.411 ns at SS)
    set remade 0
    set done [dict create]
    foreach pair $pairs {
        set clamp [lindex $pair 1]
        foreach other [$clamp getITerms] {
            if {![$other isInputSignal]} continue
            set net [$other getNet]
            if {$net eq "NULL" || [$net isDoNotTouch] || [dict exists $done [$net getName]]} continue
            if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
            set fresh [odb::dbNet_create [block] clamp_enable_$remade]
            if {$fresh eq "NULL"} { error "net clamp_enable_$remade exists" }
            dict set done [$net getName] 1
            foreach term [$net getITerms] {
                $term disconnect
                $term connect $fresh
            }
            foreach term [$net getBTerms] {
                $term disconnect
                $term connect $fresh
            }
            odb::dbNet_destroy $net
            dict set done clamp_enable_$remade 1
            incr remade
        }
    }
    puts "partition outputs: [llength $pairs], buffers removed before their clamps:\
          $removed, clamps moved to the pins: $moved, enable nets made anew: $remade"
}

proc repair_layers {} {
    global level max_signal_layer
    set_routing_layers -signal M2-$max_signal_layer($level) -clock M4-$max_signal_layer($level)
    set_global_routing_layer_adjustment M2 0.30
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4-M7 0.15
}

switch $phase {
    func {
        read_db $level_dir/routed.odb
        read_views SS FF
        set ::clock_tree_built 1
        read_constraints $::env(FUNC_SDC)
        set_propagated_clock [all_clocks]
        set_parasitics

        # Extracted parasitics, the same for both corners, as sign-off's
        # timing reads one extraction at each corner
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $level_dir/eco_before.spef
        read_extraction
        eco_reports "routed, func, before repair"

        repair_layers
        global_route -start_incremental -allow_congestion

        # The partition's clock gate hangs on a leaf of the register tree,
        # so the partition's clock pin is reached as late as the top's
        # registers and the partition's own tree comes on top of that: its
        # link read data into the tenant lists missed setup by 31 ps, while
        # the top's paths into the partition kept 93 ps and more, and the
        # partition's paths into the top 346 ps of hold (run R21, global
        # route, func at SS and FF). The gate's clock pin moves up the tree
        # by ECO_UPPER_CLOCK_LEVELS buffers, each about 38 ps at SS, which
        # gives that slack to the paths out of the partition and takes it
        # from the paths into it; hold into the partition gains as much.
        set levels [expr {[info exists ::env(ECO_UPPER_CLOCK_LEVELS)] ? $::env(ECO_UPPER_CLOCK_LEVELS) : 2}]
        move_upper_clock_tap $levels
        eco_reports "func, partition clock gate $levels tree levels up"
        clamp_at_partition_pins
        buffer_wide_inputs
        # The new nets get global routes before any repair, since a repair
        # that removes a buffer joins the routes of its two nets and stopped
        # on a net without one (GRT-0703). Buffer removal is left out too: the
        # ECO of run R23 removed none.
        global_route -end_incremental
        global_route -start_incremental -allow_congestion
        estimate_and_read_extraction
        eco_reports "func, clamps at the partition's pins, test_mode buffered, nets estimated"

        # Sign-off reads slack a few ps apart from this session and the new
        # routes move it again, hence the margins. Slew and load take 20% and
        # 10%, as in the partition's ECO.
        repair_design -slew_margin 20 -cap_margin 10
        repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_last_gasp -skip_pin_swap \
            -skip_buffer_removal
        repair_timing -hold -hold_margin 5
        eco_reports "func, after repair"
        legalize_and_save eco_repair
    }
    mode {
        set mode $::env(ECO_MODE)
        read_db $level_dir/eco_repair.odb
        read_views SS FF
        set ::clock_tree_built 1
        read_constraints constraints/$level.$mode.sdc
        set_propagated_clock [all_clocks]
        set_parasitics
        estimate_and_read_extraction
        eco_reports "$mode, before repair"

        repair_layers
        global_route -start_incremental -allow_congestion
        # Setup only where the mode has a miss of its own; every repair must
        # keep the functional repair's slack, which this session cannot see,
        # so hold repair inserts delay only and setup repair sizes only
        if {[sta::worst_slack_cmd max] < 10e-12} {
            repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffering \
                -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
        }
        repair_timing -hold -hold_margin 5
        eco_reports "$mode, after repair"
        legalize_and_save eco_repair
    }
    route {
        read_db $level_dir/eco_repair.odb

        # Every signal wire goes and the detailed router starts again from
        # the global routes. Routing only the changed nets left the router
        # against the old wires with a quarter of a million markers in its
        # first pass (the partition, run R12).
        set cleared 0
        foreach net [[block] getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        puts "nets routed again: $cleared"

        set_routing_layers -signal M2-$max_signal_layer($level) -clock M4-$max_signal_layer($level)
        set_thread_count $::env(NUM_CORES)
        detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 20 -verbose 1

        global_connect
        save_stage eco
    }
    default {
        error "ECO_PHASE must be func, mode or route"
    }
}
