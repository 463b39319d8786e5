# ============================================================================
# flat_timing.tcl : setup and hold of the tile timed flat
# ============================================================================

source [file join [file dirname [info script]] flat_session.tcl]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
foreach figure [list $setup_wns $hold_wns] {
  if {![string is double -strict $figure] || abs($figure) > 1e6} {
    error "no timed path (worst slack $figure)"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ----------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_checks [sta::redirect_string_end]

set unconstrained 0
set unclocked     0
set listed        {}
set unclocked_pins {}
set section       ""
foreach line [split $setup_checks "\n"] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
    set section listed
  } elseif {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?} $line -> count]} {
    set unclocked $count
    set section unclocked_pins
  } elseif {[regexp {^  (\S+)$} $line -> pin] && $section ne ""} {
    lappend $section $pin
  } elseif {[string trim $line] ne ""} {
    error "unread line of check_setup: $line"
  }
}

# A mode leaves some inputs untimed on purpose: the func mode declares the
# scan inputs false paths (the shift mode times them), and the asynchronous
# resets reach only their synchronisers, whose crossing sign-off judges.
# FLAT_UNTIMED_FROM names those ports. An unconstrained endpoint counts as
# untimed by the mode only when every startpoint of its fan-in is one of
# them; any other is a miss.
set untimed_ports {}
if {[info exists ::env(FLAT_UNTIMED_FROM)]} {
  foreach pattern $::env(FLAT_UNTIMED_FROM) {
    set ports [get_ports -quiet $pattern]
    if {$ports eq ""} {
      error "FLAT_UNTIMED_FROM: no port matches $pattern"
    }
    foreach port $ports {
      lappend untimed_ports [get_full_name $port]
    }
  }
}
if {[llength $listed] != $unconstrained} {
  error "check_setup counted $unconstrained unconstrained endpoints and listed [llength $listed]"
}
set untimed {}
set missed  {}
foreach pin $listed {
  set end [get_pins -quiet $pin]
  if {$end eq ""} {
    set end [get_ports -quiet $pin]
  }
  if {$end eq ""} {
    error "unconstrained endpoint $pin is neither a pin nor a port"
  }
  set starts [get_fanin -to $end -startpoints_only -flat]
  set by_mode [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {[get_full_name $start] ni $untimed_ports} {
      set by_mode 0
    }
  }
  lappend [expr {$by_mode ? "untimed" : "missed"}] $pin
}
set unconstrained [llength $missed]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set paths_file  [file join $report flat_${corner}_paths.txt]
set checks_file [file join $report flat_${corner}_checks.txt]
set channel [open $checks_file w]
puts $channel $annotation
puts $channel $setup_checks
close $channel

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins} -digits 1 >> $paths_file

# Setup is judged at the slow corner, and hold at every corner.
set judged [expr {$corner eq "slow" ? "max min" : "min"}]

puts [format "%-28s %s" "Corner" $corner]
puts [format "%-28s %10.1f ps" "Setup WNS" $setup_wns]
puts [format "%-28s %10.1f ps" "Setup TNS" $setup_tns]
puts [format "%-28s %10.1f ps" "Hold worst slack" $hold_wns]
puts [format "%-28s %10.1f ps" "Hold TNS" $hold_tns]
puts [format "%-28s %10d" "Untimed by the mode" [llength $untimed]]
puts [format "%-28s %10d" "Unconstrained endpoints" $unconstrained]
foreach pin [lrange $missed 0 9] {
  puts "  $pin"
}
puts [format "%-28s %10d" "Unclocked register pins" $unclocked]
foreach pin [lrange $unclocked_pins 0 9] {
  puts "  $pin"
}
foreach delay $judged {
  puts ""
  report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
}
puts "Paths: $paths_file"

set failed [expr {$unconstrained > 0 || $unclocked > 0 || [llength $unannotated] > 0 || $hold_wns < 0}]
if {"max" in $judged && $setup_wns < 0} {
  set failed 1
}
puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
exit $failed
