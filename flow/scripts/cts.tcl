# =============================================================================
# cts.tcl  clock tree, SRAM clock pins and timing repair
# =============================================================================

source flow/scripts/setup.tcl

read_db $level_dir/scan.odb
read_views SS FF
read_constraints $::env(FUNC_SDC)
set_parasitics

# The platform's clock wire estimate is M2-like. The tree is routed on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net for the build
# and join the nearest register leaf afterwards.
set sram_clocks {}
foreach inst [[block] getInsts] {
    if {![string match "fakeram7_*" [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# A hardened block's clock gate stands beside the block's clock pin, so that
# the gate's weak output drives only a few microns. In run R12 it was placed
# by its enable logic, 117 um from the pin, and drove it at up to 0.51 ns of
# slew; the block's registers were clocked 194 ps after the top's.
set clock_root [[[block] findBTerm core_clk] getNet]
set block_gates {}
foreach inst [[block] getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && ![string match "fakeram*" [$master getName]]} {
            lappend block_gates [list $inst $iterm]
        }
    }
}
foreach entry $block_gates {
    lassign $entry gate block_pin
    lassign [$block_pin getAvgXY] found pin_x pin_y
    set first_row [lindex [[block] getRows] 0]
    set row_height [[$first_row getSite] getHeight]
    set row_y [lindex [$first_row getOrigin] 1]
    set gate_x [expr {$pin_x - [[$gate getMaster] getWidth] - [[block] micronsToDbu 1.0]}]
    set gate_y [expr {$row_y + (($pin_y - $row_y) / $row_height) * $row_height}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    puts [format "%s placed at (%.3f, %.3f) um, beside %s/%s" [$gate getName] \
        [microns $gate_x] [microns $gate_y] [[$block_pin getInst] getName] [[$block_pin getMTerm] getName]]
}

# Leaf nets are driven by a tree buffer and clock registers
set leaves {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match "*DF*" [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$driver eq "NULL" || $flops == 0} continue
    if {![string match "BUF*" [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y]
}
puts "register leaf nets: [llength $leaves]"

foreach entry $sram_clocks {
    lassign $entry iterm original
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "%s/clk on %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$best getName] [microns $best_distance]]
}

# -----------------------------------------------------------------------------
# Constraints on the built tree
# -----------------------------------------------------------------------------

# Port budgets count from the propagated mean arrival, so the constraints are
# read again now that the tree exists
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The block's registers are clocked about upper_insertion after its clock
# pin: a mean of 177.8 ps at SS in the partition's final clock report of run
# R12. Its clock gate takes its clock from the tree net that brings the pin
# nearest to the top registers' mean arrival less that insertion, each
# candidate measured with its load on the tree. The port net itself is no
# candidate: the port's driver reached the gate at 0.36 ns of slew, and a
# BUFx12 of the gate's own on it brought the pin 42 ps later than the
# target, where the net after the port's first buffer came within 8 ps.
set upper_insertion 177.8
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach inst [[block] getInsts] {
        if {![string match "*DF*" [[$inst getMaster] getName]]} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}
if {[llength $block_gates] > 0} {
    estimate_parasitics -placement
    set target [expr {[register_mean] - $upper_insertion}]
    # Candidates are the nets of the core clock's tree buffers whose driver
    # output arrives before the target, found from the port down
    set candidates {}
    set front [list $clock_root]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set buffer [$iterm getInst]
                if {![string match "BUF*" [[$buffer getMaster] getName]]} continue
                set output [$buffer findITerm Y]
                set child [$output getNet]
                if {$child eq "NULL"} continue
                set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
                if {$arrival ne "" && $arrival < $target} {
                    lappend candidates $child
                    lappend next $child
                }
            }
        }
        set front $next
    }
    foreach entry $block_gates {
        lassign $entry gate block_pin
        set clock_pin [$gate findITerm CLK]
        set pin_name "[[$block_pin getInst] getName]/[[$block_pin getMTerm] getName]"
        set best {}
        set best_error {}
        foreach net $candidates {
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            # A tap loads its net, which can move the top's registers too
            set arrival [get_property [get_pins $pin_name] arrival_max_rise]
            set error [expr {abs($arrival - ([register_mean] - $upper_insertion))}]
            puts [format "  tap %s: %s at %.1f ps, %.1f ps from the target" [$net getName] $pin_name $arrival $error]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq ""} { error "no tree net arrives before the target of $pin_name" }
        $clock_pin disconnect
        $clock_pin connect $best
        estimate_parasitics -placement
        set mean [register_mean]
        puts [format "%s clocked from %s: %s at %.1f ps, slew %.1f ps, target %.1f ps (register mean %.1f less %.1f)" \
            [$gate getName] [$best getName] $pin_name \
            [get_property [get_pins $pin_name] arrival_max_rise] \
            [get_property [get_pins $pin_name] slew_max_rise] [expr {$mean - $upper_insertion}] $mean $upper_insertion]
    }
}

# The scan enable is left free, so that shift paths get their hold repair
# with the functional ones
unset_case_analysis [get_ports scan_en]
# The scan enable is held in every mode, low in func and high in shift, so
# the scan out gate's path from scan_en to scan_out never carries a change
# within a mode; sign-off's modes hold it by case analysis. The flow frees
# scan_en only to repair shift paths, and times that path as false.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
estimate_parasitics -placement

save_stage tree

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

join_region_groups
detailed_placement -max_displacement {60 40}
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 8 -allow_setup_violations
join_region_groups
detailed_placement -max_displacement {60 40}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area

save_stage cts
