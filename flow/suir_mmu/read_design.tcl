# Read a saved top stage at both corners, or at the one that SESSION_CORNER names

set corners [expr {[info exists ::env(SESSION_CORNER)] ? $::env(SESSION_CORNER) : {slow fast}}]
define_corners {*}$corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
}
if {"slow" in $corners} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(PARTITION_SLOW_LIBS)] {
        read_liberty -corner slow $lib
    }
}
if {"fast" in $corners} {
    foreach lib [concat $::env(FAST_LIBS) $::env(PARTITION_FAST_LIBS)] {
        read_liberty -corner fast $lib
    }
}
read_db $::env(TOP_OUT)/$::env(STAGE_IN).odb

# Constraints, with the tree's latencies once it is built
if {$::env(STAGE_IN) ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(SET_RC_TCL)
source $::env(LAYOUT_HOOKS)
set_wire_rc -signal -layers $::env(PLACE_WIRE_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
