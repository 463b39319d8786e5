# ============================================================================
# route_trial.tcl : global route of a placed block, overflow and timing
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router gets the flow's 30 congestion iterations and goes on through
# overflow, so that the report shows where the overflow lies.
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(TRIAL_REPORT)/congestion.rpt
write_guides $::env(TRIAL_REPORT)/route.guide

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(TRIAL_REPORT)/routed_timing.txt
report_tns
report_wns
