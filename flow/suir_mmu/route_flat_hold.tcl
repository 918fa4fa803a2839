# Suir-MMU top: hold of the outN_ready cones against the chip's clock reference, one corner a session
#
# Most registers that outN_ready enables take a later clock through skew buffers of their own, and
# outN_ready is not registered at the pin, so their hold is the gap between that later clock and the
# clock of the register that the port's budget counts from. The SDC picks that register at the mean
# clock arrival. The routed repair before this stage times the top alone on the partitions' views,
# where the mean is that of the top's own registers; flat timing takes the mean of the whole chip,
# which flat_reference.tcl finds. Where the chip's reference clock comes earlier than the top's, this
# session moves the ports' hold budget earlier by the difference, so that the repair sees each cone
# register as flat timing does, and repairs hold to FLAT_HOLD_MARGIN (ps) above it. Only hold at the
# session's corner is repaired; setup at that corner is timed as sign-off times it, from the top's own
# reference, and hold repair does not take a path below it.

set ::env(STAGE_IN) $::env(FLAT_STAGE_IN)
source [file join [file dirname [info script]] read_design.tcl]
set corner $::env(SESSION_CORNER)
if {[llength $corner] != 1} {
    puts "ERROR: route_flat_hold.tcl times one corner a session, not '$corner'"
    exit 1
}

# The chip's reference, as flat_reference.tcl wrote it
set handle [open $::env(FLAT_REFERENCE)]
set line [string trim [read $handle]]
close $handle
if {![regexp {^reference (\S+) (\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> clock_name read_corner flat_pin flat_early flat_late]
    || $read_corner ne $corner} {
    puts "ERROR: $::env(FLAT_REFERENCE) holds no reference of the $corner corner: '$line'"
    exit 1
}

# Time the routed wires, and count the budgets from the extracted clock arrivals
remove_fillers
layout_extract_for_timing $::env(RCX_RULES)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
layout_extract_for_timing $::env(RCX_RULES)

# The top's reference, the register that its SDC picks
set reference [at_mean_arrival $clock_name]
set at [lsearch -exact $reference -reference_pin]
if {$at < 0} {
    puts "ERROR: the top's SDC found no register at the mean clock arrival of $clock_name"
    exit 1
}
set top_pin [lindex $reference [expr {$at + 1}]]
set top_early [get_property $top_pin arrival_min_rise]
set shift [expr {$flat_early - $top_early}]
puts [format "flat hold: %s at %s, the top's reference %s at %.1f ps early, the chip's %s at %.1f ps: %+.1f ps" \
    $clock_name $corner [get_full_name $top_pin] $top_early $flat_pin $flat_early $shift]

# Move the hold budget of the ports, and repair
# The ports' -min input delay of 0 becomes the shift, on the same reference, where the shift is
# negative; a later chip reference leaves the budget as the SDC sets it.
set ports [get_ports $::env(SLVT_CONES)]
set changed 0
if {$shift < 0} {
    set_input_delay -min $shift -clock $clock_name -reference_pin $top_pin $ports
    foreach port $::env(SLVT_CONES) {
        set paths [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1]
        if {[llength $paths]} {
            puts [format "flat hold: %s, worst hold slack %.1f ps before the repair" $port \
                [get_property [lindex $paths 0] slack]]
        }
    }
    if {[sta::worst_slack -min] < $::env(FLAT_HOLD_MARGIN)} {
        # The cones' SLVT cells keep their size, as in the routed repair's hold session
        set kept {}
        foreach port $::env(SLVT_CONES) {
            foreach cell [get_fanout -from [get_ports $port] -flat -only_cells] {
                if {[string match *_SL [get_property $cell ref_name]]} {
                    set_dont_touch $cell
                    lappend kept $cell
                }
            }
        }
        global_route -start_incremental
        set before [llength [[ord::get_db_block] getInsts]]
        repair_timing -hold -hold_margin $::env(FLAT_HOLD_MARGIN)
        set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
        puts "flat hold: $added hold buffers added"
        foreach cell $kept {
            unset_dont_touch $cell
        }
        detailed_placement
        check_placement
        global_route -end_incremental
        set changed 1
    }
}

# Route the new cells in detail, and the nets that the router left with violations once more
if {$changed} {
    set report $::env(TOP_OUT)/$::env(FLAT_STAGE_OUT)_drc.rpt
    set block [ord::get_db_block]
    for {set attempt 0} {1} {incr attempt} {
        file delete -force $report
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
        set text ""
        if {[file exists $report]} {
            set handle [open $report]
            set text [read $handle]
            close $handle
        }
        set nets [lsort -unique [regexp -all -inline {net:[^\s,]+} $text]]
        set count [regexp -all {violation type:} $text]
        puts "flat hold: detailed route left $count violations on [llength $nets] nets"
        if {$count == 0 || $attempt == 2} {
            break
        }
        foreach item $nets {
            set net [$block findNet [string range $item 4 end]]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                $net setNonDefaultRule NULL
            }
        }
    }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
layout_extract_for_timing $::env(RCX_RULES)
write_db $::env(TOP_OUT)/$::env(FLAT_STAGE_OUT).odb
foreach port $::env(SLVT_CONES) {
    set paths [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1]
    if {[llength $paths]} {
        puts [format "flat hold: %s, worst hold slack %.1f ps against the chip's reference" $port \
            [get_property [lindex $paths 0] slack]]
    }
}
puts [format "flat hold: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
