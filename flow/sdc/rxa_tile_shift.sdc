# ============================================================================
# rxa_tile_shift.sdc : tile constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# fab_clk
# ----------------------------------------------------------------------------
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The tester runs both clocks from unrelated sources. The chains stay within
# one domain, so the functional crossings only need the bound of one shift
# period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Synchroniser inputs have no hold requirement against the other clock.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Same bound in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Synchroniser inputs have no hold requirement against the other clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The coupling bank and the field macro have a typical view only, so their
# arcs get the wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode: every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive through the shift, so each is a
# constant here. Timed as data, core_rst_n met no hold at the first stage
# of a synchroniser (-138.5 ps at SS in T35). It feeds the core reset
# synchroniser and the core-ready synchroniser on fab_clk, and the
# functional mode excepts it as an asynchronous input to both.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fab_rst_n]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# Chains 0 to 31 shift on core_clk and chain 32 on fab_clk.
set core_inputs  {core_rst_n in_valid in_data* in_last out_ready}
set core_outputs {in_ready out_valid out_data* out_last}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend core_inputs  "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs  [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]

set_input_delay  {*}$core_outside -max 3000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Fabric clock ports
# ----------------------------------------------------------------------------
set fabric_outside [at_mean_arrival fab_clk]

set fabric_inputs [get_ports {fab_rst_n fab_hsel fab_haddr* fab_htrans* fab_hwrite fab_hsize* fab_hburst* fab_hprot* fab_hwdata* fab_hready scan_in[32]}]
set fabric_outputs [get_ports {fab_hreadyout fab_hrdata* fab_hresp fab_irq scan_out[32]}]

set_input_delay  {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0    $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0    $fabric_outputs
