# =============================================================================
# pdn.tcl  ferret_upper power grid from rails to M7 straps
# =============================================================================

source flow/scripts/setup.tcl

read_db $level_dir/floorplan.odb

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# The partition's own nets. At the top its VDD pins join VDD_Q.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The M7 straps are the partition's supply pins, for the top's M8 to land on.
# Offsets count from the core, which starts 0.54 um inside the west edge, so
# the pins stand where the top's grid expects them. M5 is nearly twice the top's
# width, the nearest the layer allows, because the SRAM columns draw their
# current through it.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Every cell stands in the channel between the link and cursor columns
# (x = 25.13 to 39.20 um), and the rails reach M5 only there. The offset puts
# three M5 pairs across it with 1.3 to 1.8 um of rail beyond the outer ones.
# At an offset of 0.3 the first pair stood 3 um into the channel, and the
# clock and port buffers at its west end dropped 0.47% through the rails.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4  -offset 4.32

# M6 one width step above the top's, because the SRAM current runs along it
# from the M5 straps over the macros to the M7 pins. A second M6 pair in
# each pitch left global routing with overflow.
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 5.4  -offset 0.513

# An M7 pair in every M5 and M6 pitch, since the width table stops M7 at
# 0.544 um: 13 VDD and 14 VSS straps where there were 7 of each. Each strap
# and each via array to the top's M8 then carries about half the current, and
# M6 runs half as far to a strap. The partition's signals stop at M6, so M7
# is free for the grid.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 1.46

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock V6 arrays stand 34 nm apart against the 45 nm that the DRC deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------

# Macro supply pins are M4 rails, reached from the M5 straps above them
define_pdn_grid -name sram -macro -cells [list $link_macro $cursor_macro] \
    -orient $macro_orientations -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage pdn
