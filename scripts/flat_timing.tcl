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
foreach line [split $setup_checks "\n"] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {[regexp {There (?:is|are) (\d+) unclocked register/latch pins?} $line -> count]} {
    set unclocked $count
  } elseif {[regexp {^  (\S+)$} $line -> pin]} {
    lappend listed $pin
  } elseif {[string trim $line] ne ""} {
    error "unread line of check_setup: $line"
  }
}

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
puts [format "%-28s %10d" "Unconstrained endpoints" $unconstrained]
puts [format "%-28s %10d" "Unclocked register pins" $unclocked]
foreach pin [lrange $listed 0 9] {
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
