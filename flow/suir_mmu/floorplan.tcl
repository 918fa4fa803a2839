# Suir-MMU top floorplan

# Read the design
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(PARTITION_SLOW_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(TOP_OUT)/synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
proc dbu {microns} { return [ord::microns_to_dbu $microns] }
proc um {units} { return [format %.3f [ord::dbu_to_microns $units]] }

# Find the partitions
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_qm} {
    set partition($name) [$block findInst $name]
    if {$partition($name) eq "NULL"} {
        error "floorplan: no instance $name in the netlist"
    }
}
set bank_width [[$partition(u_bank0) getMaster] getWidth]
set bank_height [[$partition(u_bank0) getMaster] getHeight]
set qm_width [[$partition(u_qm) getMaster] getWidth]
set qm_height [[$partition(u_qm) getMaster] getHeight]
puts "floorplan: bank [um $bank_width] x [um $bank_height] um, queue manager [um $qm_width] x [um $qm_height] um"

# Alignment
# Block origins keep the cell sites and the pin tracks (M4 across, M5 down) in step, so every block pin
# lies on a top-level track. A block mirrored north to south is aligned by its top edge instead.
set site_width [dbu 0.054]
set row_height [dbu 0.27]
set pin_pitch [dbu 0.048]
set pin_offset [dbu 0.012]

proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}
set x_grid [expr {$site_width * $pin_pitch / [gcd $site_width $pin_pitch]}]
set y_grid [expr {$row_height * $pin_pitch / [gcd $row_height $pin_pitch]}]

# Return the nearest value at or below (step -1) or at or above (step 1) that meets every rule {modulus remainder}.
proc aligned {value step rules} {
    for {set tries 0} {$tries < 50000} {incr tries} {
        set fits 1
        foreach rule $rules {
            lassign $rule modulus remainder
            if {($value - $remainder) % $modulus} { set fits 0; break }
        }
        if {$fits} { return $value }
        incr value $step
    }
    error "floorplan: no aligned place near $value"
}

# Size the die
# Height: south bank row, horizontal channel, north bank row and the north strip. Width: two bank
# columns with their channels, the east column (queue manager and its gap) and the west strip. The
# west strip takes what the outline ratio leaves. Where the columns alone are too wide for the ratio,
# the north strip grows instead.
set margin [dbu $::env(FLOORPLAN_MARGIN)]
set channel [dbu $::env(FLOORPLAN_CHANNEL)]
set north_strip [dbu $::env(FLOORPLAN_NORTH_STRIP)]
set east_gap [dbu $::env(FLOORPLAN_EAST_GAP)]
set west_least [dbu $::env(FLOORPLAN_WEST_MIN)]
set die_height [aligned [expr {2 * $margin + 2 * $bank_height + $channel + $north_strip}] 1 [list [list $y_grid 0]]]
set fixed_width [expr {2 * $margin + 2 * $bank_width + 2 * $channel + $qm_width + $east_gap}]
set west_strip [expr {round($::env(FLOORPLAN_ASPECT) * $die_height) - $fixed_width}]
if {$west_strip < $west_least} {
    set west_strip $west_least
    set grown [aligned [expr {round(($fixed_width + $west_strip) / $::env(FLOORPLAN_ASPECT))}] 1 [list [list $y_grid 0]]]
    puts "floorplan: the columns are [um [expr {$fixed_width + $west_strip}]] um wide, so the north strip grows by [um [expr {$grown - $die_height}]] um"
    set die_height $grown
}
set die_width [aligned [expr {$fixed_width + $west_strip}] 1 [list [list $x_grid 0]]]

# Place the bank rows
# Banks 0 and 1 stand upright in the north row. Banks 2 and 3 are mirrored north to south, so that every
# bank's control corner faces the horizontal channel and the queue manager. The south row sits on the
# core's edge, so that no sliver of rows is left below it.
set west_x [aligned [expr {$margin + $west_strip}] -1 [list [list $x_grid 0]]]
set east_x [aligned [expr {$west_x + $bank_width + $channel}] -1 [list [list $x_grid 0]]]
set south_y [aligned $margin 1 [list [list $pin_pitch [expr {(2 * $pin_offset - $bank_height) % $pin_pitch}]]]]
set north_y [aligned [expr {$south_y + $bank_height + $channel}] -1 [list [list $pin_pitch 0]]]
set place(u_bank0) [list $west_x $north_y R0]
set place(u_bank1) [list $east_x $north_y R0]
set place(u_bank2) [list $west_x $south_y MX]
set place(u_bank3) [list $east_x $south_y MX]

# Place the queue manager
# It stands in the east column, centred on the horizontal channel, beside the arbiter and the crossbar.
set qm_x [aligned [expr {$east_x + $bank_width + $channel}] -1 [list [list $x_grid 0]]]
set channel_middle [expr {($south_y + $bank_height + $north_y) / 2}]
set qm_y [aligned [expr {$channel_middle - $qm_height / 2}] -1 [list [list $y_grid 0]]]
set place(u_qm) [list $qm_x $qm_y R0]

# Make the die
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $margin] [um $margin] [um [expr {$die_width - $margin}]] [um [expr {$die_height - $margin}]]]
source $::env(MAKE_TRACKS)

foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_qm} {
    lassign $place($name) x y orientation
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation -exact
    $partition($name) setPlacementStatus FIRM
}

# Check the outline
set box [$block getDieArea]
set ratio [expr {double([$box xMax]) / [$box yMax]}]
puts [format "floorplan: die %s x %s um, ratio %.3f, west strip %s um, north strip %s um" \
    [um $die_width] [um $die_height] $ratio [um [expr {$west_x - $margin}]] \
    [um [expr {$die_height - $margin - $north_y - $bank_height}]]]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_qm} {
    set outline [$partition($name) getBBox]
    puts "floorplan: $name at [um [$outline xMin]] [um [$outline yMin]] to [um [$outline xMax]] [um [$outline yMax]] [$partition($name) getOrient]"
}
set gaps [list \
    "bank 0 to bank 1" [expr {[[$partition(u_bank1) getBBox] xMin] - [[$partition(u_bank0) getBBox] xMax]}] \
    "bank 1 to queue manager" [expr {[[$partition(u_qm) getBBox] xMin] - [[$partition(u_bank1) getBBox] xMax]}] \
    "bank 2 to bank 0" [expr {[[$partition(u_bank0) getBBox] yMin] - [[$partition(u_bank2) getBBox] yMax]}]]
foreach {what gap} $gaps {
    puts "floorplan: channel $what [um $gap] um"
    if {$gap > $channel || $gap <= 0} {
        error "floorplan: channel $what is [um $gap] um, outside (0, $::env(FLOORPLAN_CHANNEL)]"
    }
}
if {[[$partition(u_qm) getBBox] xMax] + $east_gap > $die_width - $margin} {
    error "floorplan: the queue manager leaves less than $::env(FLOORPLAN_EAST_GAP) um to the east edge"
}
lassign $::env(FLOORPLAN_ASPECT_RANGE) least most
if {$ratio < $least || $ratio > $most} {
    error [format "floorplan: the outline ratio %.3f lies outside %s to %s" $ratio $least $most]
}

# Keep the top off the partitions' layers
# Each partition routes on M1 to M5, and a view written from a placed database shows few of those
# wires yet. The top blocks these layers over every partition, so that neither its signals nor the
# straps of its own grid land there. On a side where a layer has pins the blockage stops short of
# them, and on the other sides it reaches a little past the edge. The banks keep M5 clear above their
# M4 pin edges, and there M5 stays open to the top, which enters most of those pins from above.
proc pin_sides {master layer} {
    set reach [ord::microns_to_dbu 1.0]
    set sides {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                if {[$box xMin] < $reach} { dict set sides west 1 }
                if {[$box xMax] > [$master getWidth] - $reach} { dict set sides east 1 }
                if {[$box yMin] < $reach} { dict set sides south 1 }
                if {[$box yMax] > [$master getHeight] - $reach} { dict set sides north 1 }
            }
        }
    }
    return [dict keys $sides]
}
set pin_reach [dbu 1.0]
set overhang [dbu 0.3]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_qm} {
    set outline [$partition($name) getBBox]
    set flip [expr {[$partition($name) getOrient] eq "MX" ? {south north north south} : {}}]
    set master [$partition($name) getMaster]
    foreach layer {M1 M2 M3 M4 M5} {
        set sides [string map $flip [pin_sides $master $layer]]
        if {$layer eq "M5" && [$master getName] in $::env(FLOORPLAN_OPEN_M5_EDGES)} {
            set sides [lsort -unique [concat $sides [string map $flip [pin_sides $master M4]]]]
        }
        foreach side {west south east north} {
            set inset($side) [expr {$side in $sides ? $pin_reach : -$overhang}]
        }
        create_obstruction -layer $layer -region [list \
            [um [expr {[$outline xMin] + $inset(west)}]] [um [expr {[$outline yMin] + $inset(south)}]] \
            [um [expr {[$outline xMax] - $inset(east)}]] [um [expr {[$outline yMax] - $inset(north)}]]]
    }
}

# Cut rows and place taps
# A narrow halo leaves rows in every channel. The vertical channels then hold the repeaters at the bank
# pins, because nothing can buffer a bus over the neighbouring bank, and the horizontal channel holds
# the pipeline registers.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(FLOORPLAN_HALO_X) -halo_width_y $::env(FLOORPLAN_HALO_Y)

# Swap in scan flops
# The chains are stitched by place after global placement.
source [file join [file dirname [info script]] .. scan_swap.tcl]

# Pins
source [file join [file dirname [info script]] pins.tcl]

# Hold each port's ready logic at its pin
# outN_ready reaches the hold of its output register and the replay pointers with no register of its
# own, which makes it the tightest path of the top. The cells of its fan-out cone, up to the registers,
# are held in a small region beside the pin, clear of the queue manager. The region is inclusive, so
# other cells may stand there too.
# The output data registers and their enable multiplexers stay out of it, since they follow the data
# pins along the east edge.
proc feeds_output_data {inst} {
    if {[string match {u_crossbar.g_port*.data*} [$inst getName]]} { return 1 }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                if {![string match {u_crossbar.g_port*.data*} [[$load getInst] getName]]} { return 0 }
                incr loads
            }
        }
    }
    return [expr {$loads > 0}]
}
set size [dbu $::env(FLOORPLAN_READY_REGION)]
set core [$block getCoreArea]
set qm_box [$partition(u_qm) getBBox]
foreach port {0 1} {
    set pin [[lindex [[$block findBTerm out${port}_ready] getBPins] 0] getBBox]
    set low [expr {([$pin yMin] + [$pin yMax]) / 2 - $size / 2}]
    if {$low < [$qm_box yMax] && $low + $size > [$qm_box yMin]} {
        set low [expr {$low > ([$qm_box yMin] + [$qm_box yMax]) / 2 ? [$qm_box yMax] : [$qm_box yMin] - $size}]
    }
    set region [odb::dbRegion_create $block ready${port}]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$core xMax] - $size}] $low [$core xMax] [expr {$low + $size}]
    set cone [get_fanout -from [get_ports out${port}_ready] -flat -only_cells]
    foreach cell $cone {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [feeds_output_data $inst]} { continue }
        $region addInst $inst
    }
    puts "floorplan: region ready${port} holds [llength [$region getRegionInsts]] cells of the out${port}_ready cone"
}

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Save the floorplan
write_db $::env(TOP_OUT)/2_floorplan.odb
write_def $::env(TOP_OUT)/2_floorplan.def
