# Suir-MMU top routed repair, one corner a session

set ::env(STAGE_IN) $::env(ECO_STAGE_IN)
source [file join [file dirname [info script]] read_design.tcl]

# Time the routed wires
# With both corners loaded, the clock latencies of one corner leak into the
# other, so setup is repaired in a session of the slow corner alone and hold
# in one of the fast corner.
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
puts [format "route_eco: %s corner, routed, setup WNS %.1f ps, hold WNS %.1f ps" $::env(SESSION_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair where the routed slack is short, and route the changed nets again
# Setup is only sized, on footprints that keep the pins in place: a repair
# with buffers and slew repair on the routed top, at global-route estimates,
# turned +41.7 ps into -25.1 ps.
set repair [expr {$::env(SESSION_CORNER) eq "slow" ? [sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN) : \
    [sta::worst_slack -min] < $::env(HOLD_MARGIN)}]
if {$repair} {
    global_route -start_incremental
    if {$::env(SESSION_CORNER) eq "slow"} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size -match_cell_footprint
    } else {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    }
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(TOP_OUT)/$::env(ECO_STAGE_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill the rows again and save
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(TOP_OUT)/$::env(ECO_STAGE_OUT).odb

extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
puts [format "route_eco: %s corner, repaired, setup WNS %.1f ps, hold WNS %.1f ps" $::env(SESSION_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]
