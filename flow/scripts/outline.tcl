# =============================================================================
# outline.tcl  core outline and partition box
# =============================================================================

source flow/floorplan_settings.tcl

set platform $env(FLOW_HOME)/platforms/asap7
set out_file $env(OUTLINE_FILE)

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# -----------------------------------------------------------------------------
# Cell sizes from LEF
# -----------------------------------------------------------------------------

set lef_files [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
lappend lef_files $platform/lef/$link_macro.lef $platform/lef/$cursor_macro.lef
foreach lef $lef_files {
    set handle [open $lef]
    set master ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} { set master $name }
        if {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            set size($master) [list $width $height]
        }
    }
    close $handle
}

# -----------------------------------------------------------------------------
# Synthesized cells
# -----------------------------------------------------------------------------

# Count the cell types listed after the design hierarchy in the yosys report,
# and size them by their LEF.
proc synthesized {report} {
    global size
    set handle [open $report]
    set text [read $handle]
    close $handle
    set summary [string range $text [string last "=== design hierarchy ===" $text] end]
    set result [dict create cells 0 cell_area 0.0 macros 0 macro_area 0.0]
    foreach line [split $summary "\n"] {
        if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)\s*$} $line -> count master]} continue
        if {![info exists size($master)]} continue
        lassign $size($master) width height
        set area [expr {$count * $width * $height}]
        if {[string match fakeram* $master]} {
            dict incr result macros $count
            dict set result macro_area [expr {[dict get $result macro_area] + $area}]
        } else {
            dict incr result cells $count
            dict set result cell_area [expr {[dict get $result cell_area] + $area}]
        }
    }
    if {[dict get $result cells] == 0} { error "no cells read from $report" }
    return $result
}

# Area of every instance of a module from the design hierarchy of the yosys
# report, whose first table gives each module's own cells. Uniquified modules
# are named MODULE$PATH.
proc module_area {report module} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set hierarchy [string range $text [string last "=== design hierarchy ===" $text] end]
    set second [string first "+----------Count" $hierarchy [expr {[string first "+----------Count" $hierarchy] + 1}]]
    set own [string range $hierarchy 0 $second]
    set area 0.0
    foreach line [split $own "\n"] {
        if {[regexp {^\s+\d+\s+(\S+)\s+(\S+)\s*$} $line -> value name] && [string match "$module\$*" $name]} {
            set area [expr {$area + $value}]
        }
    }
    return $area
}

set upper [synthesized $env(UPPER_STAT)]
set top   [synthesized $env(TOP_STAT)]

# -----------------------------------------------------------------------------
# Core
# -----------------------------------------------------------------------------

set row_height 0.27
set site_width 0.054

set placed_area [expr {[dict get $upper cell_area] + [dict get $upper macro_area] \
                     + [dict get $top cell_area] + [dict get $top macro_area]}]
set core_area [expr {$placed_area / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]

# Two cursor macros stand in each level's cursor column, flush with the
# north and south edges of the partition's core, a row inside its die.
lassign $size($cursor_macro) cursor_width cursor_height
lassign $size($link_macro) link_width link_height
set column_height [expr {max(2 * $cursor_height, 4 * $link_height) + 2 * $row_height}]
if {$core_height < $column_height} { set core_height $column_height }

set core_height [snap_up $core_height $row_height]
set core_width  [snap_up [expr {$core_area / $core_height}] $site_width]
if {[info exists frozen_core_height]} {
    set core_height $frozen_core_height
    set core_width  $frozen_core_width
}

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

# West to east: link channel with the pins, L4 to L7, cursor channel, C2 and
# C3. Its cells must fit the two channels at no more than the pocket density.
set upper_width [expr {$upper_link_channel + $link_width + $upper_cursor_channel + $cursor_width}]
set upper_width [snap_up $upper_width $site_width]
set channel_area [expr {($upper_link_channel + $upper_cursor_channel - 3 * $macro_halo) * $core_height}]
set upper_density [expr {[dict get $upper cell_area] / $channel_area}]
if {$upper_density > $pocket_density} {
    error "partition cells fill [format %.0f [expr {100 * $upper_density}]]% of its channels"
}

# The partition's west edge lands on the 8.64 um grid of tracks and rows, so
# the core grows by up to one step to the east.
set core_x0 $die_margin
set core_y0 $die_margin
set upper_x [snap_up [expr {$core_x0 + $core_width - $upper_width}] $die_margin]
set core_width [expr {$upper_x + $upper_width - $core_x0}]

# -----------------------------------------------------------------------------
# List file pocket
# -----------------------------------------------------------------------------

# Between the top's link banks and the partition: the tenant list file, the
# bank units of L0 to L3 and the isolation clamps
set pocket_area [expr {[module_area $env(TOP_STAT) ferret_tenant_lists] \
                     + [module_area $env(TOP_STAT) ferret_link_bank] \
                     + [module_area $env(TOP_STAT) ferret_iso_clamp]}]
set pocket_width [expr {$pocket_area / ($core_height * $pocket_density) + 2 * $macro_halo}]
set pocket_width [snap_up [expr {max($pocket_width, $row_min + 2 * $macro_halo)}] $site_width]

set outline [dict create \
    core_width   [format %.3f $core_width] \
    core_height  [format %.3f $core_height] \
    die_width    [format %.3f [expr {$core_width + 2 * $die_margin}]] \
    die_height   [format %.3f [expr {$core_height + 2 * $die_margin}]] \
    core_x0      [format %.3f $core_x0] \
    core_y0      [format %.3f $core_y0] \
    upper_x      [format %.3f $upper_x] \
    upper_y      [format %.3f $core_y0] \
    upper_width  [format %.3f $upper_width] \
    upper_height [format %.3f $core_height] \
    pocket_width [format %.3f $pocket_width] \
    pocket_area  [format %.1f $pocket_area] \
    upper_cells      [dict get $upper cells] \
    upper_cell_area  [format %.1f [dict get $upper cell_area]] \
    upper_macro_area [format %.1f [dict get $upper macro_area]] \
    top_cells        [dict get $top cells] \
    top_cell_area    [format %.1f [dict get $top cell_area]] \
    top_macro_area   [format %.1f [dict get $top macro_area]] \
    utilization  [format %.4f [expr {$placed_area / ($core_width * $core_height)}]]]

# The file keeps its date when nothing changed, so the floorplans downstream
# are not run again
set text "# Written by flow/scripts/outline.tcl\n"
dict for {key value} $outline {
    append text [format "set outline(%-16s %s\n" "$key)" $value]
}
set old ""
if {[file exists $out_file]} {
    set handle [open $out_file]
    set old [read $handle]
    close $handle
}
if {$text ne $old} {
    set handle [open $out_file w]
    puts -nonewline $handle $text
    close $handle
}

dict for {key value} $outline { puts [format "%-16s %s" $key $value] }
