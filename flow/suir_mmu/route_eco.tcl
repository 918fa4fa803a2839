# Suir-MMU top routed repair, one corner a session

set ::env(STAGE_IN) $::env(ECO_STAGE_IN)
source [file join [file dirname [info script]] read_design.tcl]

# Time the routed wires
# Setup is repaired in a session of the slow corner alone. Hold is repaired in
# the session that SESSION_CORNER names, the fast corner alone or both.
# Extraction hands its result to the timer only through the router's timing
# extraction (layout_extract_for_timing), or through a SPEF read back for each
# corner. Without it, every routed repair up to
# top-final-4 was judged on ideal wires (13 ps of slew where sign-off read
# 415 ps).
proc time_extracted {} {
    if {[llength $::env(SESSION_CORNER)] == 1} {
        layout_extract_for_timing $::env(RCX_RULES)
        return
    }
    layout_extract_for_spef $::env(RCX_RULES)
    set spef $::env(TOP_OUT)/$::env(ECO_STAGE_OUT).spef
    write_spef $spef
    foreach corner $::env(SESSION_CORNER) {
        read_spef -corner $corner $spef
    }
}
# Nets that miss the slew target, and long nets that read near it
# Sign-off read 16 pins over the kit's 320 ps at SS on top-final-3, all on nets that run 100 to 140
# um along the channels beside the partitions. This session read up to 16 ps more than sign-off
# there, so the target keeps half the placement's margin: 288 ps. Sign-off's extraction keeps a long
# straight wire as one resistor with most of its capacitance at the far end, where the flow's
# splits it: net19026, 205 um of M6 across bank 0, read 241.8 ps here and 329.8 ps in sign-off at
# the same total R and C (top-final-16). So a net over ROUTE_LONG_NET_UM of routed wire counts
# from ROUTE_LONG_NET_SLEW on.
# Both modes hold scan_en and test_mode by case analysis, and the timer then propagates no slew
# on the nets that they drive, while sign-off reads slew on every net: the scan enable's net27153
# read 91.7 ps at a load here and 360.6 ps in sign-off (top-trial-14). So the check lifts that case
# analysis while it reads the slews, and sets it again with the mode's value (::scan_case).
proc slew_nets {target} {
    set block [ord::get_db_block]
    set nets {}
    set held [get_ports {scan_en test_mode}]
    unset_case_analysis $held
    foreach {limit long} [list $target 0 $::env(ROUTE_LONG_NET_SLEW) 1] {
        set_max_transition $limit [current_design]
        with_output_to_variable text { report_check_types -max_slew -violators }
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set net [get_full_name [get_nets -of_objects $pin]]
            if {$net in $nets} {
                continue
            }
            set wire [[$block findNet $net] getWire]
            if {!$long || ($wire ne "NULL" && [$wire getLength] > [ord::microns_to_dbu $::env(ROUTE_LONG_NET_UM)])} {
                lappend nets $net
            }
        }
    }
    set_max_transition $target [current_design]
    set_case_analysis $::scan_case $held
    return $nets
}

# Repair the nets that slew_nets returns
# Most of their slew comes from the wire's resistance: a BUFx6f in place of a BUFx3 still left 346
# ps at the far end (top-final-5), and on top-final-18 the long nets whose drivers alone were made
# stronger read up to 420.7 ps after they were routed again, since the router then laid 47 to 102
# um of them on M3 where they had run on M6 and M7. So a buffer that drives such a net is made
# stronger, a partition pin that drives one gets a BUFx6f beside it, and a net that reaches more
# than 60 um gets a BUFx6f halfway to its farthest load, whatever drives it, moved off a partition
# that halfway lies over, or wide wires where no spot within a quarter of its reach is free.
# Loads nearer the driver than the halfway buffer stay on the driver's net. On top-trial-9 the
# buffer took them all, and rst_n's test bypass ran 60 um south to it and back to an AND2x6 placed
# 4 um from the driving NAND2x1, 192.5 ps over its bound in shift mode.
# The wires of every net whose pins change are routed again.
proc repair_slew_nets {nets} {
    set block [ord::get_db_block]
    set stronger {BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx12f
        BUFx8 BUFx12f BUFx10 BUFx12f}
    set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
    set reach_limit [ord::microns_to_dbu 60.0]
    set resized 0
    set partition_buffers 0
    set halfway_buffers 0
    set wide_nets 0
    foreach name $nets {
        set net [$block findNet $name]
        set driver NULL
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } else {
                lappend loads $term
            }
        }
        if {$driver eq "NULL" || [llength $loads] == 0} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set source [$driver getBBox]
        set source_x [expr {([$source xMin] + [$source xMax]) / 2}]
        set source_y [expr {([$source yMin] + [$source yMax]) / 2}]
        if {[[$inst getMaster] isBlock]} {
            # Buffer the partition pin beside it
            set buffer [odb::dbInst_create $block $buffer_master [unique_name $block slew_pin_buffer_]]
            set outer [odb::dbNet_create $block [unique_name $block slew_pin_net_ net]]
            foreach term $loads {
                $term connect $outer
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $outer
            $buffer setLocation [$source xMin] [$source yMin]
            $buffer setPlacementStatus PLACED
            incr partition_buffers
            set driven $outer
        } elseif {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.)$} $master -> size flavour] && [dict exists $stronger $size]} {
            # Swap the driving buffer for a stronger one
            set new [[ord::get_db] findMaster [dict get $stronger $size]_ASAP7_75t_$flavour]
            if {$new ne "NULL"} {
                $inst swapMaster $new
                incr resized
                set input [[$inst findITerm A] getNet]
                if {$input ne "NULL" && [$input getWire] ne "NULL"} {
                    odb::dbWire_destroy [$input getWire]
                }
            }
            set driven $net
        } else {
            # A logic gate, or a buffer of the largest size, keeps its cell
            set driven $net
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }

        # Buffer a long net halfway to its farthest load
        set reach 0
        foreach term $loads {
            set box [[$term getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [expr {abs($x - $source_x) + abs($y - $source_y)}]
            if {$distance > $reach} {
                set reach $distance
                set far_x $x
                set far_y $y
            }
        }
        if {$reach <= $reach_limit} {
            continue
        }
        set spot [clear_of_partitions $block [expr {($source_x + $far_x) / 2}] [expr {($source_y + $far_y) / 2}] \
            [expr {$reach / 4}]]
        if {$spot eq ""} {
            # A net across a partition can't be buffered near halfway, so it takes wide wires
            $driven setNonDefaultRule [long_wire_rule $block]
            if {[$driven getWire] ne "NULL"} {
                odb::dbWire_destroy [$driven getWire]
            }
            incr wide_nets
            continue
        }
        lassign $spot half_x half_y
        set buffer [odb::dbInst_create $block $buffer_master [unique_name $block slew_halfway_buffer_]]
        set far [odb::dbNet_create $block [unique_name $block slew_halfway_net_ net]]
        foreach term $loads {
            set box [[$term getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $source_x) + abs($y - $source_y) >= abs($x - $half_x) + abs($y - $half_y)} {
                $term connect $far
            }
        }
        [$buffer findITerm A] connect $driven
        [$buffer findITerm Y] connect $far
        $buffer setLocation $half_x $half_y
        $buffer setPlacementStatus PLACED
        incr halfway_buffers
    }
    puts "route_eco: [llength $nets] nets over the slew targets, $resized drivers made stronger,\
        $partition_buffers partition pins buffered, $halfway_buffers long nets buffered halfway,\
        $wide_nets across partitions on wide wires"
    return [llength $nets]
}

# A point for a cell near x y, off the partitions and inside the core
# A point over a partition, where no cell can stand, moves 3 um past the nearest edge, if that is
# within the given distance and clear of the other partitions. Returns {x y}, or "" if there is none.
proc clear_of_partitions {block x y limit} {
    set core [$block getCoreArea]
    set clearance [ord::microns_to_dbu 3.0]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    set inside {}
    foreach box $boxes {
        if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
            && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
            set inside $box
        }
    }
    if {$inside eq ""} {
        return [list $x $y]
    }
    set best ""
    set best_distance 0
    foreach {cx cy} [list [expr {[$inside xMin] - $clearance}] $y [expr {[$inside xMax] + $clearance}] $y \
                         $x [expr {[$inside yMin] - $clearance}] $x [expr {[$inside yMax] + $clearance}]] {
        if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
            continue
        }
        set clear 1
        foreach box $boxes {
            if {$cx > [$box xMin] - $clearance && $cx < [$box xMax] + $clearance
                && $cy > [$box yMin] - $clearance && $cy < [$box yMax] + $clearance} {
                set clear 0
            }
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$clear && $distance <= $limit && ($best eq "" || $distance < $best_distance)} {
            set best [list $cx $cy]
            set best_distance $distance
        }
    }
    return $best
}

# Wide wires for nets that no buffer can split
# A halfway buffer over a partition was legalised back to one end, so it left slew_halfway_net_122
# with 204 um of M6 across bank 2 (top-final-20): 236.7 ps here and 386.7 ps in sign-off, and 325.2
# ps there even behind a BUFx24. On 0.16 um wires, the next width that M6's width table allows, the
# same net read 102.2 ps here and routed without a fault. The rule takes the next widths of M4 and M5
# too, since a net in a channel runs on those (net6000, 100 um of M5 on top-final-21).
proc long_wire_rule {block} {
    set rule [$block findNonDefaultRule long_wire]
    if {$rule eq "NULL"} {
        create_ndr -name long_wire -width {M4 0.12 M5 0.12 M6 0.16 M7 0.16} -spacing {M4 0.072 M5 0.072 M6 0.072 M7 0.072}
        set rule [$block findNonDefaultRule long_wire]
    }
    return $rule
}

# The first free name of the form PREFIX<n>, among instances or nets
proc unique_name {block prefix {kind inst}} {
    for {set n 0} {1} {incr n} {
        if {$kind eq "inst"} {
            set found [$block findInst $prefix$n]
        } else {
            set found [$block findNet $prefix$n]
        }
        if {$found eq "NULL"} {
            return $prefix$n
        }
    }
}
# The port registers, found once a session: no repair here adds or removes a register
proc port_register_names {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend inputs $port
        }
    }
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
            dict set registers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $registers
}

# Port registers' clock arrivals
# Sign-off wants each register on a port path within 5% of its clock's period of the mean clock
# arrival of that clock's port registers. Returns {clock {period {register arrival ...}} ...},
# clock ports and scan ports aside.
proc port_register_arrivals {} {
    if {[info exists ::port_registers]} {
        set registers $::port_registers
    } else {
        set registers [port_register_names]
        set ::port_registers $registers
    }
    set periods {}
    set lists {}
    foreach register [dict keys $registers] {
        set pin [get_pins -quiet $register/CLK]
        if {$pin eq ""} {
            continue
        }
        set clock [get_property $pin clocks]
        if {[llength $clock] != 1} {
            continue
        }
        set name [get_full_name $clock]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        dict set periods $name [get_property $clock period]
        dict lappend lists $name [list $register $arrival]
    }
    set result {}
    dict for {name list} $lists {
        dict set result $name [list [dict get $periods $name] $list]
    }
    return $result
}

# Swap the slow buffers of the paths under a setup margin (ps) for stronger ones
# A buffer counts as slow where its stage takes more than 80 ps, which in practice is a small
# buffer on a long wire.
proc strengthen_paths {margin} {
    set slow 80.0
    set stronger {BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx6f}
    set cells {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $margin] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
                && $arrival - $previous > $slow} {
                set cell [get_cells -of_objects $pin]
                if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.)$} [get_property $cell ref_name] -> size flavour]
                    && [dict exists $stronger $size] && [lsearch -exact $cells [get_full_name $cell]] < 0} {
                    lappend cells [get_full_name $cell]
                }
            }
            set previous $arrival
        }
    }
    set swapped 0
    foreach name $cells {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.)$} $master -> size flavour
        set before [sta::worst_slack -max]
        replace_cell $cell [dict get $stronger $size]_ASAP7_75t_$flavour
        if {[sta::worst_slack -max] < $before} {
            replace_cell $cell $master
            continue
        }
        incr swapped
        foreach term [[sta::sta_to_db_inst $cell] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "route_eco: [llength $cells] slow buffers on paths under $margin ps, $swapped made stronger"
}

# Route in detail, and route the nets that the router left with violations once more
# The router tapers a net of the long-wire rule down to a partition's pin, and one such taper on
# M6 beside the queue manager was not a rectangle, which the router could not mend (top-trial-14).
# The nets that the report names lose their wires and their non-default rule, and are routed
# again, up to twice.
proc route_in_detail {} {
    set report $::env(TOP_OUT)/$::env(ECO_STAGE_OUT)_drc.rpt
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
        puts "route_eco: detailed route left $count violations on [llength $nets] nets"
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

# Each port register's deviation from its clock's mean arrival, as a signed share of the allowed
# 5% of the period
proc port_skews {} {
    set shares {}
    dict for {clock entry} [port_register_arrivals] {
        lassign $entry period list
        set sum 0.0
        foreach item $list {
            set sum [expr {$sum + [lindex $item 1]}]
        }
        set mean [expr {$sum / [llength $list]}]
        foreach item $list {
            dict set shares [lindex $item 0] \
                [list [expr {([lindex $item 1] - $mean) / (0.05 * $period)}] $clock [lindex $item 1] $mean]
        }
    }
    return $shares
}

# The latest register that is not in skip, and the largest deviation either way
proc port_skew_worst {shares {skip {}}} {
    set late [list -1.0 ""]
    set both 0.0
    dict for {register entry} $shares {
        set share [lindex $entry 0]
        set both [expr {max($both, abs($share))}]
        if {$share > [lindex $late 0] && ![dict exists $skip $register]} {
            set late [list $share $register]
        }
    }
    return [list {*}$late $both]
}

remove_fillers
time_extracted

# Count the port budgets from the clock arrivals on the extracted wires
# The SDC picks the register at the mean clock arrival as each port's
# reference when it is read. Read before extraction, it picked one 52 ps
# earlier than sign-off did on top-final-14, so repair there worked to the
# wrong budget. The parasitics are read again after it, since a load that the
# SDC sets is timed wrongly until then.
read_sdc $::env(TOP_SDC)
set ::scan_case 0
set_propagated_clock [all_clocks]
time_extracted
puts [format "route_eco: %s corner, routed, setup WNS %.1f ps, hold WNS %.1f ps" $::env(SESSION_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]

# Buffer ports, drive long nets and repair setup at SS, and repair hold at FF
# The earlier trials of setup repair here (+41.7 to -25.1 ps with buffers,
# -17.0 to -19.6 ps by sizing alone) ran on ideal wires, before extraction
# reached the timer. On extracted wires the routed top read -41.7 ps at SS
# (top-final-5), so setup is repaired here. Ports that repair left on logic
# get a buffer of their own beside their pin. Hold repair leaves the SLVT cells of the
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

    # Put the outN_ready cones on SLVT again
    # Repair after the tree added RVT and LVT buffers to the cones, up to eight in a row, and the
    # routed top missed setup on them by 67.6 ps (top-final-6). Each takes its SLVT twin of the
    # same footprint, which needs no new wiring.
    set swapped 0
    foreach port $::env(SLVT_CONES) {
        foreach cell [get_fanout -from [get_ports $port] -flat -only_cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} {
                continue
            }
            set name [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
                continue
            }
            set twin [[ord::get_db] findMaster ${stem}SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
    }
    puts "route_eco: $swapped cells of the $::env(SLVT_CONES) cones on SLVT"

    # Drive the nets that miss the slew limit, and the long nets that read near it
    set slew_target [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 200.0)}]
    repair_slew_nets [slew_nets $slew_target]

    # Balance the port registers' clock
    # Sign-off read 50.955 ps of port skew at SS on top-final-16, against 50 ps: 30 write-data
    # registers in the west strip were clocked 51 ps after the mean. All of them sit below
    # clkbuf_8_3__f_clk, whose path from the root runs through a BUFx2 (90 ps) and a BUFx4 that
    # drives a BUFx16f (76 ps). Buffers on the clock path of the latest port register are upsized
    # one at a time, each size timed, while the worst deviation stays above the target and falls.
    # A cell that is upsized gets its wires routed again.
    set skew_target [expr {1.0 - $::env(ROUTE_PORT_SKEW_MARGIN) / 100.0}]
    set ladder {BUFx8 BUFx12f BUFx16f}
    set order {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set upsized {}
    # The registers of the outN_ready cones come later by design, so the loop trims the latest
    # register even where an early one lies further from the mean: it stopped at an early one on
    # top-trial-18, and sign-off read 13 late port registers over the limit there. A size is taken
    # where it brings that register nearer the mean without taking any port register further from
    # it than the worst deviation before, or the target: on top-trial-29 the latest registers sat
    # behind several skew buffers within 0.25 ps of each other, so no single swap moved the worst
    # of all, the loop stopped at 116.8% of the limit, and sign-off read 55.3 ps. A register that
    # no swap brings nearer is left with the other registers of its clock net, and the next latest
    # is taken.
    set stuck {}
    for {set round 0} {$round < $::env(ROUTE_PORT_SKEW_ROUNDS)} {incr round} {
        set shares [port_skews]
        lassign [port_skew_worst $shares $stuck] worst register both
        if {$register eq ""} {
            break
        }
        lassign [dict get $shares $register] worst clock arrival mean
        puts [format "route_eco: late port skew %.1f%% of the limit, %s at %.1f ps against a mean of %.1f ps (%s)" \
            [expr {100.0 * $worst}] $register $arrival $mean $clock]
        if {$worst <= $skew_target} {
            break
        }
        # The clock buffers from the register up to the root
        set path {}
        set pin [get_pins $register/CLK]
        while {1} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {$driver eq "" || [get_property $driver is_port]} {
                break
            }
            set cell [get_cells -of_objects $driver]
            if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.)$} [get_property $cell ref_name]]} {
                break
            }
            lappend path $cell
            set pin [get_pins -of_objects $cell -filter "direction==input"]
        }
        # Each buffer of the path is tried alone, and with the buffers of its size that share its
        # input net: on top-trial-30 the two skew buffers of a leaf net each held the other back,
        # since a larger one loads the leaf and so delays its sibling's registers.
        set bound [expr {max($both, $skew_target)}]
        set best [list $worst {} ""]
        foreach cell $path {
            set master [get_property $cell ref_name]
            regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.)$} $master -> size flavour
            set input [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
            set siblings {}
            foreach load [get_pins -of_objects $input -filter "direction==input"] {
                set other [get_cells -of_objects $load]
                if {[get_property $other ref_name] eq $master} {
                    lappend siblings $other
                }
            }
            set candidates [list [list $cell]]
            if {[llength $siblings] > 1} {
                lappend candidates $siblings
            }
            foreach bigger $ladder {
                if {[lsearch $order $bigger] <= [lsearch $order $size]} {
                    continue
                }
                foreach cells $candidates {
                    foreach item $cells {
                        replace_cell $item ${bigger}_ASAP7_75t_$flavour
                    }
                    set trial_shares [port_skews]
                    set trial [lindex [dict get $trial_shares $register] 0]
                    set trial_both [lindex [port_skew_worst $trial_shares] 2]
                    if {$trial < [lindex $best 0] - 0.005 && $trial_both <= $bound + 0.005} {
                        set best [list $trial $cells ${bigger}_ASAP7_75t_$flavour]
                    }
                    foreach item $cells {
                        replace_cell $item $master
                    }
                }
            }
        }
        lassign $best trial cells master
        if {$cells eq {}} {
            # The registers on the same clock net share the path, so they are left together
            set clock_net [get_nets -of_objects [get_pins $register/CLK]]
            set left 0
            foreach load [get_pins -of_objects $clock_net -filter "direction==input"] {
                dict set stuck [get_full_name [get_cells -of_objects $load]] 1
                incr left
            }
            puts "route_eco: no clock buffer size brings $register nearer the mean; $left registers of its clock net left"
            continue
        }
        foreach cell $cells {
            puts "route_eco: [get_full_name $cell] [get_property $cell ref_name] to $master"
            replace_cell $cell $master
            lappend upsized $cell
        }
    }
    foreach cell $upsized {
        foreach term [[sta::sta_to_db_inst $cell] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }

    # Repair setup on the extracted wires
    # The repair weighs the area it adds against the slack it gains. With the router's default
    # weight it stopped after two cells (top-final-6); the settings that the tool include names
    # let it go on, since 95,600 um2 of rows are free.
    # The paths that still missed were the outN_ready cones (43.2 ps at SS, top-final-9), so the
    # repair may take SLVT cells too, within the level's 35% share; the cones' SLVT cells stay
    # untouched by the hold repair at FF.
    if {[info exists ::env(ROUTE_REPAIR_SETTINGS)]} {
        source $::env(ROUTE_REPAIR_SETTINGS)
    }
    foreach cell [get_lib_cells *_ASAP7_75t_SL] {
        set name [get_name $cell]
        if {![regexp {x1p|xp|^SDF|^ICG|^DFF|^DHL|^DLL} $name]} {
            unset_dont_use $cell
        }
    }
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
    puts [format "route_eco: functional mode repaired, setup WNS %.1f ps" [sta::worst_slack -max]]

    # Strengthen slow buffers on the paths still under the margin
    # After the repair the worst paths of top-trial-3 ran from the west strip's write-data registers
    # to bank 1 and from bank 0's read data to the east edge, and sign-off read them 27 ps short.
    # Each held two BUFx2 that drove 14 to 17 fF of routed wire in 113 to 128 ps, which the repair
    # left as they were. Every small buffer on such paths (top-trial-4) was 12,385 cells and gained
    # nothing, so only the slow stages are taken. A swap that leaves the worst slack lower is taken
    # back.
    if {[sta::worst_slack -max] < $::env(ROUTE_SETUP_MARGIN)} {
        strengthen_paths $::env(ROUTE_SETUP_MARGIN)
        puts [format "route_eco: slow buffers strengthened, setup WNS %.1f ps" [sta::worst_slack -max]]
    }

    # Repair shift mode's setup too
    # Sign-off times shift mode with the raw resets bounded at 1 ns; rst_n through the test bypass
    # and the reset tree to u_ingress.report[32] missed that by 7.3 ps on top-final-16, while
    # functional mode passed. The session's only mode takes the shift constraints in place of the
    # functional ones, and the hold session reads the functional constraints again. This repair
    # leaves the clock tree as it is.
    set_mode shift
    read_sdc $::env(TOP_SHIFT_SDC)
    set ::scan_case 1
    set_propagated_clock [all_clocks]
    puts [format "route_eco: shift mode, setup WNS %.1f ps" [sta::worst_slack -max]]
    if {[sta::worst_slack -max] < $::env(ROUTE_SHIFT_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ROUTE_SHIFT_MARGIN) -skip_last_gasp
    }
    puts [format "route_eco: shift mode repaired, setup WNS %.1f ps" [sta::worst_slack -max]]
    global_connect
} else {
    # Repair functional setup once more
    # The setup session routes again in shift mode after its functional repair, and on top-trial-9
    # functional setup fell there from +8.1 ps to -3.0 ps; on top-trial-18 it fell from +22.7 ps to
    # +6.4 ps, and sign-off then read a write-data path to bank 3 at -5.7 ps. So the repair here
    # aims at the same margin as the setup session's, and strengthens the slow buffers as that does.
    if {[sta::worst_slack -max] < $::env(ROUTE_RESETUP_MARGIN)} {
        if {[info exists ::env(ROUTE_REPAIR_SETTINGS)]} {
            source $::env(ROUTE_REPAIR_SETTINGS)
        }
        foreach cell [get_lib_cells *_ASAP7_75t_SL] {
            if {![regexp {x1p|xp|^SDF|^ICG|^DFF|^DHL|^DLL} [get_name $cell]]} {
                unset_dont_use $cell
            }
        }
        repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
        puts [format "route_eco: functional mode repaired again, setup WNS %.1f ps" [sta::worst_slack -max]]
        if {[sta::worst_slack -max] < $::env(ROUTE_SETUP_MARGIN)} {
            strengthen_paths $::env(ROUTE_SETUP_MARGIN)
            puts [format "route_eco: slow buffers strengthened, setup WNS %.1f ps" [sta::worst_slack -max]]
        }
    }

    set kept {}
    foreach port $::env(SLVT_CONES) {
        foreach cell [get_fanout -from [get_ports $port] -flat -only_cells] {
            if {![string match *_SL [get_property $cell ref_name]]} {
                continue
            }
            set_dont_touch $cell
            lappend kept $cell
        }
    }
    if {[sta::worst_slack -min] < $::env(HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    }

    # Free the cones again, since the database keeps the flag and a later ECO must edit them
    foreach cell $kept {
        unset_dont_touch $cell
    }
}
detailed_placement
check_placement
global_route -end_incremental
route_in_detail

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
time_extracted

# Repair slew again on the routed wires
# Setup repair rebuffers after the slew repair, and routing a net again can put it on other
# layers, so the slow session checks the slew targets once more on the extracted wires, up to
# ROUTE_SLEW_ROUNDS times.
if {$::env(SESSION_CORNER) eq "slow"} {
    for {set round 1} {$round <= $::env(ROUTE_SLEW_ROUNDS)} {incr round} {
        set nets [slew_nets $slew_target]
        puts "route_eco: slew round $round, [llength $nets] nets over the targets on the routed wires"
        if {[llength $nets] == 0} {
            break
        }
        remove_fillers
        global_route -start_incremental
        repair_slew_nets $nets
        global_connect
        detailed_placement
        check_placement
        global_route -end_incremental
        route_in_detail
        filler_placement $::env(FILL_CELLS)
        check_placement
        time_extracted
    }
    set nets [slew_nets $slew_target]
    puts "route_eco: [llength $nets] nets left over the slew targets"

    # Repair shift mode again on the routed wires
    # Routing and the slew rounds change the raw reset's paths after the
    # repair above (top-trial-9: +58.5 ps before routing, -192.5 ps after the
    # slew rounds). The session is still in shift mode here.
    puts [format "route_eco: shift mode on the routed wires, setup WNS %.1f ps" [sta::worst_slack -max]]
    if {[sta::worst_slack -max] < $::env(ROUTE_SHIFT_MARGIN)} {
        remove_fillers
        global_route -start_incremental
        repair_timing -setup -setup_margin $::env(ROUTE_SHIFT_MARGIN) -skip_last_gasp
        global_connect
        detailed_placement
        check_placement
        global_route -end_incremental
        route_in_detail
        filler_placement $::env(FILL_CELLS)
        check_placement
        time_extracted
        puts [format "route_eco: shift mode repaired on the routed wires, setup WNS %.1f ps" [sta::worst_slack -max]]
    }
}
write_db $::env(TOP_OUT)/$::env(ECO_STAGE_OUT).odb
puts [format "route_eco: %s corner, repaired ([expr {$::env(SESSION_CORNER) eq "slow" ? "shift mode" : "functional mode"}]), setup WNS %.1f ps, hold WNS %.1f ps" $::env(SESSION_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]
