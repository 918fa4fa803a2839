# Timing repair on the routed layout

# Time the routed wires
# Setup is judged at SS and hold at FF on extracted parasitics, as sign-off
# judges them. Global routing estimated a few ps better than extraction, so
# the last endpoints are repaired here and their nets routed again.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts [format "route_eco: routed, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair only where the routed slack is short
# Cells that repair adds or resizes are legalized, and the nets they touch are
# routed again from what is left of their wires.
if {[sta::worst_slack -max] < $::env(ROUTE_ECO_SETUP_MARGIN) || [sta::worst_slack -min] < $::env(ROUTE_ECO_HOLD_MARGIN)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN)

  # Take back setup that the hold buffers cost, keeping those buffers
  repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -skip_buffer_removal
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  puts [format "route_eco: repaired, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
