# =============================================================================
# ferret_upper.common.sdc  drivers, loads and derates of the partition
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# A timing model is written without drivers on its inputs: write_timing_model
# counts an input's driving cell into that input's setup and hold arcs, which
# made the partition's fast view read hold at its inputs up to 10.9 ps better
# than its netlist does (run R30, design review IF-8). The level above puts
# its own drivers there, and the arcs' tables take their slew.
if {![info exists ::ferret_timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# The timing model for the top is written without a driver on the clock,
# because write_timing_model adds that driver's delay to every arc. Its clock
# port takes instead the slew that the top's tree delivers at u_upper/core_clk
# (run R26, rise and fall in ps). An ideal edge there makes the first clock
# buffer 12 ps fast at SS in every clock-to-output arc and every check.
if {![info exists ::ferret_timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
} else {
    set clock_slew [dict get {SS {44 42} TT {39 38} FF {37 37}} $::ferret_timing_model]
    set_input_transition -rise [lindex $clock_slew 0] [get_ports core_clk]
    set_input_transition -fall [lindex $clock_slew 1] [get_ports core_clk]
}

set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
