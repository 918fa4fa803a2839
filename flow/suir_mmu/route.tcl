# Suir-MMU top routing

set ::env(STAGE_IN) 4_cts
source [file join [file dirname [info script]] read_design.tcl]

# Route globally, and stop on overflow
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(TOP_OUT)/5_global_route_congestion.rpt
estimate_parasitics -global_routing
puts [format "route: global routes, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair on the global routes, then route the changed nets again
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(TOP_OUT)/5_global_route_congestion.rpt
estimate_parasitics -global_routing
puts [format "route: repaired, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
write_db $::env(TOP_OUT)/5_1_grt.odb

# Route in detail
detailed_route -output_drc $::env(TOP_OUT)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(TOP_OUT)/5_route.odb
