# =============================================================================
# ferret_drs.common.sdc  drivers, loads, derates and crossings of the top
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

# The timing model for integration is written without a driver on the clocks,
# because write_timing_model adds that driver's delay to every arc.
if {![info exists ::ferret_timing_model]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk pm_clk}]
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

# -----------------------------------------------------------------------------
# Crossings between core_clk and pm_clk
# -----------------------------------------------------------------------------

set crossing_bound 1111

# The clocks are asynchronous, and every crossing lands on a two-flop
# synchronizer. Hold is not a property of such a crossing, and the setup
# bound keeps the wire from the launching register short.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pm_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pm_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pm_clk]
set_false_path -hold -from [get_clocks pm_clk] -to [get_clocks core_clk]

# pm_q_on_ack comes from the board regulator with no clock and enters through
# a synchronizer in the pm_clk domain. The zero input delay only makes the
# timer start paths at the port, and the bound replaces the pm_clk period.
set_input_delay 0 -clock pm_clk [get_ports pm_q_on_ack]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports pm_q_on_ack]
set_false_path -hold -from [get_ports pm_q_on_ack]
