# =============================================================================
# ir_distributed.tcl  static drop of one supply net of the top, with the
#                     partition's current spread along its supply straps
# =============================================================================
#
# The top sees the partition as one instance whose supply pins are seven M7
# straps the height of the block. An instance's current enters the grid at
# one node of each pin shape, so a whole strap takes its share at its
# middle, and that current then runs along M7 to the top's nearest M8 strap.
# Inside the partition the current reaches each strap at every crossing of
# its own M6 straps (5.4 um apart). This analysis cuts each supply strap of
# the partition's abstract, in memory only, into pieces of STEP_UM, so that
# the current enters at each piece; STEP_UM = 0 keeps the straps whole.
#
# Environment:
#   ODB        the top's final database
#   NET        VDD_Q or VSS
#   POWER_TSV  power per instance (instance, cell, ..., total_w), as the
#              sign-off power check writes it
#   UPPER_W    the partition's power in watts, from its own run
#   SOURCES    feed points, one "LAYER X Y" in um a line
#   STEP_UM    length of the pieces of the partition's supply straps
#   VOLTS      supply
#   LIMIT_PCT  the top's share of the drop
#   OUT        result line: "NET PCT MV X Y" with the worst node
#
# Resistances are the technology LEF's; routing layers that it gives none
# (M8 and M9 of the platform) take M7's sheet resistance.
# -----------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL $::env(NET): $message"
    exit 1
}

foreach name {ODB NET POWER_TSV UPPER_W SOURCES STEP_UM VOLTS LIMIT_PCT OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {ODB POWER_TSV SOURCES} {
    if {![file readable $::env($name)]} { fail "missing $::env($name)" }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net   [$block findNet $::env(NET)]
if {$net eq "NULL"} { fail "no net $::env(NET)" }

# -----------------------------------------------------------------------------
# Resistances and supplies
# -----------------------------------------------------------------------------

set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getResistance] == 0.0 && [$layer getRoutingLevel] > 7} {
        $layer setResistance $m7_ohms
    }
}
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(VOLTS) }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# -----------------------------------------------------------------------------
# Power per instance
# -----------------------------------------------------------------------------

set watts [dict create]
set stream [open $::env(POWER_TSV)]
gets $stream header
if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    fail "$::env(POWER_TSV) does not start with the instance and end with total_w"
}
while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $stream

set upper {}
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "ferret_upper"} {
        set upper $inst
        psm::set_inst_power $inst [sta::cmd_scene] $::env(UPPER_W)
        incr powered
    } elseif {[dict exists $watts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        incr powered
    }
}
if {$upper eq ""} { fail "no instance of ferret_upper" }
puts "instances with power: $powered"

# -----------------------------------------------------------------------------
# The partition's supply straps in pieces
# -----------------------------------------------------------------------------

set step [expr {round($::env(STEP_UM) * [$block getDbUnitsPerMicron])}]
set pieces 0
if {$step > 0} {
    foreach name {VDD VSS} {
        set mterm [[$upper getMaster] findMTerm $name]
        if {$mterm eq "NULL"} { fail "ferret_upper has no pin $name" }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
                odb::dbBox_destroy $box
                if {$x1 - $x0 < $y1 - $y0} {
                    for {set y $y0} {$y < $y1} {incr y $step} {
                        odb::dbBox_create $mpin $layer $x0 $y $x1 [expr {min($y + $step, $y1)}]
                        incr pieces
                    }
                } else {
                    for {set x $x0} {$x < $x1} {incr x $step} {
                        odb::dbBox_create $mpin $layer $x $y0 [expr {min($x + $step, $x1)}] $y1
                        incr pieces
                    }
                }
            }
        }
    }
}
puts "pieces of the partition's supply straps: $pieces"

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

# The net's own pins become plain wires, and the feed points its only pin
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_feed] }
set pin [odb::dbBPin_create $port]
set points 0
set stream [open $::env(SOURCES)]
while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 3} { fail "unparsed feed point: $line" }
    lassign $line layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { fail "no layer $layer_name" }
    set x [$block micronsToDbu $x]
    set y [$block micronsToDbu $y]
    set half [$block micronsToDbu 1.0]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr points
}
close $stream
if {$points == 0} { fail "no feed point in $::env(SOURCES)" }
$pin setPlacementStatus FIRM
puts "feed points: $points"

# -----------------------------------------------------------------------------
# Solve
# -----------------------------------------------------------------------------

set voltages $::env(OUT).voltage.csv
file delete $voltages
analyze_power_grid -net $::env(NET) -voltage_file $voltages
if {![file readable $voltages]} { fail "the solver wrote no voltages" }

set ground [expr {[$net getSigType] eq "GROUND"}]
set worst -1.0
set stream [open $voltages]
gets $stream header
while {[gets $stream line] >= 0} {
    lassign [split $line ","] inst term layer x y volts
    if {![string is double -strict $volts]} { fail "unparsed voltage line: $line" }
    set drop [expr {$ground ? $volts : $::env(VOLTS) - $volts}]
    if {$drop > $worst} {
        set worst $drop
        set where [list $x $y]
    }
}
close $stream
if {$worst < 0} { fail "no instance terminal in $voltages" }

set pct [expr {100.0 * $worst / $::env(VOLTS)}]
set stream [open $::env(OUT) w]
puts $stream [format "%s %.4f %.2f %s %s" $::env(NET) $pct [expr {1000.0 * $worst}] {*}$where]
close $stream
puts [format "%s %s: %.3f%% (%.1f mV) at (%s, %s), share %s%%" \
    [expr {$pct <= $::env(LIMIT_PCT) ? "PASS" : "FAIL"}] $::env(NET) $pct [expr {1000.0 * $worst}] {*}$where $::env(LIMIT_PCT)]
