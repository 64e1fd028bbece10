# =============================================================================
# setup.tcl  views, constraints and procedures for the flow stages
# =============================================================================

source flow/floorplan_settings.tcl

set platform  $::env(FLOW_HOME)/platforms/asap7
set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)

if {[info exists ::env(OUTLINE_FILE)] && [file exists $::env(OUTLINE_FILE)]} {
    source $::env(OUTLINE_FILE)
}

suppress_message STA 1212

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# Liberty of one corner (SS, TT or FF), or of several for repair, for every
# Vt in use. The SRAM macros and the partition's abstract come in the same
# session.
proc read_views {args} {
    global platform level link_macro cursor_macro
    if {[llength $args] > 1} {
        define_corners {*}$args
    }
    foreach corner $args {
        set option [expr {[llength $args] > 1 ? [list -corner $corner] : {}}]
        foreach vt $::env(ASAP7_USE_VT) {
            foreach {kind date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
                set lib [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib*]
                read_liberty {*}$option $lib
            }
        }
        read_liberty {*}$option $platform/lib/NLDM/$link_macro.lib
        read_liberty {*}$option $platform/lib/NLDM/$cursor_macro.lib
        if {$level eq "ferret_drs"} {
            read_liberty {*}$option $::env(UPPER_LIB_$corner)
        }
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        set_dont_use [get_lib_cells -quiet $pattern]
    }
}

# Unmatched names in a constraint file stop the stage
proc read_constraints {sdc} {
    if {[info commands ::sta::sta_warn_plain] eq ""} {
        rename ::sta::sta_warn ::sta::sta_warn_plain
        proc ::sta::sta_warn {id message} {
            if {[string match "*not found*" $message]} {
                ::sta::sta_error $id $message
            }
            ::sta::sta_warn_plain $id $message
        }
    }
    read_sdc $sdc
}

# Boundary margins of the top's repair sessions (design review, section 4,
# IF-8). The partition's timing views carry no on-chip variation, since
# write_timing_model ignores derates, and their output slew is better than
# flat timing's at the clamps. In run R29 flat timing read the boundary worse
# than the views by up to 15.3 ps on hold into the partition's inputs and
# 14.2 ps on setup out of its outputs (link read data, 510.9 ps
# clock-to-output arc). Most of the hold gap was the input driving cell that
# the views counted into their arcs: on run R30's databases, views written
# without it read hold at most 4.5 ps (FF), 7.5 ps (TT) and 13.4 ps (SS,
# where flat slack is 63 ps and more) better than flat timing, against 15.3,
# 24.5 and 42.8 ps before; the setup gap out of the outputs (20.1 ps at SS)
# is unchanged. The repair sessions of the top therefore time the
# partition's pins as follows, and sign-off, which reads the committed
# constraints alone, sees these margins as slack:
#   - checks at the partition's input pins: the clock uncertainty at its
#     clock pin is the constraints' own plus 8 ps for hold (the FF gap of
#     4.5 ps and 3.5 ps to spare) and 5 ps for setup (a pin's uncertainty
#     replaces the clock's in OpenSTA);
#   - the partition's delay arcs: a late derate of 1.09 in place of 1.05,
#     20.4 ps on the 510.9 ps arc of run R29's worst flat setup path.
# Stage reports and sign-off do not apply them. No-op for the partition.
set boundary_hold_margin  8
set boundary_setup_margin 5
set boundary_late_derate  1.09
proc boundary_margins {sdc} {
    global level boundary_hold_margin boundary_setup_margin boundary_late_derate
    if {$level ne "ferret_drs"} return
    # The constraints' uncertainty, read from the mode's file
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    foreach check {setup hold} {
        if {![regexp "set_clock_uncertainty\\s+-$check\\s+(\[0-9.\]+)" $text -> value($check)]} {
            error "boundary_margins: no $check uncertainty in $sdc"
        }
    }
    set clock_pin [get_pins u_upper/core_clk]
    set_clock_uncertainty -hold  [expr {$value(hold) + $boundary_hold_margin}] $clock_pin
    set_clock_uncertainty -setup [expr {$value(setup) + $boundary_setup_margin}] $clock_pin
    set_timing_derate -late -cell_delay $boundary_late_derate [get_cells u_upper]
    puts "boundary margins: u_upper/core_clk uncertainty setup\
        [expr {$value(setup) + $boundary_setup_margin}] ps, hold\
        [expr {$value(hold) + $boundary_hold_margin}] ps; u_upper late derate\
        $boundary_late_derate"
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl

    # M8 and M9 carry no resistance in the platform, which stops grid analysis
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

proc save_stage {stage} {
    global level_dir
    file mkdir $level_dir
    write_db $level_dir/$stage.odb
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

proc block {} { return [ord::get_db_block] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc microns {value} { return [ord::dbu_to_microns $value] }

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Instances of a master, in bank order
proc instances_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc find_master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} { return $master }
    }
    error "no master $name"
}

proc master_size {name} {
    set master [find_master $name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Macro origin on the site grid in x. Its y is on the M4 tracks, so that its
# pins sit on tracks.
proc place_at {inst x y orientation} {
    set x [format %.3f [snap_down $x 0.054]]
    set y [format %.3f $y]

    # Mirrored in y, a macro's pins fall half an M4 pitch off the tracks,
    # where the router finds no access to them
    if {$orientation in {MX R180}} {
        set y [format %.3f [expr {$y - 0.024}]]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Four macros of one column: two from the south edge up and two from the
# north edge down, the northern ones mirrored so that address and clock pins
# of each pair face the middle of the column. The two macros of a pair stand
# the given gap apart, or abut without one.
proc place_column {insts x y0 y1 south_orient north_orient {gap 0}} {
    set count [llength $insts]
    set half [expr {$count / 2}]
    set height [lindex [master_size [[[lindex $insts 0] getMaster] getName]] 1]
    set step [expr {$height + $gap}]
    set south [snap_up $y0 0.048]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $insts $index]
        if {$index < $half} {
            place_at $inst $x [expr {$south + $index * $step}] $south_orient
        } else {
            set from_top [expr {$count - $index}]
            place_at $inst $x [snap_down [expr {$y1 - $from_top * $step + $gap}] 0.048] $north_orient
        }
    }
}

# Remove the rows in a rectangle, keeping the parts of each row on either
# side. Rows in gaps narrower than row_min would hold cells with no tap.
proc clear_rows {x0 y0 x1 y1} {
    foreach row [[block] getRows] {
        set bbox [$row getBBox]
        if {[$bbox yMax] <= [dbu $y0] || [$bbox yMin] >= [dbu $y1]} continue
        if {[$bbox xMax] <= [dbu $x0] || [$bbox xMin] >= [dbu $x1]} continue
        set site [$row getSite]
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set left [$bbox xMin]
        set right [$bbox xMax]
        set y [$bbox yMin]
        odb::dbRow_destroy $row
        set cut_left [expr {$left + (([dbu $x0] - $left) / $spacing) * $spacing}]
        set sites [expr {($cut_left - $left) / $spacing}]
        if {$sites > 0} {
            odb::dbRow_create [block] ${name}_w $site $left $y $orient HORIZONTAL $sites $spacing
        }
        set cut_right [expr {$left + ((([dbu $x1] - $left) + $spacing - 1) / $spacing) * $spacing}]
        set sites [expr {($right - $cut_right) / $spacing}]
        if {$sites > 0} {
            odb::dbRow_create [block] ${name}_e $site $cut_right $y $orient HORIZONTAL $sites $spacing
        }
    }
}

# Rows are cut around the macros and their halos, and pieces shorter than
# row_min are dropped, since cells there would lie out of a tap's reach.
# The tapcell option for this drops every row in this release.
proc cut_macro_rows {} {
    global macro_halo row_min
    cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
    set dropped 0
    foreach row [[block] getRows] {
        set bbox [$row getBBox]
        if {[$bbox xMax] - [$bbox xMin] < [dbu $row_min]} {
            odb::dbRow_destroy $row
            incr dropped
        }
    }
    puts "rows shorter than $row_min um dropped: $dropped"
}

# Vertical gaps in a macro column narrower than row_min lose their rows
proc clear_column_gaps {insts} {
    global row_min macro_halo
    set boxes [lsort -real -index 1 [lmap inst $insts {
        set bbox [$inst getBBox]
        list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]
    }]]
    set core [[block] getCoreArea]
    set bottom [microns [$core yMin]]
    set top [microns [$core yMax]]
    set x0 [expr {[lindex $boxes 0 0] - $macro_halo}]
    set x1 [expr {[lindex $boxes 0 2] + $macro_halo}]
    set previous $bottom
    foreach box [concat $boxes [list [list 0 $top 0 $top]]] {
        set gap [expr {[lindex $box 1] - $previous}]
        if {$gap > 0 && $gap < $row_min} {
            clear_rows $x0 $previous $x1 [lindex $box 1]
        }
        set previous [expr {max($previous, [lindex $box 3])}]
    }
}

# x of the first bump column, counted from the die origin. The array is
# centred on the partition and repeats west at the bump pitch.
proc bump_column_x0 {} {
    global outline bump_pitch
    set x [expr {$outline(upper_x) + ($outline(upper_width) - $bump_pitch) / 2}]
    while {$x - $bump_pitch > $outline(core_x0)} {
        set x [expr {$x - $bump_pitch}]
    }
    return $x
}

# Buffers from timing-driven placement and repair join no group. Those that
# stand in a placement region, or east of it in the partition that it
# borders, join its group, because the legalizer would otherwise move them
# across a macro, away from their loads.
proc join_region_groups {} {
    foreach group [[block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set boxes [$region getBoundaries]
        set joined 0
        foreach inst [[block] getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
            lassign [$inst getLocation] x y
            foreach box $boxes {
                if {$x >= [$box xMin] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "cells joining [$group getName]: $joined"
    }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

array set pin_track {
    M4 {0.012 0.048 0.024}
    M5 {0.012 0.048 0.024}
    M6 {0.016 0.064 0.032}
}

# Spread pins in the given order along one die edge between two coordinates,
# taking the layers in turn, each pin centred on a track of its layer.
proc place_edge_pins {names edge layers from to} {
    global pin_track
    set die [[block] getDieArea]
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / $count}]
    set last {}
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign $pin_track($layer) offset pitch width
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        if {[dict exists $last $layer] && $along <= [dict get $last $layer]} {
            set along [expr {[dict get $last $layer] + $pitch}]
        }
        dict set last $layer $along
        set length [expr {8 * $width}]
        switch $edge {
            west  { set location [list [microns [$die xMin]] $along]; set size [list $length $width] }
            east  { set location [list [microns [$die xMax]] $along]; set size [list $length $width] }
            south { set location [list $along [microns [$die yMin]]]; set size [list $width $length] }
            north { set location [list $along [microns [$die yMax]]]; set size [list $width $length] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary -placed_status
    }
}

# Ports of the block whose names match any of the patterns, in bus order
proc ports_matching {patterns {exclude {}}} {
    set found {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[lsearch -exact $exclude $name] >= 0} continue
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return [lsort -dictionary $found]
}

# -----------------------------------------------------------------------------
# Isolation clamps
# -----------------------------------------------------------------------------

# Each partition output and the clamp (an AND2 of ferret_iso_clamp) that it
# drives alone
proc partition_clamps {} {
    set upper [[block] findInst u_upper]
    if {$upper eq "NULL"} { error "no partition instance u_upper" }
    set pairs {}
    foreach iterm [$upper getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "partition output $pin is not connected" }
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} { lappend loads $other }
        }
        set clamp [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] || ![string match u_clamp_* [$clamp getName]]
                || ![string match AND2* [[$clamp getMaster] getName]]} {
            error "partition output $pin does not drive a clamp alone"
        }
        lappend pairs [list $iterm $clamp]
    }
    return $pairs
}

# A clamp stands just outside the partition's edge at its pin, and the net
# between them is do-not-touch from global placement on. Placement and repair
# otherwise put always-on buffers between pin and clamp, whose inputs float
# while VDD_Q is off: run R23 had 174 of them on 162 pins, up to 136 um away.
proc place_clamps_at_pins {} {
    set box [[[block] findInst u_upper] getBBox]
    set gap [dbu 1.0]
    set placed 0
    foreach pair [partition_clamps] {
        lassign $pair iterm clamp
        [$iterm getNet] setDoNotTouch 1
        lassign [$iterm getAvgXY] ok px py
        set master [$clamp getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set distances [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] \
                            [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
        switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
            0 { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$py - $height / 2}] }
            1 { set x [expr {[$box xMax] + $gap}];          set y [expr {$py - $height / 2}] }
            2 { set x [expr {$px - $width / 2}];            set y [expr {[$box yMin] - $gap - $height}] }
            3 { set x [expr {$px - $width / 2}];            set y [expr {[$box yMax] + $gap}] }
        }
        $clamp setLocation [expr {int($x)}] [expr {int($y)}]
        $clamp setPlacementStatus FIRM
        incr placed
    }
    puts "clamps placed at the partition's pins: $placed"
}

# Clamps stay fixed through global placement only
proc set_clamp_status {status} {
    foreach pair [partition_clamps] {
        [lindex $pair 1] setPlacementStatus $status
    }
}

# -----------------------------------------------------------------------------
# Partition input drivers
# -----------------------------------------------------------------------------

# The partition's signal inputs other than its clock
proc partition_inputs {} {
    set upper [[block] findInst u_upper]
    if {$upper eq "NULL"} { error "no partition instance u_upper" }
    set inputs {}
    foreach iterm [$upper getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getName] eq "core_clk"} continue
        if {[$iterm getNet] eq "NULL"} { error "partition input [$mterm getName] is not connected" }
        lappend inputs $iterm
    }
    return $inputs
}

# Each signal input of the partition gets a BUFx4 of its own just outside the
# partition's edge at its pin, one cell width beyond the clamps, and the net
# from it to the pin is do-not-touch. That is the drive that the partition's
# own constraints give every input (its set_driving_cell), so the slew at the
# partition's first cells is the one that the partition's sign-off judges.
# Driven from the top's logic instead, across the link bank column and the
# pocket, that slew was over the limit in flat timing (design review, IF-10).
# The drivers are fixed through global placement and movable after it.
proc insert_partition_input_drivers {} {
    set master [find_master BUFx4_ASAP7_75t_R]
    set box [[[block] findInst u_upper] getBBox]
    set gap [dbu 2.0]
    set width [$master getWidth]
    set height [$master getHeight]
    set count 0
    foreach iterm [partition_inputs] {
        set net [$iterm getNet]
        set driver [odb::dbInst_create [block] $master upper_in_$count]
        set out [odb::dbNet_create [block] upper_in_${count}_out]
        $iterm disconnect
        $iterm connect $out
        [$driver findITerm A] connect $net
        [$driver findITerm Y] connect $out
        $out setDoNotTouch 1
        lassign [$iterm getAvgXY] ok px py
        set distances [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] \
                            [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
        switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
            0 { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$py - $height / 2}] }
            1 { set x [expr {[$box xMax] + $gap}];          set y [expr {$py - $height / 2}] }
            2 { set x [expr {$px - $width / 2}];            set y [expr {[$box yMin] - $gap - $height}] }
            3 { set x [expr {$px - $width / 2}];            set y [expr {[$box yMax] + $gap}] }
        }
        $driver setLocation [expr {int($x)}] [expr {int($y)}]
        $driver setPlacementStatus FIRM
        incr count
    }
    puts "partition inputs driven from their pins: $count"
}

proc set_input_driver_status {status} {
    foreach iterm [partition_inputs] {
        foreach other [[$iterm getNet] getITerms] {
            if {[string match upper_in_* [[$other getInst] getName]]} {
                [$other getInst] setPlacementStatus $status
            }
        }
    }
}

# Each partition input driven alone by its BUFx4 within reach, on a
# do-not-touch net
proc check_input_drivers_at_pins {{reach 10.0}} {
    set count 0
    foreach iterm [partition_inputs] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        set others {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} { lappend others $other }
        }
        set driver [[lindex $others 0] getInst]
        if {[llength $others] != 1 || [llength [$net getBTerms]] || ![string match upper_in_* [$driver getName]]
                || ![string match BUFx4_* [[$driver getMaster] getName]]} {
            error "partition input $pin is not driven by its input driver alone"
        }
        if {![$net isDoNotTouch]} { error "net [$net getName] into partition input $pin is not do-not-touch" }
        lassign [$iterm getAvgXY] ok px py
        lassign [[lindex $others 0] getAvgXY] ok dx dy
        set distance [microns [expr {abs($px - $dx) + abs($py - $dy)}]]
        if {$distance > $reach} {
            error "input driver [$driver getName] stands [format %.1f $distance] um from partition input $pin"
        }
        incr count
    }
    puts "partition inputs driven alone from within $reach um: $count"
}

# Each clamp within reach of its pin, on a do-not-touch net
proc check_clamps_at_pins {{reach 10.0}} {
    set count 0
    foreach pair [partition_clamps] {
        lassign $pair iterm clamp
        lassign [$iterm getAvgXY] ok px py
        foreach other [$clamp getITerms] {
            if {[$other getNet] eq [$iterm getNet]} { lassign [$other getAvgXY] ok cx cy }
        }
        set distance [microns [expr {abs($px - $cx) + abs($py - $cy)}]]
        if {$distance > $reach} {
            error "clamp [$clamp getName] stands [format %.1f $distance] um from its pin"
        }
        if {![[$iterm getNet] isDoNotTouch]} {
            error "net [[$iterm getNet] getName] into clamp [$clamp getName] is not do-not-touch"
        }
        incr count
    }
    puts "partition outputs that drive their clamp alone within $reach um: $count"
}

# -----------------------------------------------------------------------------
# Routing of changed nets
# -----------------------------------------------------------------------------

proc signal_net {net} {
    return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Cells and connections of the routed database, against which a repair's
# changes are found
proc write_snapshot {file} {
    set handle [open $file w]
    foreach inst [[block] getInsts] {
        puts $handle [list cell [$inst getName] [cell_state $inst]]
    }
    foreach net [[block] getNets] {
        if {[signal_net $net]} { puts $handle [list net [$net getName] [net_pins $net]] }
    }
    close $handle
}

proc read_snapshot {file} {
    global before_cell before_net
    array unset before_cell
    array unset before_net
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign $line kind name value
        set before_${kind}($name) $value
    }
    close $handle
}

# Unchanged cells are locked around legalization, so that only new and
# resized cells move and every other wire stays valid
proc legalize_changed_cells {} {
    global before_cell
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [info exists before_cell($name)]
                && [lindex $before_cell($name) 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_region_groups
    detailed_placement -max_displacement {60 40}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Wires of the nets whose pins changed or moved go, and the detailed router
# routes those alone. A new cell can take the access points of a routed
# neighbour's pins, and run R18's route of 84 such nets stopped in its third
# iteration with DRT-1231 on a scan flop beside a new buffer, so the nets of
# every cell that abuts a changed one are routed again too. Nets named by an
# earlier attempt's DRT-1231 (file access_file) join them.
proc route_changed_nets {tag} {
    global before_cell before_net level_dir max_signal_layer level
    set changed {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![info exists before_cell($name)] || $before_cell($name) ne [cell_state $inst]} {
            lappend changed $inst
        }
    }

    # Cells by row, for the neighbours of each changed cell
    set rows [dict create]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
    set reach [dbu 0.5]
    set touched [dict create]
    foreach inst $changed {
        dict set touched $inst 1
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
            if {![dict exists $rows $y]} continue
            foreach entry [dict get $rows $y] {
                lassign $entry x0 x1 other
                if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} { dict set touched $other 1 }
            }
        }
    }

    set dirty [dict create]
    foreach net [[block] getNets] {
        if {![signal_net $net]} continue
        set name [$net getName]
        if {![info exists before_net($name)] || $before_net($name) ne [net_pins $net]} {
            dict set dirty $name 1
        }
    }
    dict for {inst flag} $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [signal_net $net]} { dict set dirty [$net getName] 1 }
        }
    }
    set access_file $level_dir/${tag}_access_nets.txt
    if {[file exists $access_file]} {
        set handle [open $access_file]
        foreach name [split [string trim [read $handle]] "\n"] {
            if {$name ne "" && [[block] findNet $name] ne "NULL"} { dict set dirty $name 1 }
        }
        close $handle
    }

    set cleared 0
    foreach name [dict keys $dirty] {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "cells changed: [llength $changed], with their neighbours: [dict size $touched],\
          nets routed again: [dict size $dirty] ($cleared had wires)"
    set handle [open $level_dir/${tag}_nets.txt w]
    puts $handle [join [lsort [dict keys $dirty]] "\n"]
    close $handle

    set report_dir $level_dir/reports
    file mkdir $report_dir
    set_routing_layers -signal M2-$max_signal_layer($level) -clock M4-$max_signal_layer($level)
    set_thread_count $::env(NUM_CORES)
    # The error's text reaches the script only through the log
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/${tag}_drc.rpt -droute_end_iter 20 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        if {$message ne "DRT-1231"} { error $message }

        # The nets of the pins without access are written for the next attempt
        set nets {}
        foreach line [split $text "\n"] {
            if {![string match "*DRT-1231*" $line]} continue
            foreach word [regexp -all -inline {[^\s,;:()`'"]+/[^\s,;:()`'"]+} $line] {
                set word [string trimright $word .]
                foreach name [list $word [string map {\[ \\\[ \] \\\]} $word]] {
                    set iterm [[block] findITerm $name]
                    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
                }
            }
        }
        if {![llength $nets]} { error "DRT-1231 names no pin of the design: $message" }
        set handle [open $access_file a]
        puts $handle [join $nets "\n"]
        close $handle
        puts "pins without access on nets: $nets; written to $access_file for the next attempt"
        exit 3
    }
}
