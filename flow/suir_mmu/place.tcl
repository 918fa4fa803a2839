# Suir-MMU top placement

# Read the floorplan
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(PARTITION_SLOW_LIBS)] {
    read_liberty $lib
}
read_db $::env(TOP_OUT)/2_floorplan.odb
read_sdc $::env(TOP_SDC)
source $::env(SET_RC_TCL)
source $::env(LAYOUT_HOOKS)
set_wire_rc -signal -layers $::env(PLACE_WIRE_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer the ports
# Every switching port gets a buffer of its own, so the outside load and driver meet one known cell.
# The buffers of outN_ready join the region of the logic that they drive.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach port {0 1} {
    set region [$block findRegion ready${port}]
    foreach term [[[$block findBTerm out${port}_ready] getNet] getITerms] {
        $region addInst [$term getInst]
    }
}

# Keep room beside the arbiter
set headroom [get_cells -quiet $::env(PLACE_HEADROOM_CELLS)]
if {![llength $headroom]} {
    error "place: no cell matches $::env(PLACE_HEADROOM_CELLS)"
}
set_placement_padding -instances $headroom -left $::env(PLACE_HEADROOM_SITES) -right $::env(PLACE_HEADROOM_SITES)
puts "place: [llength $headroom] arbiter cells padded by $::env(PLACE_HEADROOM_SITES) sites a side"

# Place
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains
# The RTL runs chain k from scan_in[k] through chain k of every partition and leaves it at the QM's
# scan_out[k]. The core clock's flops are ordered along a serpentine through bands of the core, cut
# into four parts, and part k is appended behind the QM ahead of scan_out[k]. Chain 4 holds the ring
# clock's flops, so no chain crosses between the clocks. No chain ends on a synchronizer stage:
# sign-off's crossing check wants a first stage to feed one flop of its own clock and nothing else,
# and chain 2 ended on the configuration toggle's first stage on top-trial-27.
set core [$block getCoreArea]
set band_height [ord::microns_to_dbu 10.0]

proc serpentine {names} {
    global block core band_height
    set ranked {}
    foreach name $names {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set band [expr {($y - [$core yMin]) / $band_height}]
        lappend ranked [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $ranked]] { lindex $entry 2 }]
}

# Return the net behind a port and its port buffer, on the side of the logic
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    foreach term [$net getITerms] {
        if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
            set buffer [$term getInst]
            set pin [expr {[$term isInputSignal] ? "Y" : "A"}]
            return [list [[$buffer findITerm $pin] getNet] [$buffer findITerm $pin]]
        }
    }
    return [list $net $port]
}

# Connect a load to a net, and drop the tie cell or net that it leaves with nothing to do
proc reconnect {term net} {
    set old [$term getNet]
    $term connect $net
    if {$old eq "NULL" || $old eq $net} return
    set left [$old getITerms]
    set driver [expr {[llength $left] == 1 ? [[lindex $left 0] getInst] : "NULL"}]
    if {![llength [$old getBTerms]] && $driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
    } elseif {![llength [$old getBTerms]] && ![llength $left]} {
        odb::dbNet_destroy $old
    }
}

# Run a chain on from a source net through the flops, and out at its scan output
proc stitch {chain source flops} {
    global block
    set stitched 0
    foreach inst $flops {
        reconnect [$inst findITerm SI] $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block scan_chain${chain}_[incr stitched]]
            [$inst findITerm QN] connect $source
        }
    }
    reconnect [lindex [port_net "scan_out\[$chain\]"] 1] $source
    puts "place: scan chain $chain, [llength $flops] top flops"
}

# Return the net that leaves a partition's chain, made if the netlist leaves it open
proc partition_chain_end {name chain} {
    global block
    set output [[$block findInst $name] findITerm "scan_out\[$chain\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_chain${chain}_$name]
        $output connect $net
    }
    return $net
}

proc scan_flops {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match SDFH* [get_property $cell ref_name]]} { lappend names [get_full_name $cell] }
    }
    return $names
}
# Move a chain's last flop that is no synchronizer stage to its end
proc end_off_synchronizers {flops} {
    set last [lindex [lsearch -all -not -glob [lmap inst $flops { $inst getName }] *sync*] end]
    return [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}
set core_flops [serpentine [scan_flops clk]]
set ring_flops [end_off_synchronizers [serpentine [scan_flops ring_clk]]]
set length [expr {int(ceil([llength $core_flops] / 4.0))}]
for {set chain 0} {$chain < 4} {incr chain} {
    stitch $chain [partition_chain_end u_qm $chain] [end_off_synchronizers \
        [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
stitch 4 [lindex [port_net "scan_in\[4\]"] 0] $ring_flops

# Read the constraints again, so that the exceptions for the stitched chains take hold
read_sdc $::env(TOP_SDC)

# Repair
# Drivers are repaired to 80% of the slew and load limits, as in the partitions, because sign-off's
# extraction read 13 of the top's pins up to 343.5 ps against 320 ps after a repair to the limit.
estimate_parasitics -placement
layout_repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup
detailed_placement

# Repair on global routes
# Most of the top's wire crosses the partitions on M6 and M7, where no buffer can stand, so setup is
# repaired again on the layers that the routes take. Slew and load keep the placement's repair,
# because routes that detour round crowded gcells would have that repair buffer without end.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement

# Report on fresh global routes
global_route -allow_congestion -congestion_report_file $::env(TOP_OUT)/3_place_congestion.rpt
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(TOP_OUT)/3_place_paths.txt

# Save the placement
write_db $::env(TOP_OUT)/3_place.odb
write_def $::env(TOP_OUT)/3_place.def
write_verilog $::env(TOP_OUT)/3_place.v
