# =============================================================================
# gates.tcl  CI gates on a placed level: constraints, macros and supplies
# =============================================================================

source flow/scripts/setup.tcl

set stage $::env(STAGE)
set check $::env(CHECK)

read_db $level_dir/$stage.odb
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

# A name that matches nothing stops read_constraints. check_setup must find
# no unconstrained endpoint and no unclocked register.
if {$check eq "constraints"} {
    read_views SS
    read_constraints $::env(SDC)

    sta::redirect_string_begin
    check_setup -verbose
    set report [sta::redirect_string_end]
    puts $report

    # Scan outputs have no path until the chains are stitched, as in the
    # early sign-off run, so they are listed but not counted.
    set unconstrained {}
    set listed 0
    set listing 0
    foreach line [split $report "\n"] {
        if {[regexp {unconstrained endpoints?\.} $line]} { set listing 1; continue }
        if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            incr listed
            if {[string match scan_out* $name]} {
                puts "not judged before stitching: $name"
            } else {
                lappend unconstrained $name
            }
            continue
        }
        set listing 0
    }
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count
    if {[info exists count] && $count > $listed} {
        fail "$::env(MODE): $count unconstrained endpoints, $listed of them listed"
    } elseif {[llength $unconstrained]} {
        fail "$::env(MODE): [llength $unconstrained] unconstrained endpoints"
    }
    if {[regexp {There (?:are|is) (\d+) unclocked register} $report -> count] && $count > 0} {
        fail "$::env(MODE): $count unclocked registers"
    }
}

# -----------------------------------------------------------------------------
# Macros and supplies
# -----------------------------------------------------------------------------

if {$check eq "physical"} {
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set core [[block] getCoreArea]

    # Legal macros: placed, inside the core, on the site grid in x and the M4
    # tracks in y, not turned by 90 degrees, and clear of each other. A macro
    # mirrored in y stands half a track pitch lower, which puts its pins on
    # the tracks.
    set macros {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        set bbox [$inst getBBox]
        lassign [$inst getLocation] x y
        if {![$inst isPlaced]} { fail "$name is not placed" }
        if {[$inst getOrient] ni $macro_orientations} { fail "$name is turned [$inst getOrient]" }
        set track_y [expr {[$inst getOrient] in {MX R180} ? $y + [dbu 0.024] : $y}]
        if {$x % $grid || $y % $grid || $x % [dbu 0.054] || $track_y % [dbu 0.048]} {
            fail "$name at ([microns $x], [microns $y]) is off grid"
        }
        if {[$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin] \
                || [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set box [$other getBBox]
            if {[$bbox xMin] < [$box xMax] && [$box xMin] < [$bbox xMax] \
                    && [$bbox yMin] < [$box yMax] && [$box yMin] < [$bbox yMax]} {
                fail "$name overlaps [$other getName]"
            }
        }
    }
    puts "macros checked: [llength $macros]"

    # Every supply pin of every instance on a supply net
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                incr open
                if {$open <= 20} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { fail "$open supply pins on no supply net" }

    # Every supply net reaches its instances through the grid. Cells off
    # the rows after global placement touch no rail yet, so there only the
    # fixed instances (macros, taps, the partition) are held to it.
    set grid_args {}
    if {$stage eq "global"} { set grid_args -floorplanning }
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
            fail "grid of [$net getName]: $message"
        }
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "$level $stage $check: [llength $failures] failures"
    exit 1
}
puts "$level $stage $check: passed"
