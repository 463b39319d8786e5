# ============================================================================
# rxa_partition_flow.sdc : partition constraints that the flow repairs to
# ============================================================================
# The functional constraints with scan_en and test_mode left free. Under
# case analysis the flow neither buffers scan_en (3,974 scan flops, 4.86 pF
# at the pin in run C9) nor times the scan chains, so shift-mode hold got no
# repair. Left free, scan_en is buffered as any other input and every chain
# link is repaired for hold at the fast corner. Sign-off reads the functional
# and shift constraints, which hold both pins by case analysis.
source $::env(PARTITION_FUNC_SDC)

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both pins are held for the whole of a mode, so their trees get the whole
# cycle. With the budget of a registered input (637 ps), the test_mode path
# to the clock gates, whose clock comes early, and the scan_en tree missed
# by up to 95 ps after the tree (run C10), which no repair could mend.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# The scan ports are timed here within the functional budgets, tighter than
# the shift mode's, so that the flow repairs hold from scan_in and to
# scan_out as well.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set_input_delay  {*}$core_outside -max 637 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 587 [get_ports scan_out*]
