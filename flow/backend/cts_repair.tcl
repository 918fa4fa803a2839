# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
foreach pin [get_pins -hierarchical {*/clk */rclk */wclk}] {
  puts [format "cts: macro clock %s arrives at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "cts: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
