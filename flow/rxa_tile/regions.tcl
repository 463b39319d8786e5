# ============================================================================
# regions.tcl : store fence for the top's core-domain logic
# ============================================================================

# Only port-facing logic stays in the west column, so the middle channel
# carries the stream data, the register handshake and the scan links but no
# control logic of the core domain. Every other top unit is fenced to the
# store, where the banks, the partitions' pins and the exchange meet. Every
# cell belongs to one of the two regions, because cells left outside both
# never settled in global placement. The flow removes both regions after
# global placement.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

set west_units {u_ahb_slave u_stream_in u_core_reset_sync u_fab_reset_sync}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Global placement bounds a region's cells by the region's box and sees only
# the fixed instances that belong to its group. Each region is therefore one
# box, and the banks join the store's group, or cells are spread over them.
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set west_region [odb::dbRegion_create $block tile_west]
odb::dbBox_create $west_region [$core xMin] [$core yMin] [dbu $west_x] [$core yMax]
set store_region [odb::dbRegion_create $block tile_store]
odb::dbBox_create $store_region [dbu $store_x] [$core yMin] [dbu $east_x] [$core yMax]

set groups [dict create \
  west  [odb::dbGroup_create $west_region tile_west] \
  store [odb::dbGroup_create $store_region tile_store]]
foreach entry $banks {
  [dict get $groups store] addInst [lindex $entry 1]
}

# ----------------------------------------------------------------------------
# Named cells
# ----------------------------------------------------------------------------
# Flops and clock gates keep their unit's name after flattening.
set label [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend cells $inst
  if {[regexp {^(u_[a-z0-9_]+)[.\[]} [$inst getName] -> unit]} {
    dict set label [$inst getName] [expr {$unit in $west_units ? "west" : "store"}]
  }
}

# ----------------------------------------------------------------------------
# Unnamed cells
# ----------------------------------------------------------------------------
# A gate takes the region of the logic it drives when all of that logic
# agrees, and failing that the region of the logic that drives it. A
# partition pin counts as store, since every partition pin faces the store.
# Gates on a port net and gates between both regions are shared and go to
# the west region.
proc neighbour_regions {label inst direction} {
  set found {}
  set settled 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm isOutputSignal] != ($direction eq "loads")} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other_iterm [$net getITerms] {
      if {[$other_iterm isOutputSignal] == ($direction eq "loads")} {
        continue
      }
      set other [$other_iterm getInst]
      if {[[$other getMaster] isBlock]} {
        lappend found store
      } elseif {[dict exists $label [$other getName]]} {
        set region [dict get $label [$other getName]]
        if {$region ne "free"} {
          lappend found $region
        }
      } else {
        set settled 0
      }
    }
  }
  return [list $settled [lsort -unique $found]]
}

set pending {}
foreach inst $cells {
  if {[dict exists $label [$inst getName]]} {
    continue
  }
  set on_port 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
      set on_port 1
    }
  }
  if {$on_port} {
    dict set label [$inst getName] free
  } else {
    lappend pending $inst
  }
}

foreach direction {loads drivers} {
  for {set pass 0} {$pass < 64 && [llength $pending] > 0} {incr pass} {
    set waiting {}
    foreach inst $pending {
      lassign [neighbour_regions $label $inst $direction] settled found
      if {[llength $found] > 1} {
        dict set label [$inst getName] free
      } elseif {[llength $found] == 1 && $settled} {
        dict set label [$inst getName] [lindex $found 0]
      } else {
        lappend waiting $inst
      }
    }
    set progress [expr {[llength $waiting] < [llength $pending]}]
    set pending $waiting
    if {!$progress} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Region members
# ----------------------------------------------------------------------------
set counts [dict create west 0 store 0 free 0]
foreach inst $cells {
  set region free
  if {[dict exists $label [$inst getName]]} {
    set region [dict get $label [$inst getName]]
  }
  dict incr counts $region
  if {$region eq "free"} {
    set region west
  }
  [dict get $groups $region] addInst $inst
}
utl::info FLW 974 [format "Region cells: store %d, west %d, shared %d in the west column" \
  [dict get $counts store] [dict get $counts west] [dict get $counts free]]
