# ============================================================================
# scan_stitch.tcl : stitch scan chains by location
# ============================================================================

# The flops are cut into horizontal bands of equal count, one band a chain.
# A chain enters at the east edge, runs west along the upper half of its
# band and returns east along the lower half, so both of its ports stay on
# the pin edge. SDFH has only QN, so the data inverts at every stage.
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set chain_length [expr {int(ceil(double($total) / $chains))}]
if {$chain_length > 1000} {
  utl::warn FLW 921 "$total scan flops in $chains chains give $chain_length a chain, over 1000"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set band  [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half  [expr {[llength $band] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order [concat $upper $lower]

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low, and its tie cell is then left without a load.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 922 "Chain $chain: [llength $order] flops."
}
