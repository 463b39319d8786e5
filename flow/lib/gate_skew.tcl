# ============================================================================
# gate_skew.tcl : later clock for clock gates that miss enable setup
# ============================================================================

# The tree builder clocks a gate well ahead of the registers, so an enable
# that comes from a late port misses the gate's setup check by more than
# any repair of its logic can win. A buffer is put in front of the clock
# pin of each such gate, up to GATE_SKEW_STEPS in all, which moves the gate
# and its registers later. Timing repair afterwards sees what that costs.
set steps  $::env(GATE_SKEW_STEPS)
set buffer $::env(GATE_SKEW_BUFFER)
set block  [ord::get_db_block]

for {set step 1} {$step <= $steps} {incr step} {
  estimate_parasitics -placement
  set late {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
      if {$slack < 0} {
        lappend late $inst
      }
    }
  }
  if {[llength $late] == 0} {
    break
  }
  foreach inst $late {
    set clock_pin [get_pins "[$inst getName]/CLK"]
    lassign [$inst getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  utl::info FLW 925 "Gate clock step $step: [llength $late] clock gates delayed."
}
