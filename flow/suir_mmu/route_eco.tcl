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

# Buffer ports at SS, and repair hold at FF
# Setup and slew are left as routed. Setup repair on the routed top made it
# worse each time (+41.7 to -25.1 ps with buffers, -17.0 to -19.6 ps by
# sizing alone), and slew repair at global-route estimates raised the pins
# over the limit from 9 to 25. Ports that repair left on logic get a buffer
# of their own beside their pin. Hold repair leaves the SLVT cells of the
# outN_ready cones alone: it cannot see setup at FF, and the ready paths
# came out of it 56 ps worse at SS.
global_route -start_incremental
if {$::env(SESSION_CORNER) eq "slow"} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set logic 0
        foreach term [$net getITerms] {
            if {[regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
                set logic 1
            }
        }
        if {[$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1} {
            set logic 1
        }
        if {!$logic} {
            continue
        }
        set name [string map {[ _ ] {}} [$bterm getName]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_port_buffer]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set inner [odb::dbNet_create $block ${name}_port]
            $bterm connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            # The port keeps its own net, since the netlist names that net after it
            set inner [odb::dbNet_create $block ${name}_buffered]
            foreach term [$net getITerms] {
                $term connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$pin xMin] [$pin yMin]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "route_eco: port [$bterm getName] buffered"
    }
    global_connect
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
