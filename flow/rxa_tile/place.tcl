# ============================================================================
# place.tcl : tile scan chains by clock domain, after placement
# ============================================================================

# Chains 24 to 27 take the core domain's flops and chain 28 the fabric's.
# A flop's domain is the clock port that its clock net reaches through
# buffers, inverters and clock gates. Within a domain the flops are cut into
# bands of equal count from west to east, one band a chain. A chain snakes
# north and south through stripes 3 um wide, so its links stay short and it
# crosses the gap over the west partitions only once. SDFH has only QN, so
# the data inverts at every stage.
set block [ord::get_db_block]

proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set source [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set source [[$driver findITerm A] getNet]
        }
      }
    }
    set net $source
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------
set domains      {core_clk {24 25 26 27} fab_clk {28}}
set stripe_width [expr {3 * [$block getDbUnitsPerMicron]}]
set flops [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    utl::error FLW 981 "scan flop [$inst getName] is clocked from '$port', not core_clk or fab_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
foreach {port chains} $domains {
  set members [lsort -integer -index 1 [dict get $flops $port]]
  set total   [llength $members]
  set length  [expr {int(ceil(double($total) / [llength $chains]))}]
  if {$length > 1000} {
    utl::warn FLW 982 "$total $port scan flops in [llength $chains] chains give $length a chain, over 1000"
  }

  set first 0
  foreach chain $chains {
    set band  [lrange $members $first [expr {$first + $length - 1}]]
    set first [expr {$first + $length}]
    set stripes {}
    foreach entry $band {
      lassign $entry inst x y
      set stripe [expr {$x / $stripe_width}]
      lappend stripes [list $inst $stripe [expr {$stripe % 2 ? -$y : $y}]]
    }
    set order [lsort -integer -index 1 [lsort -integer -index 2 $stripes]]

    # A chain must not end on a synchroniser's first stage, so such flops
    # lead their chain.
    set leading {}
    set rest {}
    foreach entry $order {
      if {[string match *sync.stage1* [[lindex $entry 0] getName]]} {
        lappend leading $entry
      } else {
        lappend rest $entry
      }
    }
    set order [concat $leading $rest]

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    foreach entry $order {
      set si [[lindex $entry 0] findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[[lindex $entry 0] findITerm QN] getNet]
    }

    # The RTL ties the top's scan outputs low. The chain takes the port, or
    # the input of the port's buffer, and the tie cell left without a load
    # is removed.
    set out_net [$scan_out getNet]
    set port_buffer ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
    if {$port_buffer ne ""} {
      set sink [$port_buffer findITerm A]
      set old_net [$sink getNet]
      $sink disconnect
      $sink connect $previous
    } else {
      set old_net $out_net
      $scan_out disconnect
      $scan_out connect $previous
    }
    set loads [llength [$old_net getBTerms]]
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    utl::info FLW 983 "Chain $chain ($port): [llength $order] flops."
  }
}

# Timing-driven placement adds buffers after the grid was connected.
global_connect
