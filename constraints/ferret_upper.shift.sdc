# =============================================================================
# ferret_upper.shift.sdc  partition, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift with test overrides on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ferret_upper.common.sdc

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The link inputs keep the top's 30 ps share of SRAM address hold, as in
# func, since the same top registers drive them in shift
set link_inputs  [get_ports link_* -filter "direction == input"]
set other_inputs [get_ports -filter "direction == input" {cursor_* upper_rst_n test_mode scan_* mbist_*}]
set_input_delay  {*}$outside -max 4000 [concat $link_inputs $other_inputs]
set_input_delay  {*}$outside -min 30   $link_inputs
set_input_delay  {*}$outside -min 0    $other_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
