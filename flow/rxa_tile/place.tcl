# ============================================================================
# place.tcl : tile scan chains by clock domain, after placement
# ============================================================================

# The top's chains are the scan ports that reach no partition. The last of
# them takes the fabric domain's flops and the others the core domain's. A
# flop's domain is the clock port that its clock net reaches through
# buffers, inverters and clock gates. Within a domain the flops are cut into
# bands of equal count from west to east, one band a chain. A chain snakes
# north and south through stripes 3 um wide, so its links stay short and it
# crosses the middle channel only once. SDFH has only QN, so the data
# inverts at every stage.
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
set top_chains {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain]} {
    continue
  }
  set to_partition 0
  set net [$term getNet]
  if {$net eq "NULL"} {
    lappend top_chains $chain
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set to_partition 1
    }
  }
  if {!$to_partition} {
    lappend top_chains $chain
  }
}
set top_chains [lsort -integer $top_chains]
if {[llength $top_chains] < 2} {
  utl::error FLW 980 "expected core and fabric scan chains at the top, found '$top_chains'"
}
set domains [list core_clk [lrange $top_chains 0 end-1] fab_clk [lrange $top_chains end end]]
utl::info FLW 984 "Top chains: core_clk [dict get $domains core_clk], fab_clk [dict get $domains fab_clk]."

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

# ----------------------------------------------------------------------------
# Region release and repair
# ----------------------------------------------------------------------------
# The regions have done their work once the cells are spread. They are
# removed so that repeaters and legalisation may use any free row.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The rows below the banks are stretched down to the core edge before any
# repair adds cells there (see south_spread.tcl).
source $::env(BLOCK_DIR)/south_spread.tcl

# Port buffers. The tile sets DONT_BUFFER_PORTS, since a buffer made before
# global placement would belong to no region; with the regions gone, every
# port but the clocks gets its buffer here. buffer_ports leaves out inputs
# under case analysis (scan_en and test_mode in the functional constraints);
# the clock tree stage buffers those two (clock_setup.tcl). The parasitics
# are estimated again first, since the placer's timing-driven estimate no
# longer matches the moved cells (EST-0104 in T43's first start).
estimate_parasitics -placement
buffer_ports -inputs -outputs
set unbuffered {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getName] in {core_clk fab_clk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic || [llength [$net getITerms]] != 1} {
    lappend unbuffered [$term getName]
  }
}
utl::info FLW 1019 "Ports without a buffer of their own after buffer_ports: [llength $unbuffered] ([lrange $unbuffered 0 5])."

estimate_parasitics -placement
repair_design

# Repeaters out of the bank band
source $::env(BLOCK_DIR)/band_repeaters.tcl

source $::env(BLOCK_DIR)/partition_repeaters.tcl

# Placement ran without timing, so setup is repaired once here, before the
# flow's own repair after the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
source $::env(BLOCK_DIR)/band_repeaters.tcl
source $::env(BLOCK_DIR)/partition_repeaters.tcl

global_connect
