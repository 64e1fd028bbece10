# =============================================================================
# ferret_upper.func.sdc  partition, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode, scan and test overrides off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/ferret_upper.common.sdc

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Link prefetch path, unregistered at the boundary. Of the 1078 ps left after
# uncertainty, the top takes 700 ps up to the row pins and 620 ps after the
# read data pins, as the floorplan datasheet, section 4, derives. The link
# writes leave the top's write queue registers through one decode, so the
# top takes 600 ps of them, as it does of the cursor traffic.
# The 30 ps minimum is the top's share of SRAM address hold. Every link input
# leaves a top register through its output buffer, which takes longer than
# that at FF, and the top checks the pins against this block's hold arcs.
set link_reads   [get_ports link_read_* -filter "direction == input"]
set link_writes  [get_ports link_write* -filter "direction == input"]
set link_inputs  [concat $link_reads $link_writes]
set link_outputs [get_ports link_* -filter "direction == output"]
set_input_delay  {*}$outside -max 700 $link_reads
set_input_delay  {*}$outside -max 600 $link_writes
set_input_delay  {*}$outside -min 30  $link_inputs
set_output_delay {*}$outside -max 620 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# Cursor traffic, reset, memory BIST and scan, registered on both sides
set registered_inputs  [get_ports {cursor_* upper_rst_n mbist_* scan_*} -filter "direction == input"]
set registered_outputs [get_ports {cursor_* mbist_* scan_*} -filter "direction == output"]
set_input_delay  {*}$outside -max 600 $registered_inputs
set_input_delay  {*}$outside -min 0   $registered_inputs
set_output_delay {*}$outside -max 600 $registered_outputs
set_output_delay {*}$outside -min 0   $registered_outputs
