# ============================================================================
# hier_flat_tight.sdc : flat timing case at a period it misses
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 60 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set_input_delay  -clock core_clk -max 375 [get_ports din]
set_input_delay  -clock core_clk -min 100 [get_ports din]
set_output_delay -clock core_clk -max 375 [get_ports dout]
set_output_delay -clock core_clk -min 0   [get_ports dout]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
