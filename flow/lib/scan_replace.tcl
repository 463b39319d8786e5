# ============================================================================
# scan_replace.tcl : swap flops for their SDFH scan twins
# ============================================================================

# ASAP7's scan_replace leaves the flops alone, so each DFFHQN is rebuilt as
# the SDFH of the same drive and flavour, under the same name and nets. Until
# the chains are stitched, SI takes the flop's own QN, which keeps the cell
# in its state during shift and adds no timing loop.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "no scan_en net to drive the scan flops"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFLQN* $master_name]} {
    utl::error FLW 912 "[$inst getName] is a falling-edge flop without a scan twin"
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
    continue
  }

  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 913 "Swapped $swapped flops for scan flops."
