# =============================================================================
# global_place.tcl  scan flop swap and timing-driven global placement
# =============================================================================

source flow/scripts/setup.tcl

read_db $level_dir/pdn.odb
read_views SS
read_constraints $::env(FUNC_SDC)
set_parasitics

# One tie cell for each load of the synthesized ties, placed next to it
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# Every plain flop becomes the scan flop of its drive strength, with SE and SI
# on a tie cell of its own until the chains are stitched. The pm_q_on_req
# register stays plain, because the rail request must never shift.
set scan_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set tie_low [find_master TIELOx1_ASAP7_75t_L]
set swapped 0

# A scan twin has two more pins, so odb can't swap the master in place. The
# flop is rebuilt under its own name with the same connections and in the
# same placement group.
foreach inst [[block] getInsts] {
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt]} continue
    if {![dict exists $scan_map $kind]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} continue

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create [block] [find_master "[dict get $scan_map $kind]_ASAP7_75t_$vt"] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    set tie [odb::dbInst_create [block] $tie_low scan_tie_$swapped]
    set net [odb::dbNet_create [block] scan_tie_$swapped]
    [$tie findITerm L] connect $net
    [$scan_flop findITerm SE] connect $net
    [$scan_flop findITerm SI] connect $net
    if {$group ne "NULL"} {
        $group addInst $scan_flop
        $group addInst $tie
    }
    incr swapped
}
puts "scan flops: $swapped"

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_connect

# Synthesis buffers go, so that timing-driven placement buffers by distance.
# Ports get their buffers now, so that they are placed with the logic.
remove_buffers
buffer_ports
if {$level eq "ferret_drs"} {
    place_clamps_at_pins
    insert_partition_input_drivers
}

if {$::env(GLOBAL_TIMING_DRIVEN)} {
    global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
} else {
    global_placement -density 0.6 -pad_left 1 -pad_right 1
}

# The clamps are legalized with the other cells. Left fixed off the rows,
# they fail the supply gate's connectivity check on this database.
if {$level eq "ferret_drs"} {
    set_clamp_status PLACED
    set_input_driver_status PLACED
}

# Cells added since the grid need their supply pins joined
global_connect

save_stage global
