# =============================================================================
# pdn.tcl  ferret_drs power grid, rails to M9, with VDD_Q for the partition
# =============================================================================

source flow/scripts/setup.tcl

read_db $level_dir/floorplan.odb

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set upper [lindex [instances_of $upper_master] 0]
set upper_name [$upper getName]

# The partition's own VDD is the switched rail VDD_Q at this level
add_global_connection -net VDD_Q -inst_pattern "^[string map {. \\. [ \\[ ] \\]} $upper_name]\$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_Q

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 runs across both areas with all three nets, which also joins the
# ground of the partition to the top's in metal. The sign-off grid analysis
# gives M8 and M9 the sheet resistance of M7, and the layers take 2 um at
# most, so the straps come dense: M8 covers 55% of its area, and M9 has six
# pairs to a bump pitch.
set strap_width   2.0
set strap_spacing 1.6
set m8_pitch      10.8
set strap_pitch   [expr {$bump_pitch / 6.0}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $m8_pitch -offset 4.0 -nets {VDD VSS VDD_Q}

# M9 carries VDD and VSS over the always-on area and VDD_Q and VSS over the
# partition. One pair in six is centred under a column of the bump array, so
# that a bump lands within a strap width of its position.
set pair [expr {$strap_width + $strap_spacing}]
set first_pair [expr {fmod([bump_column_x0] - $outline(core_x0), $strap_pitch) - $pair / 2}]
set upper_offset [expr {$outline(upper_x) - $outline(core_x0)}]
set upper_first [expr {$first_pair + ceil(($upper_offset - $first_pair) / $strap_pitch) * $strap_pitch}]
set always_on_pairs [expr {int(($upper_offset - $first_pair - $pair - $strap_width) / $strap_pitch) + 1}]
set upper_pairs [expr {int(($outline(upper_x) + $outline(upper_width) - $outline(core_x0) - $upper_first - $pair - $strap_width) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $first_pair -number_of_straps $always_on_pairs -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $upper_first -number_of_straps $upper_pairs -nets {VDD_Q VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays break the deck's cut spacing on V6 and V8. V7 gets its
# pitch too: 78 nm is the densest that its 46 nm cut spacing allows, 26 by 7
# cuts where a 2 um M8 crosses a 0.544 um M7.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# SRAM macros and partition
# -----------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells [list $link_macro $cursor_macro] \
    -orient $macro_orientations -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# The partition's M7 straps are its supply pins, joined from M8 above with
# a full via array at every crossing
define_pdn_grid -name upper -macro -cells $upper_master \
    -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid upper -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

save_stage pdn
