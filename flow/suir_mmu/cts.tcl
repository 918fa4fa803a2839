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
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "cts: setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

write_db $::env(TOP_OUT)/4_cts.odb
