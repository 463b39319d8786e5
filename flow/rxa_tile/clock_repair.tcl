# ============================================================================
# clock_repair.tcl : banks on the register tree, repair against the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# Each bank takes the leaf net of the nearest tree buffer that drives
# registers of its own clock, so it is clocked with the registers around it.
proc root_net {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $source
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr registers
    }
  }
  if {$registers} {
    lassign [$inst getLocation] x y
    lappend leaves [list $net [root_net $net] $x $y]
  }
}

foreach entry $::bank_clocks {
  lassign $entry bank clock
  set pin [$bank findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net root x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$root eq $clock && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1003 "no leaf of $clock near bank [$bank getName]"
  }
  $pin connect $best
  utl::info FLW 1004 [format "Bank %s clocked from %s, %.1f um from its pin." \
    [$bank getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The stream and AHB budgets follow the mean clock arrival at the
# registers, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# Repair buffers come without supply connections.
global_connect

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
