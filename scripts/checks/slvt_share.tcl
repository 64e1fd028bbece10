# =============================================================================
# slvt_share.tcl  SLVT share of the logic cells of each level
# =============================================================================

# DESIGNS holds one "level path" pair for each level, a database or a DEF.
# Logic cells are every standard cell but taps, fillers and decaps, so ties,
# buffers and flops count. Macros and the partition's block are left out.
set limit_pct 28.0

set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_256x34.lef $platform/lef/fakeram7_256x256.lef

set total_slvt  0
set total_logic 0
set failures    0
set summary     {}

foreach {level design} $::env(DESIGNS) {
    if {![file exists $design]} {
        error "$level: $design does not exist"
    }

    # Each database in a session database of its own. A DEF, read over the
    # kit's LEFs, takes the session's main database.
    if {[file extension $design] eq ".def"} {
        if {[ord::get_db_block] ne "NULL"} {
            error "$level: only one DEF can be read in a run"
        }
        foreach lef $lefs { read_lef $lef }
        read_def $design
        set block [ord::get_db_block]
    } else {
        set db [odb::dbDatabase_create]
        odb::read_db $db $design
        set block [[$db getChip] getBlock]
    }

    # Counts by master type
    set slvt    0
    set logic   0
    set skipped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isBlock] || ![string match CORE* $type]} continue
        if {$type in {CORE_WELLTAP CORE_SPACER}} {
            incr skipped
            continue
        }
        incr logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$logic == 0} {
        error "$level: no logic cells in $design"
    }

    set share [expr {100.0 * $slvt / $logic}]
    puts [format "%-14s %7d SLVT of %7d logic cells  %5.1f%%  (%d taps, fillers and decaps left out)" \
        $level $slvt $logic $share $skipped]
    if {$share > $limit_pct} {
        incr failures
        puts [format "FAIL slvt: %s at %.1f%%, above %.0f%%" $level $share $limit_pct]
    }
    lappend summary [format "%s %.1f%%" $level $share]
    incr total_slvt  $slvt
    incr total_logic $logic
}

# Both levels together
set share [expr {100.0 * $total_slvt / $total_logic}]
puts [format "%-14s %7d SLVT of %7d logic cells  %5.1f%%" combined $total_slvt $total_logic $share]
if {$share > $limit_pct} {
    incr failures
    puts [format "FAIL slvt: combined at %.1f%%, above %.0f%%" $share $limit_pct]
}
lappend summary [format "combined %.1f%%" $share]

puts [format "SLVT share %s of logic cells, limit %.0f%%" [join $summary {, }] $limit_pct]
if {$failures} {
    exit 1
}
