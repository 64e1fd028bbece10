# =============================================================================
# cts.tcl  clock tree, SRAM clock pins and timing repair
# =============================================================================

source flow/scripts/setup.tcl

read_db $level_dir/scan.odb
read_views SS FF
read_constraints $::env(FUNC_SDC)
boundary_margins $::env(FUNC_SDC)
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
# slew. Buffers that the tree builder put between gate and pin go, as the
# gate then drives the pin alone: with them, no gate was found here in run
# R25 and the gate stayed on a leaf of the register tree.
set clock_root [[[block] findBTerm core_clk] getNet]
set block_gates {}
foreach inst [[block] getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set chain {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        set master [[$load getInst] getMaster]
        if {[$master isBlock] && ![string match "fakeram*" [$master getName]]} {
            if {[llength $chain]} {
                $load disconnect
                foreach link $chain {
                    lassign $link buffer output
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $output
                }
                $load connect [[$inst findITerm GCLK] getNet]
                puts "[$inst getName]: [llength $chain] tree buffers before [[$load getInst] getName] removed"
            }
            lappend block_gates [list $inst $load]
            break
        }
        if {![string match "BUF*" [$master getName]]} break
        set output [[$load getInst] findITerm Y]
        lappend chain [list [$load getInst] [$output getNet]]
        set net [$output getNet]
    }
}
# The gate drives the pin with about the clock slew that the block's timing
# views assume at its clock port (44 ps at SS): an ICGx1 there gave 94 ps
foreach entry $block_gates {
    lassign $entry gate block_pin
    $gate swapMaster [find_master ICGx2_ASAP7_75t_R]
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
boundary_margins $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# The block's registers are clocked about 178 ps after its clock pin (run
# R12), and its link read data leaves straight from the macros into the top's
# tenant lists, while the top's paths into the block have room. Runs R25 and
# R26 signed off in every mode with the pin 53 ps after the top's register
# mean at SS (369.3 against 316.0 ps on run R26's final extraction), where a
# pin 178 ps ahead of that mean, which balances the registers of both
# levels, would cost the paths into the block about 150 ps. The gate takes
# its clock from the tree net that brings the pin nearest to the register
# mean plus upper_pin_lag, each candidate measured with its load on the
# tree.
set upper_pin_lag 53.0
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
    set target [expr {[register_mean] + $upper_pin_lag}]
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
                    lassign [$buffer getLocation] x y
                    lappend candidates [list $child $arrival $x $y]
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

        # The twelve taps within tap_reach of the gate that come nearest the
        # target by the gate's present delay are measured, since each
        # measure takes a new estimate. A tap further away adds a wire that
        # the ranking does not see.
        set gate_delay [expr {[get_property [get_pins $pin_name] arrival_max_rise]
                              - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
        lassign [$gate getLocation] gate_x gate_y
        set tap_reach [dbu 40.0]
        set ranked {}
        foreach entry $candidates {
            lassign $entry net arrival x y
            if {abs($x - $gate_x) + abs($y - $gate_y) > $tap_reach} continue
            lappend ranked [list $net [expr {abs($arrival + $gate_delay - $target)}]]
        }
        set ranked [lsort -real -index 1 $ranked]
        foreach entry [lrange $ranked 0 11] {
            set net [lindex $entry 0]
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            # A tap loads its net, which can move the top's registers too
            set arrival [get_property [get_pins $pin_name] arrival_max_rise]
            set error [expr {abs($arrival - ([register_mean] + $upper_pin_lag))}]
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
        puts [format "%s clocked from %s: %s at %.1f ps, slew %.1f ps, target %.1f ps (register mean %.1f plus %.1f)" \
            [$gate getName] [$best getName] $pin_name \
            [get_property [get_pins $pin_name] arrival_max_rise] \
            [get_property [get_pins $pin_name] slew_max_rise] [expr {$mean + $upper_pin_lag}] $mean $upper_pin_lag]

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
# The resizer's pin swaps ignore do-not-touch nets and stopped on a clamp's
# input (ODB-0373), so the top swaps no pins
set pin_swap [expr {$level eq "ferret_drs" ? "-skip_pin_swap" : ""}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp {*}$pin_swap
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
