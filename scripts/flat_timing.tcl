# Flat timing across the hierarchy

source [file join [file dirname [info script]] read_hierarchy.tcl]
set label "$env(MODE) $env(CORNER)"

# Time setup and hold
set failed 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set violating [sta::endpoint_violation_count $side]
  puts [format "flat %s: %s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $label $check $worst $total $violating]
  if {$worst < 0} {
    incr failed
  }
}

# Write the worst paths
set report [open $env(REPORT) w]
puts $report "Flat timing, $label, [join $env(NETLISTS) {, }]\n"
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $env(REPORT)
report_checks -path_delay min -group_path_count 20 -format end >> $env(REPORT)
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $env(REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $env(REPORT)
puts "paths: $env(REPORT)"

if {$failed} {
  puts "flat $label: FAIL"
  exit 1
}
puts "flat $label: PASS"
