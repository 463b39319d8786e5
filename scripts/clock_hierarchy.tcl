# ============================================================================
# clock_hierarchy.tcl : core clock skew and insertion across both levels
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

set clock_name [setting CLOCK_NAME]
set skew_limit [setting CLOCK_SKEW_PS]
set insertion_limit [setting CLOCK_INSERTION_PS]
set macro_cells [setting CLOCK_MACROS]

set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  error "no clock $clock_name in $sdc"
}

# ----------------------------------------------------------------------------
# Arrivals at register clock pins
# ----------------------------------------------------------------------------
# A pin's arrival is the mean of its early and late arrivals, so the OCV
# derates widen neither figure. The rising source edge reaches a pin as a
# rise or, behind an inversion, as a fall, and the earlier of the two
# transitions is that edge's while the insertion delay stays within a period.
set flops   {}
set macros  {}
set missing {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set name  [get_full_name $pin]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set late  [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    lappend missing $name
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set cell    [get_property [get_cells -of_objects $pin] ref_name]
  set macro   0
  foreach pattern $macro_cells {
    if {[string match $pattern $cell]} {
      set macro 1
    }
  }
  set level top
  foreach instance $instances {
    if {[string first "$instance/" $name] == 0} {
      set level $instance
    }
  }
  if {$macro} {
    lappend macros [list $arrival $name $level $cell]
  } else {
    lappend flops [list $arrival $name $level $cell]
  }
}
if {[llength $flops] == 0} {
  error "no register clock pin of $clock_name"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc spread {pins} {
  set values [lsort -real [lmap pin $pins {lindex $pin 0}]]
  set count  [llength $values]
  set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [lindex $values 0] $mean [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

set flops [lsort -real -index 0 $flops]
set table [file join $report clock_${corner}.tsv]
set channel [open $table w]
puts $channel "arrival_ps\tpin\tlevel\tcell\tkind"
foreach pin $flops {
  puts $channel [join [concat $pin register] "\t"]
}
foreach pin [lsort -real -index 0 $macros] {
  puts $channel [join [concat $pin macro] "\t"]
}
close $channel

puts [format "%-28s %s, corner %s" "Clock" $clock_name $corner]
puts [format "%-20s %8s %9s %9s %9s %9s" group pins min_ps mean_ps max_ps skew_ps]
set groups [list registers $flops top [lsearch -all -inline -index 2 $flops top]]
foreach instance $instances {
  lappend groups $instance [lsearch -all -inline -index 2 $flops $instance]
}
lappend groups macros $macros
foreach {group pins} $groups {
  if {[llength $pins] == 0} {
    puts [format "%-20s %8d" $group 0]
    continue
  }
  lassign [spread $pins] count low mean high skew
  puts [format "%-20s %8d %9.1f %9.1f %9.1f %9.1f" $group $count $low $mean $high $skew]
}

puts "Earliest register clock pins"
foreach pin [lrange $flops 0 4] {
  puts [format "  %9.1f  %s" [lindex $pin 0] [lindex $pin 1]]
}
puts "Latest register clock pins"
foreach pin [lrange $flops end-4 end] {
  puts [format "  %9.1f  %s" [lindex $pin 0] [lindex $pin 1]]
}
puts [format "%-28s %d" "Pins without arrival" [llength $missing]]
foreach name [lrange $missing 0 9] {
  puts "  $name"
}
puts "Arrivals: $table"

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
lassign [spread $flops] count low mean high skew
set failed [expr {[llength $missing] > 0 || [llength $unannotated] > 0}]
puts [format "%-28s %9.1f ps (at most %s)" "Skew" $skew $skew_limit]
puts [format "%-28s %9.1f ps (at most %s)" "Insertion" $high $insertion_limit]
if {$skew > $skew_limit || $high > $insertion_limit} {
  set failed 1
}
puts [expr {$failed ? "CLOCK HIERARCHY FAIL" : "CLOCK HIERARCHY PASS"}]
exit $failed
