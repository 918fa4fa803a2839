# Suir-MMU top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# Rails on M1 and M2 feed the top's own rows through M5 straps, which stop at the partitions. M6 crosses
# everything and lands on the partitions' M5 straps. M7 to M9 form the mesh that the bumps feed.
# The west strip holds the write-data flops and the drivers of the write buses, half of the top's
# power (20.0 of 41.5 mW) on a twentieth of its area, and dropped 4.6% with M5 at 10.8 um, M7 at 21.6
# and M8 and M9 at 43.2. M7 runs along the strip's length, and by estimate the drop built up along it between
# the M8 straps and along M6 to the bank edges. So M5 and M7 stand twice as dense, M8 four times and
# the M9 pins twice. M8 and M9 carry no signals.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.16
# The strip's last pair at that pitch stands at 20.5 um, and the banks' halo starts at 24.8, so the
# rows between, which hold write-data drivers, were fed through the rails alone: 1.51% of VDD at
# 24.5 um (top-trial-10). One more pair stands between them, checked below.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $::env(WEST_EDGE_PAIR) \
    -number_of_straps 1
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 10.8

# Vias
# The default V6 arrays stand closer than the kit's via spacing allows, and so do V8 arrays, so both
# connections take a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition grids
# Each partition brings its supplies up to M5 straps, and the top's M6 straps meet them there. The
# halo, as wide as the rows' halo, keeps the top's M5 straps off the partitions' edges.
# The drop analysis loads each of a partition's supply pins at one point, the middle of its M5
# strap, with the partition's whole current (2.9 mA a bank strap). With M6 at 10.8 um that current
# ran up to 6.5 um along the partition's 0.12 um strap to the next M6 crossing, and through that
# crossing's two V5 cuts: 24 and 8 mV of the banks' 34 mV (top-final-3). So a band of M6 straps
# crosses every partition's straps at their middle. The band spans the supply pins only, which
# leaves the open M5 strips along the pin edges to the top's signal routing. Offsets place a strap's
# centre above the partition's lower edge; the check below confirms them.
# On top-final-16 the banks still dropped 1.90% of VDD and 1.94% of VSS. Sign-off's currents put
# most of it in the two V5 cuts that a 0.288 um band strap gives each crossing (about 5.8 mV), in
# the partition strap between the load and those cuts, and in the M7 runs between the band and the
# mesh's M8 straps, 3 to 9 um away (about 4 mV): the M8 straps meant to lie over the band had not
# been drawn. The grid builder gave no message, and extra M8 straps between the mesh's pairs were
# left out in each of three trials, 1.0 um and 1.2 um clear of the mesh among them. So the band's
# straps take M6's widest width, 0.544 um, which doubles the cuts of each crossing and halves the
# band's resistance along its length, and the mesh's M8 pairs are moved so that one pair lies over
# the band.
# On top-final-22 the banks then read 1.55% of VSS. The largest part, about 4 mV, lay in the M8
# runs from the M7 straps to the M9 pins, 5.4 um either way for each VSS strap, so the banks' M8
# pairs stand at 5.4 um, twice as dense as the top's mesh. M8 carries no signals.
foreach {grid cell} {bank_grid mmu_bank qm_grid mmu_qm} {
    define_pdn_grid -name $grid -macro -cells $cell -grid_over_pg_pins -voltage_domains CORE \
        -halo [list $::env(FLOORPLAN_HALO_X) $::env(FLOORPLAN_HALO_Y)]
}
# A macro grid takes the place of the top grid's straps on its own layers over the partition, so
# each also repeats the top's M6 mesh at 10.8 um, with its M6 pairs clear of the band: the band
# alone left the partitions' straps fed at one row (top-final-13).
# The offsets below were set for a bank 169.29 um high and a queue manager 171.45 um high, and move
# with each partition's middle when its height changes: the band by the whole shift, the meshes by
# the shift less whole pitches.
proc follow {offset shift pitch} {
    return [format %.3f [expr {$offset + $shift - $pitch * round($shift / $pitch)}]]
}
set bank_shift [expr {[ord::dbu_to_microns $bank_height] / 2.0 - 84.645}]
set qm_shift [expr {[ord::dbu_to_microns $qm_height] / 2.0 - 85.725}]
# Banks: four VDD and VSS pairs, with a VDD and a VSS strap either side of the straps' middle,
# 84.645 um up the bank, and an M8 pair at 83.345 and 85.945 um over them
add_pdn_stripe -grid bank_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset [follow 3.453 $bank_shift 10.8]
add_pdn_stripe -grid bank_grid -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset [follow 7.745 $bank_shift 5.4]
add_pdn_stripe -grid bank_grid -layer M6 -width 0.544 -spacing 0.072 -pitch 1.232 \
    -offset [format %.3f [expr {83.105 + $bank_shift}]] -number_of_straps 4 -starts_with POWER
# Queue manager: three pairs, with a VSS and a VDD strap either side of its middle, 85.725 um up,
# the mesh's M6 pairs 5.4 um either side, and the M8 pair of the mesh at 84.34 and 86.94 um
add_pdn_stripe -grid qm_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset [follow 4.533 $qm_shift 10.8]
add_pdn_stripe -grid qm_grid -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset [follow 8.74 $qm_shift 10.8] \
    -starts_with POWER
add_pdn_stripe -grid qm_grid -layer M6 -width 0.544 -spacing 0.072 -pitch 1.232 \
    -offset [format %.3f [expr {84.185 + $qm_shift}]] -number_of_straps 3 -starts_with GROUND
foreach grid {bank_grid qm_grid} {
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

# Check the bands
# Each partition's middle, where the drop analysis loads its straps, needs a VDD and a VSS strap of
# its band whose edge lies within 0.1 um of it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach net {VDD VSS} {
        set nearest 1e9
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6" || [$wire xMin] < [$box xMin]
                    || [$wire xMax] > [$box xMax]} {
                    continue
                }
                set distance [expr {max(0, max([$wire yMin] - $middle, $middle - [$wire yMax]))}]
                set nearest [expr {min($nearest, $distance)}]
            }
        }
        set nearest [ord::dbu_to_microns $nearest]
        puts [format "pdn: %s %s band strap's edge %.3f um from the middle" [$inst getName] $net $nearest]
        if {$nearest > 0.1} {
            error "pdn: the $net band of [$inst getName] misses the middle of its straps by $nearest um"
        }
    }
}

# Check the west strip's edge pair
# A VDD and a VSS strap on M5 between the strip's regular pairs and the leftmost partition's halo,
# each 0.4 um or more clear of the halo.
set halo_start 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set halo_start [expr {min($halo_start, [[$inst getBBox] xMin] - [ord::microns_to_dbu $::env(FLOORPLAN_HALO_X)])}]
    }
}
set edge_pair {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire xMax] < $halo_start
                && [$wire xMax] > $halo_start - [ord::microns_to_dbu 2.0]} {
                lappend edge_pair $net [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]]
            }
        }
    }
}
puts "pdn: west strip edge straps $edge_pair, halo from [ord::dbu_to_microns $halo_start] um"
set nets [lsort -unique [lmap {net x0 x1} $edge_pair {set net}]]
if {$nets ne {VDD VSS} || [tcl::mathfunc::max {*}[lmap {net x0 x1} $edge_pair {set x1}]] > [ord::dbu_to_microns $halo_start] - 0.4} {
    error "pdn: the west strip's edge pair is missing or within 0.4 um of the partitions' halo"
}

# Check the grid
# M8 and M9 have no resistance in the platform's RC settings, which the drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report free M6 tracks across the bank edges
# Write buses to banks 1 and 3 and read buses from banks 0 and 2 all rise to M6 in the vertical
# channels. Free tracks are those no M6 strap of the grid blocks, over each bank's edge.
set block [ord::get_db_block]
set m6 [[[$block getDataBase] getTech] findLayer M6]
set grid [$block findTrackGrid $m6]
set reach [expr {[$m6 getWidth] / 2 + [ord::microns_to_dbu 0.072]}]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m6} {
                lappend straps [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]]
            }
        }
    }
}
foreach name {u_bank0 u_bank2} {
    set edge [[$block findInst $name] getBBox]
    set tracks 0
    set free 0
    foreach y [$grid getGridY] {
        if {$y <= [$edge yMin] || $y >= [$edge yMax]} continue
        incr tracks
        set blocked 0
        foreach strap $straps {
            if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} { set blocked 1; break }
        }
        if {!$blocked} { incr free }
    }
    puts "pdn: M6 tracks beside $name: $tracks, free of straps: $free"
}
