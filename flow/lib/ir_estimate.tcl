# ============================================================================
# ir_estimate.tcl : static drop of a block's grid before routing
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------------
# Macros and hardened blocks have no power in their views, so each instance
# is given its figure in mW by master name. Standard cells keep Liberty's
# power at the default activity.
foreach {master milliwatts} $::env(IR_MACRO_MW) {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
      incr count
    }
  }
  utl::info FLW 991 "$count instances of $master at $milliwatts mW"
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
# Every M9 strap of the grid is a feed point, as the chip's bump layer joins
# it along its length.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL \
    -error_file $::env(IR_REPORT)/ir_$net.rpt -voltage_file $::env(IR_REPORT)/ir_$net.csv
}
