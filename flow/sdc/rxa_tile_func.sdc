# ============================================================================
# rxa_tile_func.sdc : tile constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 937 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# fab_clk
# ----------------------------------------------------------------------------
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The register handshake holds address, direction and data stable in the
# fabric domain while its request level is synchronised into the core
# domain. One core period bounds the skew between the held bits and the
# request, so the core never samples a word in change.
set_max_delay 937 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Synchroniser inputs have no hold requirement against the other clock.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The acknowledge level, the read data held behind it and the run-end and
# core reset levels cross into the fabric domain. One core period bounds
# them, well inside the two fabric cycles of their synchronisers.
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Synchroniser inputs have no hold requirement against the other clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# core_rst_n is asynchronous. It clears the core domain's reset
# synchroniser and is sampled as the AHB slave's core-ready level by a
# two-flop synchroniser on fab_clk. One core period bounds both paths.
set_max_delay 937 -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous reset input has no hold requirement.
set_false_path -hold -from [get_ports core_rst_n]

# fab_rst_n is asynchronous and reaches only its domain's synchroniser,
# which one fabric period bounds.
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n]
# An asynchronous reset input has no hold requirement.
set_false_path -hold -from [get_ports fab_rst_n]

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
# Functional mode: scan shift off and clock gates under their own enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Load and readout streams
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 375 [get_ports {in_valid in_data* in_last out_ready}]
set_input_delay  {*}$core_outside -min 0   [get_ports {in_valid in_data* in_last out_ready}]
set_output_delay {*}$core_outside -max 375 [get_ports {in_ready out_valid out_data* out_last}]
set_output_delay {*}$core_outside -min 0   [get_ports {in_ready out_valid out_data* out_last}]

# ----------------------------------------------------------------------------
# AHB-Lite
# ----------------------------------------------------------------------------
set fabric_outside [at_mean_arrival fab_clk]

set ahb_inputs [get_ports {fab_hsel fab_haddr* fab_htrans* fab_hwrite fab_hsize* fab_hburst* fab_hprot* fab_hwdata* fab_hready}]
set ahb_outputs [get_ports {fab_hreadyout fab_hrdata* fab_hresp fab_irq}]

set_input_delay  {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry no functional data. Their timing is checked in the shift
# mode, so here they only get the shift budget and no functional check.
# The last chain shifts on fab_clk and every other chain on core_clk.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set fabric_scan_input  [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_output [get_ports "scan_out\[$fabric_chain\]"]

set_input_delay  {*}$core_outside   -max 3000 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside   -min 0    [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside   -max 3000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside   -min 0    [get_ports $core_scan_outputs]
set_input_delay  {*}$fabric_outside -max 3000 $fabric_scan_input
set_input_delay  {*}$fabric_outside -min 0    $fabric_scan_input
set_output_delay {*}$fabric_outside -max 3000 $fabric_scan_output
set_output_delay {*}$fabric_outside -min 0    $fabric_scan_output

# Scan data is not used while scan_en is low.
set_false_path -from [get_ports scan_in*]
# Scan outputs are not read while scan_en is low.
set_false_path -to [get_ports scan_out*]
