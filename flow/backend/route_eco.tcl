# Timing repair on the routed layout

# Time the routed wires
# Setup is judged at SS and hold at FF on extracted parasitics, as sign-off
# judges them. Global routing estimated a few ps better than extraction, so
# the last endpoints are repaired here and their nets routed again.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts [format "route_eco: routed, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair only where the routed slack is short
# Cells that repair adds are legalized, and the nets they touch are routed
# again from what is left of their wires. A resized cell keeps its footprint,
# because hold repair resized 1,034 of the bank's routed cells otherwise, and
# their wires no longer met their pins (376 violations).
# Leave the macros' nets as routed
# Their pins stand in narrow slots beside the macros' supply bars. Nets of the
# bank's link memory that this repair changed were routed again into those
# slots and shorted the bars (376 violations).
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}

if {$::env(ROUTE_ECO) && ([sta::worst_slack -max] < $::env(ROUTE_ECO_SETUP_MARGIN) || [sta::worst_slack -min] < $::env(ROUTE_ECO_HOLD_MARGIN))} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -match_cell_footprint
  repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -match_cell_footprint

  # Take back setup that the hold buffers cost, by sizing alone
  # With buffers allowed, this pass took on 412 endpoints of the bank and its
  # new cells left 377 violations after detailed routing.
  repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -sequence size -match_cell_footprint
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  puts [format "route_eco: repaired, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
