# Suir-MMU top final views and GDS

set ::env(STAGE_IN) 5_4_flat_hold
source [file join [file dirname [info script]] read_design.tcl]

# Write the layout, netlist and GDS
# These come ahead of extraction, which drops the router's metal patches.
write_db $::env(TOP_OUT)/6_final.odb
write_def $::env(TOP_OUT)/final.def
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(TOP_OUT)/final.v
layout_write_gds $::env(GDS_TECH) $::env(GDS_CELLS) $::env(GDS_ALLOW_EMPTY) $::env(TOP_OUT)/final.gds

# Extract and time the routed top
# Extraction keeps its result despite a short, so that the views are written
# even from a route that left one; the routing check then fails on it.
layout_extract_for_spef $::env(RCX_RULES)
write_spef $::env(TOP_OUT)/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_OUT)/final.spef
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_OUT)/final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(TOP_OUT)/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(TOP_OUT)/final_paths.txt
