# =============================================================================
# power_sources.tcl  supply source points of both levels for sign-off
# =============================================================================

# Reads the top's power grid and the bump plan, and prints the power.sources
# entries of signoff/ferret_drs.toml and signoff/ferret_upper.toml.

read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc um {value} { return [ord::dbu_to_microns $value] }

# -----------------------------------------------------------------------------
# Top: points over each bump's pad
# -----------------------------------------------------------------------------

# A bump's pad is 16 um square. Its points cover the part of its own net's
# M9 strap under the pad, every 1.6 um along the strap and at both edges and
# the middle across it.
set pad 16.0
set m9 [$tech findLayer M9]
foreach name {VDD VDD_Q VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            lappend straps($name) [list [um [$box xMin]] [um [$box xMax]]]
        }
    }
}

set handle [open $::env(BUMP_FILE)]
set bumps {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(VDD|VDD_Q|VSS),([0-9.]+),([0-9.]+)$} $line -> net x y]} {
        lappend bumps [list $net $x $y]
    }
}
close $handle
if {[llength $bumps] == 0} { error "no bumps in $::env(BUMP_FILE)" }

foreach name {VDD VDD_Q VSS} { set points($name) {} }
foreach bump $bumps {
    lassign $bump net x y
    set covered 0
    foreach strap $straps($net) {
        lassign $strap left right
        if {$right < $x - $pad / 2 || $left > $x + $pad / 2} continue
        set inside_left [expr {max($left, $x - $pad / 2) + 0.1}]
        set inside_right [expr {min($right, $x + $pad / 2) - 0.1}]
        foreach across [list $inside_left [expr {($inside_left + $inside_right) / 2}] $inside_right] {
            for {set step 0} {$step < 10} {incr step} {
                set along [expr {$y - $pad / 2 + 0.8 + 1.6 * $step}]
                lappend points($net) [format {["M9", %.3f, %.3f]} $across $along]
            }
        }
        incr covered
    }
    if {!$covered} { error "bump $net at ($x, $y) covers no M9 strap of its net" }
}

puts "# ferret_drs"
foreach name {VDD VDD_Q VSS} {
    puts "sources.$name = \["
    foreach {a b c d e} $points($name) {
        puts "    [join [lsearch -all -inline -not [list $a $b $c $d $e] {}] {, }],"
    }
    puts "\]"
}

# -----------------------------------------------------------------------------
# Partition: where the top's M8 straps cross its M7 pins
# -----------------------------------------------------------------------------

set upper "NULL"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ferret_upper"} { set upper $inst }
}
if {$upper eq "NULL"} { error "no ferret_upper instance" }
set origin_x [um [lindex [$upper getLocation] 0]]
set origin_y [um [lindex [$upper getLocation] 1]]
if {[$upper getOrient] ne "R0"} { error "partition not placed R0" }

set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set columns(VDD) {}
set columns(VSS) {}
foreach mterm [[$upper getMaster] getMTerms] {
    set name [$mterm getName]
    if {$name ni {VDD VSS}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $m7} continue
            lappend columns($name) [expr {$origin_x + ([um [$box xMin]] + [um [$box xMax]]) / 2}]
        }
    }
}

set upper_box [$upper getBBox]
foreach {pin net} {VDD VDD_Q VSS VSS} {
    set rows {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m8} continue
            if {[$box yMax] < [$upper_box yMin] || [$box yMin] > [$upper_box yMax]} continue
            lappend rows [list [um [$box yMin]] [um [$box yMax]]]
        }
    }
    set inner {}
    foreach column [lsort -real $columns($pin)] {
        foreach row [lsort -real -index 0 -unique $rows] {
            lassign $row bottom top
            foreach y [list [expr {$bottom + 0.3}] [expr {($bottom + $top) / 2}] [expr {$top - 0.3}]] {
                lappend inner [format {["M7", %.3f, %.3f]} [expr {$column - $origin_x}] [expr {$y - $origin_y}]]
            }
        }
    }
    if {[llength $inner] == 0} { error "no crossing of the top's $net M8 with the partition's $pin" }
    set partition($pin) $inner
}

puts "# ferret_upper"
foreach name {VDD VSS} {
    puts "sources.$name = \["
    foreach {a b c d e} $partition($name) {
        puts "    [join [lsearch -all -inline -not [list $a $b $c $d $e] {}] {, }],"
    }
    puts "\]"
}
