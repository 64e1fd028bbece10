# =============================================================================
# check_floorplan.tcl  placed design against the floorplan settings
# =============================================================================

source flow/floorplan_settings.tcl

set level  $::env(LEVEL)
set design $::env(DESIGN)

# A database, or a DEF read over the kit's LEFs
if {[file extension $design] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/$link_macro.lef
    read_lef $platform/lef/$cursor_macro.lef
    if {[info exists ::env(CASE_LEFS)]} {
        foreach lef $::env(CASE_LEFS) { read_lef $lef }
    }
    read_def $design
} else {
    read_db $design
}

set block [ord::get_db_block]
proc microns {value} { return [ord::dbu_to_microns $value] }
proc plain {name} { return [string map {\\ {}} $name] }
proc box_text {box} {
    format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set failures 0
proc fail {rule message} {
    global failures
    incr failures
    puts "FAIL $rule: $message"
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# -----------------------------------------------------------------------------
# Utilization and outline
# -----------------------------------------------------------------------------

# Cells and macros over the core. At the top the partition's box is left out
# of both, since its own check covers it. Fill and decap cells, which the
# final stage adds after routing, are no part of placement utilization.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $upper_master} {
        set core_area [expr {$core_area - $area}]
    } else {
        set used [expr {$used + $area}]
    }
}
set utilization [expr {$used / $core_area}]
puts [format "utilization %.3f of a %.2f x %.2f um core" $utilization [microns [$core dx]] [microns [$core dy]]]
if {$utilization > $placed_utilization_max($level)} {
    fail utilization [format "%.3f over %.3f" $utilization $placed_utilization_max($level)]
}
if {$level eq "ferret_drs"} {
    set aspect [expr {double([$core dx]) / [$core dy]}]
    if {abs($aspect - $core_aspect) > $aspect_tolerance} {
        fail outline [format "aspect %.3f, target %.2f" $aspect $core_aspect]
    }
}

# -----------------------------------------------------------------------------
# Macros: orientation, pin edge channels, column channels
# -----------------------------------------------------------------------------

# Pin edge of an SRAM macro: west in R0 and MX, east in MY and R180
proc pin_edge {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}

foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getOrient] ni $macro_orientations} {
        fail orientation "$name is [$inst getOrient]"
    }
    if {$master ni [list $link_macro $cursor_macro]} continue

    # Channel at the pin edge: free of other macros and inside the core
    set bbox [$inst getBBox]
    if {[pin_edge $inst] eq "west"} {
        set x0 [expr {[microns [$bbox xMin]] - $pin_channel_min}]
        set x1 [microns [$bbox xMin]]
    } else {
        set x0 [microns [$bbox xMax]]
        set x1 [expr {[microns [$bbox xMax]] + $pin_channel_min}]
    }
    if {$x0 < [microns [$core xMin]] - 0.001 || $x1 > [microns [$core xMax]] + 0.001} {
        fail channel "$name has its pin edge within $pin_channel_min um of the core edge"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[microns [$box xMin]] < $x1 && [microns [$box xMax]] > $x0 \
                && [$box yMin] < [$bbox yMax] && [$box yMax] > [$bbox yMin]} {
            fail channel "[$other getName] stands in the pin channel of $name"
        }
    }
}

# Macros side by side leave a channel; stacked ones share a column
foreach inst $macros {
    set bbox [$inst getBBox]
    foreach other $macros {
        if {[$other getName] <= [$inst getName]} continue
        set box [$other getBBox]
        if {[$box yMin] >= [$bbox yMax] || [$box yMax] <= [$bbox yMin]} continue
        set gap [expr {max([$box xMin] - [$bbox xMax], [$bbox xMin] - [$box xMax])}]
        if {$gap < 0} {
            fail overlap "[$inst getName] and [$other getName]"
        } elseif {[microns $gap] < $column_channel_min} {
            fail channel [format "%.2f um between %s and %s" [microns $gap] [$inst getName] [$other getName]]
        }
    }
}

# -----------------------------------------------------------------------------
# Halos and rows
# -----------------------------------------------------------------------------

# No row within the halo of a macro, so that no legal cell can stand there.
# Legalized cells are checked too. Cells after global placement are off the
# rows, and the halo holds for them once they are legalized.
set halo [ord::microns_to_dbu $macro_halo]
set halo_boxes [lmap inst $macros {
    set bbox [$inst getBBox]
    list [$inst getName] [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
        [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]
}]
proc in_halo {box} {
    global halo_boxes
    foreach halo_box $halo_boxes {
        lassign $halo_box name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return $name
        }
    }
    return ""
}

foreach row [$block getRows] {
    set macro [in_halo [$row getBBox]]
    if {$macro ne ""} { fail halo "[$row getName] runs within $macro_halo um of $macro" }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach cell $cells {
    if {([[$cell getBBox] yMin] - [$core yMin]) % $row_height} { set legal 0; break }
}
if {$legal} {
    set intruders 0
    foreach cell $cells {
        if {![$cell isPlaced]} continue
        set macro [in_halo [$cell getBBox]]
        if {$macro eq ""} continue
        incr intruders
        if {$intruders <= 10} { fail halo "[$cell getName] within $macro_halo um of $macro" }
    }
    if {$intruders > 10} { fail halo "[expr {$intruders - 10}] more cells within macro halos" }
} else {
    puts "cells not legalized yet: halos are held by the rows alone"
}

# Rows at least row_min long, and none in a gap under row_min that a macro
# bounds from above or below
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < $row_min - 0.001} {
        fail row "[$row getName] is [format %.2f [microns [$box dx]]] um long"
        continue
    }
    set below [$core yMin]
    set above [$core yMax]
    set bounded 0
    foreach inst $macros {
        set bbox [$inst getBBox]
        if {[$bbox xMax] <= [$box xMin] || [$bbox xMin] >= [$box xMax]} continue
        if {[$bbox yMax] <= [$box yMin] && [$bbox yMax] > $below} { set below [$bbox yMax]; set bounded 1 }
        if {[$bbox yMin] >= [$box yMax] && [$bbox yMin] < $above} { set above [$bbox yMin]; set bounded 1 }
    }
    if {$bounded && [microns [expr {$above - $below}]] < $row_min - 0.001} {
        fail row "[$row getName] [box_text $box] lies in a [format %.2f [microns [expr {$above - $below}]]] um gap beside a macro"
    }
}

# -----------------------------------------------------------------------------
# Pins and layers
# -----------------------------------------------------------------------------

set max_layer [[[ord::get_db] getTech] findLayer $max_signal_layer($level)]
set max_level [$max_layer getRoutingLevel]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge ""
    foreach {pattern side} $pin_edges($level) {
        if {[string match $pattern $name]} { set edge $side; break }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set found [dict create \
                west  [expr {[$box xMin] == [$die xMin]}] \
                east  [expr {[$box xMax] == [$die xMax]}] \
                south [expr {[$box yMin] == [$die yMin]}] \
                north [expr {[$box yMax] == [$die yMax]}]]
            if {![dict get $found $edge]} {
                fail pin "$name at [box_text $box] is not on the $edge edge"
            }
            if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
                fail layer "$name is on [[$box getTechLayer] getName], above $max_signal_layer($level)"
            }
        }
    }
    if {![llength [$bterm getBPins]]} { fail pin "$name is not placed" }
}

# The flow's routing layer setting, stored with the database
if {[file extension $design] ne ".def"} {
    set routing_level [$block getMaxRoutingLayer]
    if {$routing_level < 0 || $routing_level > $max_level} {
        fail layer "signal routing set up to level $routing_level, above $max_signal_layer($level)"
    }
}

# -----------------------------------------------------------------------------
# Isolation clamps
# -----------------------------------------------------------------------------

# Each partition output drives its clamp alone, within clamp_reach of the
# pin, on a do-not-touch net, so that no always-on cell sees a floating input
# while VDD_Q is off
set clamp_reach 10.0
if {$level eq "ferret_drs"} {
    set partition ""
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $upper_master} { set partition $inst }
    }
    set clamped 0
    if {$partition eq ""} {
        fail clamp "no partition instance, so no clamp can be checked"
    } else {
        foreach iterm [$partition getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} { fail clamp "partition output $pin is not connected"; continue }
            set loads {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} { lappend loads $other }
            }
            set clamp [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
            if {$clamp eq "" || [llength [$net getBTerms]] || ![string match u_clamp_* [plain [$clamp getName]]]
                    || ![string match AND2* [[$clamp getMaster] getName]]} {
                fail clamp "partition output $pin drives [llength $loads] loads, not its clamp alone"
                continue
            }
            lassign [$iterm getAvgXY] ok px py
            lassign [[lindex $loads 0] getAvgXY] ok cx cy
            set distance [microns [expr {abs($px - $cx) + abs($py - $cy)}]]
            if {$distance > $clamp_reach} {
                fail clamp [format "clamp %s stands %.1f um from partition output %s" [plain [$clamp getName]] $distance $pin]
                continue
            }
            if {[file extension $design] ne ".def" && ![$net isDoNotTouch]} {
                fail clamp "net [$net getName] from partition output $pin is not do-not-touch"
                continue
            }
            incr clamped
        }
        if {!$clamped} { fail clamp "no partition output drives a clamp" }
        puts "partition outputs clamped within $clamp_reach um: $clamped"
    }
}

# -----------------------------------------------------------------------------
# Partition input drivers
# -----------------------------------------------------------------------------

# Each signal input of the partition but its clock is driven alone by a BUFx4
# of its own (upper_in_*) within driver_reach of the pin, on a do-not-touch
# net: the drive that the partition's constraints give its inputs, so that
# the slew at its first cells is the one that its sign-off judged
set driver_reach 10.0
if {$level eq "ferret_drs" && $partition ne ""} {
    set driven 0
    foreach iterm [$partition getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {$pin eq "core_clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail input_driver "partition input $pin is not connected"; continue }
        set others {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} { lappend others $other }
        }
        set driver [expr {[llength $others] == 1 ? [[lindex $others 0] getInst] : ""}]
        if {$driver eq "" || [llength [$net getBTerms]] || ![string match upper_in_* [plain [$driver getName]]]
                || ![string match BUFx4_* [[$driver getMaster] getName]]} {
            fail input_driver "partition input $pin is not driven by a BUFx4 upper_in_* alone ([llength $others] other pins on its net)"
            continue
        }
        lassign [$iterm getAvgXY] ok px py
        lassign [[lindex $others 0] getAvgXY] ok dx dy
        set distance [microns [expr {abs($px - $dx) + abs($py - $dy)}]]
        if {$distance > $driver_reach} {
            fail input_driver [format "driver %s stands %.1f um from partition input %s" [plain [$driver getName]] $distance $pin]
            continue
        }
        if {[file extension $design] ne ".def" && ![$net isDoNotTouch]} {
            fail input_driver "net [$net getName] into partition input $pin is not do-not-touch"
            continue
        }
        incr driven
    }
    puts "partition inputs driven alone within $driver_reach um: $driven"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The chain list that the scan stage writes beside its database, held to the
# database. A database whose scan enables are all still tied has no chains.
package require json
set chain_length_max 850

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set scan_flops [dict create]
set stitched 0
foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict set scan_flops [plain [$inst getName]] $inst
    if {!$stitched && ![tied [$inst findITerm SE]]} { set stitched 1 }
}

# The partition's cells at the top go by its instance name
set upper_inst ""
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $upper_master} { set upper_inst $inst }
}
set upper_prefix ""
if {$upper_inst ne ""} {
    set upper_prefix "[plain [$upper_inst getName]]/"
    set upper_box [$upper_inst getBBox]
}

# First stages of the synchronizers: the stage0 register of each ferret_sync
# instance, which a DEF names only by its path (u_*_sync)
set sync_paths {}
foreach modinst [$block getModInsts] {
    if {[string match ferret_sync* [[$modinst getMaster] getName]]} {
        lappend sync_paths [string map {[ \\[ ] \\]} [plain [$modinst getHierarchicalName]]]
    }
}
if {![llength [$block getModInsts]]} { set sync_paths {*_sync} }
set sync_first [dict create]
foreach name [dict keys $scan_flops] {
    foreach path $sync_paths {
        if {[string match $path/stage0* $name]} { dict set sync_first $name 1 }
    }
}

set chains_file [file join [file dirname $design] scan_chains.json]
if {[info exists ::env(CHAINS)]} { set chains_file $::env(CHAINS) }
set chains {}
if {!$stitched && ![info exists ::env(CHAINS)]} {
    puts "scan chains: none stitched in this database, so the chain rules are not applied"
} elseif {![file exists $chains_file]} {
    fail chain "chains are stitched, but there is no chain list $chains_file"
} else {
    set handle [open $chains_file]
    set listed [json::json2dict [read $handle]]
    close $handle
    if {[dict get $listed level] ne $level} {
        fail chain "$chains_file lists the chains of [dict get $listed level]"
    } else {
        set chains [dict get $listed chains]
    }
}

set owner [dict create]
set longest 0
foreach chain $chains {
    set index [dict get $chain index]
    set domain [dict get $chain domain]
    set names [lmap name [dict get $chain cells] { plain $name }]
    set longest [expr {max($longest, [llength $names])}]

    # Domain of the chain and of each of its cells
    if {$domain ni {always_on always_on_pm upper}} {
        fail chain_domain "chain $index has the unknown domain $domain"
    } elseif {$level eq "ferret_upper" && $domain ne "upper"} {
        fail chain_domain "chain $index of the partition is in the domain $domain"
    }
    set unknown {}
    foreach name $names {
        set in_partition [expr {$level eq "ferret_upper" || ($upper_prefix ne "" && [string match $upper_prefix* $name])}]
        if {$domain eq "upper" && !$in_partition} {
            fail chain_domain "chain $index (upper) holds $name of the always-on logic"
        } elseif {$domain ne "upper" && $in_partition} {
            fail chain_domain "chain $index ($domain) holds $name of the partition"
        }
        if {$in_partition && $level ne "ferret_upper"} continue
        if {![dict exists $scan_flops $name]} {
            lappend unknown $name
            continue
        }
        set box [[dict get $scan_flops $name] getBBox]
        if {$upper_inst ne "" && [$box xMax] > [$upper_box xMin] && [$box xMin] < [$upper_box xMax]
                && [$box yMax] > [$upper_box yMin] && [$box yMin] < [$upper_box yMax]} {
            fail chain_domain "chain $index ($domain) holds $name, which is placed over the partition"
        }
        if {[dict exists $owner $name]} {
            fail chain "$name is in chain [dict get $owner $name] and chain $index"
        }
        dict set owner $name $index
    }
    if {[llength $unknown]} {
        fail chain "chain $index lists cells that are not scan flops of $level ([llength $unknown], the first [lindex $unknown 0])"
    }
    if {[dict exists $chain length] && [dict get $chain length] != [llength $names]} {
        fail chain "chain $index gives length [dict get $chain length] for [llength $names] cells"
    }

    if {[llength $names] > $chain_length_max} {
        fail chain_length "chain $index holds [llength $names] flops, above $chain_length_max"
    }
    foreach name $names {
        if {[string match *pm_request* $name]} {
            fail chain_exclude "chain $index holds $name, the rail request register"
        }
    }
    if {[llength $names] && [dict exists $sync_first [lindex $names end]]} {
        fail chain_sync "chain $index ends on [lindex $names end], the first stage of a synchronizer"
    }
}

if {[llength $chains]} {
    set unchained [lmap name [dict keys $scan_flops] { expr {[dict exists $owner $name] ? [continue] : $name} }]
    if {[llength $unchained]} {
        fail chain "[llength $unchained] scan flops are in no chain, the first [lindex $unchained 0]"
    }
    foreach inst $cells {
        if {[string match *pm_request* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] \
                && ![tied [$inst findITerm SE]]} {
            fail chain_exclude "[plain [$inst getName]] takes a scan enable"
        }
    }
    puts "scan chains: [llength $chains], [dict size $owner] flops of this level, longest $longest"
}

# -----------------------------------------------------------------------------
# Supply bumps
# -----------------------------------------------------------------------------

# The bump list against the plan of the floorplan datasheet: a full array on
# the bump pitch, centred on the partition, power and ground alternating,
# VDD_Q and VSS alone over the partition and VDD over the always-on area,
# each bump on an M9 strap of its net within a strap width of its array place
if {$level eq "ferret_drs"} {
    set bump_file flow/top/bumps.csv
    if {[info exists ::env(BUMPS)]} { set bump_file $::env(BUMPS) }
    set bumps {}
    if {![file exists $bump_file]} {
        fail bump "no bump list $bump_file"
    } else {
        set handle [open $bump_file]
        set header ""
        foreach line [split [read $handle] \n] {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} continue
            if {$header eq ""} {
                set header $line
                if {$header ne "net,x,y"} { fail bump "$bump_file begins with $header, not net,x,y" }
                continue
            }
            set fields [split $line ,]
            lassign $fields net x y
            if {[llength $fields] != 3 || ![string is double -strict $x] || ![string is double -strict $y]} {
                fail bump "unreadable line in $bump_file: $line"
                continue
            }
            lappend bumps [list $net $x $y]
        }
        close $handle
        if {![llength $bumps]} { fail bump "$bump_file holds no bump" }
    }
    if {$upper_inst eq ""} {
        fail bump_supply "no $upper_master in the design, so the supply over it cannot be judged"
        set bumps {}
    }

    if {[llength $bumps]} {
        set upper_x0 [microns [$upper_box xMin]]
        set upper_x1 [microns [$upper_box xMax]]
        set upper_y0 [microns [$upper_box yMin]]
        set upper_y1 [microns [$upper_box yMax]]
        set column_origin [expr {$upper_x0 + ($upper_x1 - $upper_x0 - $bump_pitch) / 2}]

        # M9 straps of each net. A bump may stand off its array place by a
        # strap width, since it lands on the strap nearest to that place.
        set m9 [[[ord::get_db] getTech] findLayer M9]
        set strap_width 0.0
        foreach net {VDD VDD_Q VSS} {
            set straps($net) {}
            set db_net [$block findNet $net]
            if {$db_net eq "NULL"} continue
            foreach swire [$db_net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $m9} continue
                    lappend straps($net) [list [microns [$box xMin]] [microns [$box yMin]] \
                        [microns [$box xMax]] [microns [$box yMax]]]
                    set strap_width [expr {max($strap_width, [microns [$box getDX]])}]
                }
            }
        }

        # Array places
        set rows [lsort -real -unique [lmap bump $bumps { format %.3f [lindex $bump 2] }]]
        for {set row 1} {$row < [llength $rows]} {incr row} {
            set step [expr {[lindex $rows $row] - [lindex $rows [expr {$row - 1}]]}]
            if {abs($step - $bump_pitch) > 0.01} {
                fail bump_pitch [format "rows at y = %s and %s are %.3f um apart" \
                    [lindex $rows [expr {$row - 1}]] [lindex $rows $row] $step]
            }
        }
        set places [dict create]
        foreach bump $bumps {
            lassign $bump net x y
            set column [expr {int(round(($x - $column_origin) / $bump_pitch))}]
            set row [lsearch -exact $rows [format %.3f $y]]
            set offset [expr {$x - ($column_origin + $column * $bump_pitch)}]
            if {abs($offset) > $strap_width + 0.001} {
                fail bump_pitch [format "%s bump at (%.3f, %.3f) is %.3f um off its array column" $net $x $y $offset]
            }
            if {[dict exists $places $column,$row]} {
                fail bump_pitch [format "two bumps at array place (%.3f, %.3f)" $x $y]
            }
            dict set places $column,$row [list $net $x $y]
        }
        set columns [lsort -integer -unique [lmap key [dict keys $places] { lindex [split $key ,] 0 }]]
        set first [lindex $columns 0]
        set last [lindex $columns end]
        if {$column_origin + ($first - 1) * $bump_pitch > [microns [$core xMin]] \
                || $column_origin + ($last + 1) * $bump_pitch < [microns [$core xMax]] \
                || [lindex $rows 0] - $bump_pitch > [microns [$core yMin]] \
                || [lindex $rows end] + $bump_pitch < [microns [$core yMax]]} {
            fail bump_pitch "the array leaves more than a pitch of the core without bumps"
        }
        for {set column $first} {$column <= $last} {incr column} {
            for {set row 0} {$row < [llength $rows]} {incr row} {
                if {![dict exists $places $column,$row]} {
                    fail bump_pitch [format "no bump at array place (%.3f, %s)" \
                        [expr {$column_origin + $column * $bump_pitch}] [lindex $rows $row]]
                }
            }
        }

        # Supply of each bump and of its neighbours
        set over_upper [dict create VDD 0 VDD_Q 0 VSS 0]
        dict for {place bump} $places {
            lassign [split $place ,] column row
            lassign $bump net x y
            set upper [expr {$x >= $upper_x0 && $x <= $upper_x1 && $y >= $upper_y0 && $y <= $upper_y1}]
            if {$net ni {VDD VDD_Q VSS}} {
                fail bump_supply [format "bump at (%.3f, %.3f) is on %s" $x $y $net]
                continue
            }
            if {$upper} { dict incr over_upper $net }
            if {$net eq "VDD" && $upper} {
                fail bump_supply [format "VDD bump at (%.3f, %.3f) stands over the partition" $x $y]
            } elseif {$net eq "VDD_Q" && !$upper} {
                fail bump_supply [format "VDD_Q bump at (%.3f, %.3f) stands outside the partition" $x $y]
            }
            foreach neighbour [list [expr {$column + 1}],$row $column,[expr {$row + 1}]] {
                if {![dict exists $places $neighbour]} continue
                set other [lindex [dict get $places $neighbour] 0]
                if {($net eq "VSS") == ($other eq "VSS")} {
                    fail bump_supply [format "%s bump at (%.3f, %.3f) has a %s bump beside it" $net $x $y $other]
                }
            }
        }
        if {[dict get $over_upper VDD_Q] == 0 || [dict get $over_upper VSS] == 0} {
            fail bump_supply "the partition has [dict get $over_upper VDD_Q] VDD_Q and [dict get $over_upper VSS] VSS bumps"
        }

        # Each bump on a strap of its net
        foreach bump $bumps {
            lassign $bump net x y
            if {$net ni {VDD VDD_Q VSS}} continue
            set landed 0
            foreach strap $straps($net) {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 - 0.001 && $x <= $x1 + 0.001 && $y >= $y0 - 0.001 && $y <= $y1 + 0.001} {
                    set landed 1
                    break
                }
            }
            if {!$landed} {
                fail bump_strap [format "%s bump at (%.3f, %.3f) is on no M9 strap of %s" $net $x $y $net]
            }
        }

        set counts [dict create VDD 0 VDD_Q 0 VSS 0]
        foreach bump $bumps { dict incr counts [lindex $bump 0] }
        puts [format "bumps: %d (%d VDD, %d VDD_Q, %d VSS) in %d columns and %d rows from %s, M9 straps %.2f um wide" \
            [llength $bumps] [dict get $counts VDD] [dict get $counts VDD_Q] [dict get $counts VSS] \
            [llength $columns] [llength $rows] $bump_file $strap_width]
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "$level [file tail $design]: [llength $macros] macros, [llength $cells] cells, [llength [$block getBTerms]] pins"
if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
