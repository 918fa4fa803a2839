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
define_pdn_grid -name partitions -macro -cells {mmu_bank mmu_qm} -grid_over_boundary -voltage_domains CORE \
    -halo [list $::env(FLOORPLAN_HALO_X) $::env(FLOORPLAN_HALO_Y)]
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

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
