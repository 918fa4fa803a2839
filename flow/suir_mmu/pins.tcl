# Suir-MMU top pins

set block [ord::get_db_block]
set die [$block getDieArea]
proc bbox_of {name} { return [[[ord::get_db_block] findInst $name] getBBox] }

# Return the port bits that match any of the patterns, bus bits in numeric order
proc port_bits {patterns} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    return [lsort -dictionary $found]
}

# Return the centre {x y} of a partition pin, or nothing when the view has no such pin
proc block_pin {instance pin} {
    set term [[[ord::get_db_block] findInst $instance] findITerm $pin]
    if {$term eq "NULL"} { return {} }
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place the bits in order from first to last along an edge, evenly over a stretch in database units
proc spread {names edge from to layer} {
    set count [llength $names]
    if {!$count} return
    set die [[ord::get_db_block] getDieArea]
    set step [expr {double($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {round($from + ($index + 0.5) * $step)}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [$die xMax] $along] }
            north { set location [list $along [$die yMax]] }
        }
        set location [lmap value $location { ord::dbu_to_microns $value }]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Order bits by how far their partition pins lie from a line (y), nearest first; map gives the pin's name
proc by_distance {names line instance map} {
    set ranked {}
    foreach name $names {
        set pin [block_pin $instance [regsub {*}$map $name]]
        set distance [expr {[llength $pin] ? abs([lindex $pin 1] - $line) : 1e9}]
        lappend ranked [list $distance $name]
    }
    return [lmap entry [lsort -real -index 0 [lsort -dictionary -index 1 $ranked]] { lindex $entry 1 }]
}

# Floorplan lines
set channel_middle [expr {([[bbox_of u_bank2] yMax] + [[bbox_of u_bank0] yMin]) / 2}]
set top_end [[$block getCoreArea] yMax]
set bottom_end [[$block getCoreArea] yMin]
set qm_box [bbox_of u_qm]
set band [ord::microns_to_dbu 6.0]

# West edge: write ports
# Each write bus bit runs from the north bank row to the south one, so its pin is placed as far from the
# horizontal channel as its bank pins are. Bits alternate between the north and south halves of the edge.
# Descriptors and credits sit at the channel, where the descriptor path leaves for the queue manager.
set write_data [by_distance [port_bits {wr0_data* wr1_data*}] $channel_middle u_bank0 {{^wr(\d)_data} {wr_data\1}}]
set north {}
set south {}
foreach {upper lower} $write_data {
    lappend north $upper
    if {$lower ne ""} { lappend south $lower }
}
set write_control [port_bits {wr0_valid wr0_sop wr0_eop wr0_queue* wr0_credit wr1_valid wr1_sop wr1_eop wr1_queue* wr1_credit}]
spread $write_control west [expr {$channel_middle - $band}] [expr {$channel_middle + $band}] $::env(PIN_LAYER_SIDES)
spread $north west [expr {$channel_middle + $band}] $top_end $::env(PIN_LAYER_SIDES)
spread [lreverse $south] west $bottom_end [expr {$channel_middle - $band}] $::env(PIN_LAYER_SIDES)
puts "pins: west edge [llength $write_data] write data bits, [llength $write_control] descriptor and credit bits"

# East edge: dequeue requests and queue status
# These pins go straight to the queue manager, so each one faces its own queue manager pin.
set direct [port_bits {deq0_valid deq0_queue* deq1_valid deq1_queue* qstat_nonempty*}]
foreach name $direct {
    set pin [block_pin u_qm $name]
    if {![llength $pin]} {
        error "pins: the queue manager has no pin $name"
    }
    place_pin -pin_name $name -layer $::env(PIN_LAYER_SIDES) -force_to_die_boundary \
        -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [lindex $pin 1]]]
}
foreach port {0 1} {
    set requests [lmap name [port_bits "deq${port}_queue*"] { lindex [block_pin u_qm $name] 1 }]
    set middle [expr {round(([tcl::mathfunc::min {*}$requests] + [tcl::mathfunc::max {*}$requests]) / 2.0)}]
    spread deq${port}_grant east [expr {$middle - $band}] [expr {$middle + $band}] $::env(PIN_LAYER_SIDES)
}

# East edge: cell outputs
# Both ports take bit k from the same four bank pins, so out0_data[k] and out1_data[k] sit side by side,
# as far from the horizontal channel as those bank pins are, in pairs alternating north and south of
# the queue manager. Each port's valid, eop, error and ready pins sit next to the queue manager, by the
# replay logic that outN_ready steers. The data registers hold by their enable, so ready reaches all
# 512 of each port and runs the length of the edge.
set read_bits [by_distance [port_bits out0_data*] $channel_middle u_bank1 {{^out\d_data} rd_data}]
set north {}
set south {}
foreach {upper lower} $read_bits {
    lappend north $upper [string map {out0 out1} $upper]
    if {$lower ne ""} { lappend south $lower [string map {out0 out1} $lower] }
}
set out0_control [port_bits {out0_valid out0_eop out0_error out0_ready}]
set out1_control [port_bits {out1_valid out1_eop out1_error out1_ready}]
spread $out0_control east [$qm_box yMax] [expr {[$qm_box yMax] + $band}] $::env(PIN_LAYER_SIDES)
spread $out1_control east [expr {[$qm_box yMin] - $band}] [$qm_box yMin] $::env(PIN_LAYER_SIDES)
spread $north east [expr {[$qm_box yMax] + $band}] $top_end $::env(PIN_LAYER_SIDES)
spread [lreverse $south] east $bottom_end [expr {[$qm_box yMin] - $band}] $::env(PIN_LAYER_SIDES)
puts "pins: east edge [llength $direct] queue manager bits, [expr {[llength $north] + [llength $south]}] data and [expr {2 * [llength $out0_control]}] control output bits"

# North edge: ring, clocks, resets and test
# The ring enters at the west end of the north strip and leaves at its east end. Clocks, resets and
# test pins sit in the middle of the bank array, over the root of the clock tree.
set middle [expr {([[bbox_of u_bank0] xMin] + [$qm_box xMax]) / 2}]
set ring_in [port_bits {ring_in_valid ring_in_data*}]
set ring_out [port_bits {ring_out_valid ring_out_data*}]
set control [concat ring_rst_n [port_bits scan_in*] ring_clk clk [port_bits scan_out*] scan_en test_mode rst_n]
spread $ring_in north [[bbox_of u_bank0] xMin] [expr {$middle - 2 * $band}] $::env(PIN_LAYER_NORTH)
spread $control north [expr {$middle - 2 * $band}] [expr {$middle + 2 * $band}] $::env(PIN_LAYER_NORTH)
spread $ring_out north [expr {$middle + 2 * $band}] [$qm_box xMax] $::env(PIN_LAYER_NORTH)
puts "pins: north edge [llength $ring_in] ring inputs, [llength $control] clock, reset and test pins, [llength $ring_out] ring outputs"

# Check that every port has a place
set loose {}
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} { lappend loose [$term getName] }
}
if {[llength $loose]} {
    error "pins: no place for [llength $loose] ports, such as [lrange $loose 0 4]"
}
