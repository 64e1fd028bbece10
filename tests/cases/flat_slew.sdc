# =============================================================================
# flat_slew.sdc  clock and port budgets of the flat slew case
# =============================================================================

source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_input_delay  -clock core_clk 100 [get_ports row_in]
set_output_delay -clock core_clk 100 [get_ports data_out]
