# =============================================================================
# readback.tcl  hand-off views of one level read as integration would
# =============================================================================

set platform $::env(PLATFORM_DIR)
set level    $::env(LEVEL)
set handoff  $::env(HANDOFF_DIR)
set corner   $::env(CORNER_NAME)
set mode     $::env(MODE)
set lower    [expr {[info exists ::env(LOWER)] ? $::env(LOWER) : {}}]
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$handoff/$level/$level.$mode.$corner.sdc"}]
set netlist  [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$handoff/$level/$level.v"}]
set run      "$level $mode $corner"

set failures {}
proc fail {message} {
    global failures run
    lappend failures $message
    puts "FAIL $run: $message"
}

# A read-back that stops early still ends in a block of its own
set summary_begun 0
proc finish {} {
    global failures run summary_begun
    if {!$summary_begun} { puts "\n== $run" }
    if {[llength $failures]} {
        foreach message $failures { puts "FAIL $run: $message" }
        exit 1
    }
    puts "PASS $run"
    exit 0
}

suppress_message STA 1212

# Unmatched names
# OpenSTA only warns where a name matches nothing, so every such warning is
# kept and fails the read-back at the end.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} { lappend ::unmatched $message }
    ::sta::sta_warn_plain $id $message
}

proc need {file} {
    if {![file exists $file]} {
        fail "missing $file"
        finish
    }
    return $file
}

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}
foreach block $lower {
    read_lef [need $handoff/$block/$block.lef]
}

# -----------------------------------------------------------------------------
# Timing views of one corner
# -----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
    foreach kind {AO OA SIMPLE INVBUF SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*] 0]
    }
}
foreach macro {fakeram7_256x34 fakeram7_256x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $lower {
    read_liberty [need $handoff/$block/${block}_$corner.lib]
}

# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------

read_verilog [need $netlist]
if {[catch {link_design $level} message]} {
    fail "link: $message"
    finish
}
if {[llength $unmatched]} {
    foreach message $unmatched { fail "link: $message" }
    finish
}

read_spef [need $handoff/$level/$level.$corner.spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { set unannotated 0 }

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

if {[catch {read_sdc [need $sdc]} message]} {
    fail "read_sdc: $message"
}
foreach message $unmatched { fail "unmatched in [file tail $sdc]: $message" }

sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]


# -----------------------------------------------------------------------------
# Worst slack
# -----------------------------------------------------------------------------

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "--" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set rows [list \
    [list setup all [worst max] [sta::endpoint_violation_count max]] \
    [list setup "from inputs" [worst max -from [all_inputs -no_clocks]] --] \
    [list setup "to outputs" [worst max -to [all_outputs]] --] \
    [list hold all [worst min] [sta::endpoint_violation_count min]] \
    [list hold "from inputs" [worst min -from [all_inputs -no_clocks]] --] \
    [list hold "to outputs" [worst min -to [all_outputs]] --]]

# -----------------------------------------------------------------------------
# Pins of the level's own views
# -----------------------------------------------------------------------------

# The abstract and the timing model must name the netlist's ports with their
# directions. Supply pins are in the abstract only.
set netlist_pins {}
foreach port [get_ports *] {
    dict set netlist_pins [get_full_name $port] [get_property $port direction]
}

read_lef [need $handoff/$level/$level.lef]
set master [[ord::get_db] findMaster $level]
set lef_pins {}
set supplies {}
set shaped {}
if {$master eq "NULL"} {
    fail "no macro $level in $level.lef"
} else {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            set shapes 0
            foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
            if {$shapes} {
                lappend shaped [$mterm getName]
            } else {
                fail "supply pin [$mterm getName] has no shape in $level.lef"
            }
            lappend supplies [$mterm getName]
            continue
        }
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}

# The timing model lists each bus beside its bits, and the supplies as plain
# inputs without arcs
read_liberty [need $handoff/$level/${level}_$corner.lib]
set names {}
foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    dict set names [get_name $pin] [get_property $pin direction]
}
set lib_pins {}
dict for {name direction} $names {
    if {$name in $supplies} continue
    if {![string match {*\[*} $name] && [llength [dict filter $names key "$name\\\[*"]]} continue
    dict set lib_pins $name $direction
}

set pins_match [expr {$master ne "NULL" && [llength $supplies] == [llength $shaped]}]
foreach {view pins} [list LEF $lef_pins Liberty $lib_pins] {
    set missing {}
    set extra {}
    set turned {}
    dict for {name direction} $netlist_pins {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend turned $name
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $netlist_pins $name]} { lappend extra $name }
    }
    if {[llength $missing]} { fail "$view lacks [llength $missing] ports, first [lindex $missing 0]" }
    if {[llength $extra]} { fail "$view has [llength $extra] pins the netlist lacks, first [lindex $extra 0]" }
    if {[llength $turned]} { fail "$view gives [llength $turned] ports another direction, first [lindex $turned 0]" }
    if {[llength $missing] || [llength $extra] || [llength $turned]} { set pins_match 0 }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set summary_begun 1
puts ""
puts "== $run"
puts "constraints    [file tail $sdc]"
puts "netlist        [file tail $netlist], linked, [llength [get_cells *]] instances"
puts "parasitics     [file tail $level.$corner.spef], $unannotated drivers unannotated"
if {$unannotated} {
    set listed [lsearch -all -inline -regexp [split $annotation "\n"] {^\s+\S}]
    foreach line [lrange $listed 0 9] { puts "  [string trim $line]" }
}
puts "pins           [dict size $netlist_pins] ports, LEF [dict size $lef_pins], Liberty [dict size $lib_pins]"
puts "supplies       [join $supplies {, }]"
puts "unmatched      [llength $unmatched]"
puts "check_setup    [expr {$setup_report eq {} ? {clean} : {see below}}]"
if {$setup_report ne ""} {
    foreach line [split $setup_report "\n"] { puts "  $line" }
}
puts ""
puts [format "%-6s %-12s %12s %10s" check paths "worst (ps)" failing]
foreach row $rows {
    puts [format "%-6s %-12s %12s %10s" {*}$row]
}
puts ""

# One line of the table that the read-back summary opens with
set line_format "%-12s %-9s %-6s %5s %5s %-7s %-6s %8s %8s %8s %8s %8s %8s  %s"
puts [format "HEAD $line_format" level mode corner unann unmat setup pins \
    "setup" "in" "out" "hold" "in" "out" verdict]
puts [format "ROW  $line_format" $level $mode $corner $unannotated [llength $unmatched] \
    [expr {$setup_report eq {} ? {clean} : {listed}}] \
    [expr {$pins_match ? {match} : {differ}}] \
    {*}[lmap row $rows { lindex $row 2 }] [expr {[llength $failures] ? {FAIL} : {PASS}}]]
set reported [split $setup_report "\n"]
foreach line [lrange $reported 0 9] {
    puts "NOTE $level $mode $corner, check_setup: [string trim $line]"
}
if {[llength $reported] > 10} {
    puts "NOTE $level $mode $corner, check_setup: [expr {[llength $reported] - 10}] more lines in the run's log"
}
puts ""
finish
