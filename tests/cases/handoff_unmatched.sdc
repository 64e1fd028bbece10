# =============================================================================
# handoff_unmatched.sdc  partition budget on a port it lacks
# =============================================================================

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_propagated_clock [all_clocks]

# The partition's row port is link_read_row
set_input_delay -clock core_clk -max 880 [get_ports link_read_address]
set_input_delay -clock core_clk -min 157 [get_ports link_read_address]
