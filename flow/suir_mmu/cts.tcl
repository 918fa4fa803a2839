# Suir-MMU top clock trees

set ::env(STAGE_IN) 3_place
source [file join [file dirname [info script]] read_design.tcl]

# Build the trees
# The partitions' views carry their own insertion delays, so the tree
# reaches each partition's clock pin that much earlier than the top's flops.
set_wire_rc -clock -layer M5
clock_tree_synthesis {*}$::env(CTS_ARGS)

# Read the constraints again with the trees built
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_qm} {
    set pin [get_pins $partition/clk]
    puts [format "cts: %s/clk at %.1f ps" $partition [get_property $pin arrival_max_rise]]
}

# Put the outN_ready trees on SLVT
# outN_ready has no register of its own and reaches 512 enable multiplexers of its output register,
# so every gate of its cone up to the registers takes its SLVT twin of the same footprint. No other
# cell may take SLVT.
set db [ord::get_db]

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
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "cts: $swapped cells of the $::env(SLVT_CONES) cones on SLVT"

# Repair slew, load, setup and hold
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
puts [format "cts: repaired, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Clock the outN_ready cones' registers later
# outN_ready's budget counts from the registers' mean clock arrival, which the derates put 80 ps
# after the early arrival at the output registers that it enables, and its cone is as fast as
# buffering makes it: sign-off read it at +0.4 ps on top-trial-10, and at -10.7 ps on a layout
# that differed only in the west strip's grid (top-trial-11). Each register of the cones gets a
# buffer ahead of its clock pin, one for the cone's registers on each leaf net, where its outputs
# and its hold keep room for the later clock. The mean that the budgets count from moves by the
# moved registers' share of the clock's registers (about a third). Moving only the registers
# whose slack was short left others of the cone behind on leaf nets that had lost most of their
# load and so came earlier, and one of them missed setup in sign-off (top-trial-16).
# The cones' registers in the horizontal channel between the banks keep the tree's clock. Their
# leaf nets run through the channel, came 20 ps after the port registers' mean before the later
# clock, and with it those registers were the 28 latest port registers of top-trial-32 (52 to 60 ps
# after the mean on the flow's routed wires), which the tree's estimate before routing does not show.
set block [ord::get_db_block]
set south_top {}
set north_bottom {}
set bank_west {}
set bank_east {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set box [[$block findInst $bank] getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend bank_west [$box xMin]
    lappend bank_east [$box xMax]
    if {$middle < [[$block getDieArea] yMax] / 2} {
        lappend south_top [$box yMax]
    } else {
        lappend north_bottom [$box yMin]
    }
}
set channel [list [tcl::mathfunc::min {*}$bank_west] [tcl::mathfunc::max {*}$south_top] \
                 [tcl::mathfunc::max {*}$bank_east] [tcl::mathfunc::min {*}$north_bottom]]
proc in_channel {inst channel} {
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    lassign $channel x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
set kept 0

set groups {}
set counted 0
foreach port [expr {$::env(READY_SKEW_CELL) eq "" ? {} : $::env(SLVT_CONES)}] {
    foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set clock_pin [get_pins -quiet $name/CLK]
        set outputs [get_pins -quiet $name/QN]
        if {$clock_pin eq "" || $outputs eq "" || [dict exists $groups taken $name]} {
            continue
        }
        dict set groups taken $name 1
        incr counted
        set setup [get_property $pin slack_max]
        set room [get_property $outputs slack_max]
        set hold [get_property $pin slack_min]
        if {$setup eq "" || $room eq "" || $hold eq "" || $room < $::env(READY_SKEW_ROOM)
            || $hold < $::env(READY_SKEW_HOLD)} {
            continue
        }
        if {[in_channel [get_cells -of_objects $pin] $channel]} {
            incr kept
            continue
        }
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
}
dict unset groups taken
set skewed 0
set before {}
# A leaf net's registers are split, west to east, into groups of READY_SKEW_GROUP at most, each
# behind a buffer of its own, which keeps the clock's slew at the registers low.
set buffers 0
set chunks {}
foreach net [lsort [dict keys $groups]] {
    set pins [lsort -real -index 1 [lmap pin [dict get $groups $net] {
        list $pin [lindex [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] 0]}]]
    set pins [lmap item $pins {lindex $item 0}]
    set count [expr {int(ceil(double([llength $pins]) / $::env(READY_SKEW_GROUP)))}]
    set size [expr {int(ceil(double([llength $pins]) / $count))}]
    for {set first 0} {$first < [llength $pins]} {incr first $size} {
        set chunk [lrange $pins $first [expr {$first + $size - 1}]]
        foreach pin $chunk {
            lappend before [get_property $pin arrival_max_rise]
        }
        lappend chunks $chunk
        insert_buffer -buffer_cell $::env(READY_SKEW_CELL) -load_pins $chunk -buffer_name ready_skew \
            -net_name ready_skew
        incr skewed [llength $chunk]
        incr buffers
    }
}
puts "cts: $skewed of the $counted registers of the $::env(SLVT_CONES) cones clocked later, by $buffers buffers; $kept in the channel between the banks kept"
estimate_parasitics -placement

set shifts {}
set slews {}
foreach chunk $chunks {
    foreach pin $chunk {
        lappend shifts [expr {[get_property $pin arrival_max_rise] - [lindex $before [llength $shifts]]}]
        lappend slews [get_property $pin slew_max]
    }
}
if {$skewed} {
    puts [format "cts: their clock comes %.1f to %.1f ps later, slew at most %.1f ps" \
        [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts] [tcl::mathfunc::max {*}$slews]]
}
puts [format "cts: skewed, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Keep the later port registers within READY_SKEW_PORT_LATE (ps) of the port registers' mean
# Sign-off wants every port register within 50 ps of its clock's mean arrival at the port
# registers, and the later clock splits them in two: on top-trial-29 the later ones came 61 ps
# after the others, and those on late leaf nets up to 55.3 ps after the mean in sign-off. Resizing
# their skew buffers after routing routed the leaf nets again, and those came up to 18 ps later
# (top-trial-31). So the tree is trimmed here, before routing: a skew buffer whose port registers
# lie over the bound becomes a BUFx12f, and one that still does hands its registers back to its
# leaf net. The registers that it hands back keep their setup by the slack that a late leaf gives.
proc port_registers {} {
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
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {![get_property $pin is_port]} {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
            if {$clock_pin ne "" && [get_full_name [get_property $clock_pin clocks]] eq "clk"} {
                dict set registers [get_full_name $clock_pin] 1
            }
        }
    }
    return [dict keys $registers]
}
if {$skewed && $::env(READY_SKEW_PORT_LATE) ne ""} {
    set port_pins [port_registers]
    set block [ord::get_db_block]
    set resized 0
    set returned 0
    for {set round 0} {$round < 3} {incr round} {
        set arrivals [lmap pin $port_pins { get_property [get_pins $pin] arrival_max_rise }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set late {}
        foreach pin $port_pins arrival $arrivals {
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            if {[string match ready_skew* $net] && $arrival - $mean > $::env(READY_SKEW_PORT_LATE)} {
                dict set late $net 1
            }
        }
        puts [format "cts: port registers' mean clock arrival %.1f ps, latest %.1f ps after it; %d skew buffers over %s ps" \
            $mean [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] [dict size $late] $::env(READY_SKEW_PORT_LATE)]
        if {[dict size $late] == 0} {
            break
        }
        foreach name [dict keys $late] {
            set net [$block findNet $name]
            set buffer [[$net getFirstOutput] getInst]
            if {[[$buffer getMaster] getName] eq $::env(READY_SKEW_CELL)} {
                replace_cell [get_cells [$buffer getName]] BUFx12f_ASAP7_75t_R
                incr resized
                continue
            }
            set leaf [[$buffer findITerm A] getNet]
            foreach term [$net getITerms] {
                if {[$term getInst] ne $buffer} {
                    $term disconnect
                    $term connect $leaf
                    incr returned
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        estimate_parasitics -placement
    }
    puts "cts: $resized skew buffers made BUFx12f, $returned registers handed back to their leaf nets"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "cts: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $::env(TOP_OUT)/4_cts.odb
