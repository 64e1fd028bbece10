# =============================================================================
# detail_place.tcl  electrical repair and legal placement
# =============================================================================

source flow/scripts/setup.tcl

read_db $level_dir/global.odb
read_views SS
read_constraints $::env(FUNC_SDC)
set_parasitics
estimate_parasitics -placement

# The flow buffers no input port under case analysis, so such a port would
# drive its loads across the die on one wire: test_mode read 0.373 ns of
# slew at SS after run R22. Each such port with more than one load gets a
# buffer at the middle of its loads.
if {$level eq "ferret_drs"} {
    set index 0
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set loads {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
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
    estimate_parasitics -placement
}

repair_design

# The clamps beside the partition join the pocket's group with the buffers,
# since the legalizer keeps cells outside a group out of its region. They
# stay movable from here on, because repair resizes some of them.
join_region_groups

# Buffers that timing-driven placement left over a macro column may need more
# than the default reach to find a row
detailed_placement -max_displacement {60 40}
if {$level eq "ferret_drs"} {
    check_clamps_at_pins
    check_input_drivers_at_pins
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area

# Cells added since the grid need their supply pins joined
global_connect

save_stage placed
