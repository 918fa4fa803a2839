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

# Repair the routed slew at SS, and hold at FF
# Slew is repaired on the extracted wires with the placement's margin, since
# long wires over the partitions came out up to 381 ps against the 320 ps
# limit. Setup is left as routed: a repair with buffers on the routed top
# turned +41.7 ps into -25.1 ps, and one by sizing alone downsized 14,397
# cells and turned -17.0 ps into -19.6 ps. Hold
# repair leaves the SLVT cells of the outN_ready cones alone: it cannot see
# setup at FF, and the ready paths came out of it 56 ps worse at SS.
global_route -start_incremental
if {$::env(SESSION_CORNER) eq "slow"} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
} else {
    foreach port $::env(SLVT_CONES) {
        foreach cell [get_fanout -from [get_ports $port] -flat -only_cells] {
            if {![string match *_SL [get_property $cell ref_name]]} {
                continue
            }
            set_dont_touch $cell
        }
    }
    if {[sta::worst_slack -min] < $::env(HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    }
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $::env(TOP_OUT)/$::env(ECO_STAGE_OUT)_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows again and save
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(TOP_OUT)/$::env(ECO_STAGE_OUT).odb

extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
puts [format "route_eco: %s corner, repaired, setup WNS %.1f ps, hold WNS %.1f ps" $::env(SESSION_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]
