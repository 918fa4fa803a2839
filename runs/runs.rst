==============
Suir-MMU runs
==============

Each row is one run of the flow. Setup slack is at SS (0.63 V, 100 C) and
hold slack at FF, both with 5% derates, 10% on the macros, 30 ps setup and
10 ps hold uncertainty. Before the clock tree is built the clocks are ideal,
so hold is only indicative. Overflow (tracks over the adjusted capacity after the first global route)
and DRC count (violations left after detailed routing) are given once routing
has run. Slack of the final runs is the flow's final report at SS and FF on
extracted wires, and the top's from a session of each corner. Area is the placed standard-cell area without taps and fill; the
cell count includes buffers added by repair but not taps. Rows of RTL tests
and of the sign-off's function checks name what ran as their stage, and leave
the layout columns empty.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - bank-place-1
     - 9250516
     - mmu_bank
     - placement
     - +13.5
     - 0
     - -8.3
     -
     -
     - 17,219
     - 2,381
   * - qm64-place-1
     - 655fdd8
     - mmu_qm (64 queues)
     - placement
     - -15.3
     - -15.3
     - -10.0
     -
     -
     - 74,889
     - 12,515
   * - qm48-place-1
     - 90fbd71
     - mmu_qm
     - placement
     - +51.1
     - 0
     - -10.1
     -
     -
     - 59,942
     - 10,092
   * - bank-place-2
     - 90fbd71
     - mmu_bank
     - placement
     - +13.5
     - 0
     - -8.3
     -
     -
     - 17,219
     - 2,381
   * - qm48-place-2
     - 46d2651
     - mmu_qm
     - placement
     - +40.3
     - 0
     - -10.3
     -
     -
     - 60,705
     - 10,183
   * - top-place-1
     - 46d2651
     - suir_mmu
     - placement
     - +47.9
     - 0
     -
     -
     -
     - 29,073
     - 158,867 (all instances, 68%)
   * - bank-final-1
     - 347270b
     - mmu_bank
     - final
     - +1.9
     - 0
     - +3.7
     - 191
     - 0
     - 22,214
     - 3,113.7
   * - qm-final-1
     - 347270b
     - mmu_qm
     - final
     - +2.1
     - 0
     - +0.3
     - 199
     - 0
     - 64,999
     - 10,677.2
   * - top-final-1
     - 0dd8127
     - suir_mmu
     - final
     - -36.7
     - -5,290
     - +10.8
     -
     - 495
     - 41,067
     - 4,975 (top cells)
   * - qm-final-3
     - 0dd8127
     - mmu_qm
     - final
     - +16.2
     - 0
     - -1.4
     - 169
     - 0
     - 64,333
     - 10,594.5
   * - bank-final-3
     - d7e85d5
     - mmu_bank
     - final
     - -1.7
     - -1.7
     - +3.7
     - 191
     - 0
     - 22,229
     - 3,113.6
   * - top-final-2
     - ec5b2ed
     - suir_mmu
     - final
     - -16.2
     - -895
     - +8.6
     -
     - 486
     - 44,600
     - 5,254 (top cells)
   * - bank-final-4
     - working tree after 8a72632
     - mmu_bank
     - final, hold to 12 ps
     - -4.6
     - -5.0
     - +7.2
     - -
     - 0
     - -
     - -
   * - bank-final-6
     - working tree after 8a72632
     - mmu_bank
     - final, M5 strip, write inputs 270 ps
     - -2.7
     - -13.7
     - +8.3
     - -
     - 0
     - 22,527
     - 3,115.0
   * - bank-final-7
     - ff686cd
     - mmu_bank
     - final, every input 270 ps
     - -3.1
     - -15.7
     - +15.0
     - -
     - 0
     - 22,324
     - 3,123.9
   * - bank-final-8
     - working tree after 387f3ca
     - mmu_bank
     - final, scan port buffers at stitching (dropped)
     - -8.2
     - -1,364.2
     - +14.5
     - -
     - 0
     - -
     - -
   * - bank-final-9
     - 72461eb
     - mmu_bank
     - final, routed port buffers
     - -1.0
     - -8.7
     - +15.1
     - -
     - 0
     - -
     - -
   * - qm-final-4
     - 72461eb
     - mmu_qm
     - final, routed port buffers
     - +9.6
     - 0
     - -0.1
     - -
     - 0
     - -
     - -
   * - top-3
     - working tree after 8a72632
     - suir_mmu
     - final, scan chains in the RTL
     - -19.6 (SS session)
     - -
     - -
     - -
     - 357
     - -
     - -
   * - top-4
     - 0c8f941
     - suir_mmu
     - detailed route, M5 open over bank pin edges, SLVT ready cones
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - top-6
     - 88ce81b
     - suir_mmu
     - final, routed repair one corner a session
     - -14.7 (SS session)
     - -
     - +7.1 (FF session)
     - -
     - 0
     - -
     - -
   * - top-7
     - working tree after 88ce81b
     - suir_mmu
     - final, compact output pin groups (dropped)
     - -81.4 (SS session)
     - -
     - +9.9 (FF session)
     - -
     - 0
     - -
     - -
   * - top-8
     - e610fb1
     - suir_mmu
     - final, bank inputs hold 40 ps
     - +5.4 (SS session)
     - -
     - +9.7 (FF session)
     - -
     - 0
     - -
     - -
   * - bank-final-10
     - 4aba211
     - mmu_bank
     - final, inputs hold 40 ps
     - +1.3
     - 0
     - +15.1
     - -
     - 0
     - 20,266
     - 2,948.6
   * - bank-final-11
     - 1c94e21
     - mmu_bank
     - final, input ports moved onto new nets (dropped)
     - +1.3
     - 0
     - +15.1
     - -
     - 0
     - -
     - -
   * - bank-final-12
     - 1c94e21 with shift-mode hold repair
     - mmu_bank
     - final, shift-mode hold repaired in the layout (dropped)
     - -566.3
     - -484,088
     - +14.5
     - -
     - 0
     - -
     - -
   * - bank-final-13
     - 2e0e26e
     - mmu_bank
     - final, scan inputs hold 40 ps
     - -16.5
     - -75.7
     - +15.1
     - -
     - 0
     - 20,313
     - 2,951.5
   * - signoff-qm-final-4
     - 1110592 (layout of 72461eb)
     - mmu_qm
     - whole sign-off with --record: SIGNOFF PASS, setup +4.3 ps, hold +2.8 ps, drop 0.70%
     -
     -
     -
     -
     -
     -
     -
   * - bank-final-14
     - 7f705a5
     - mmu_bank
     - final, BUFx6f input port buffers
     - +1.3
     - 0
     - +15.1
     - -
     - 0
     - 20,275
     - 2,949.9
   * - top-final-3
     - 2e0e26e
     - suir_mmu
     - final, on bank-final-13 and qm-final-4
     - +12.9 (SS session)
     - 0
     - +8.3 (FF session)
     - -
     - 0
     - 36,145 (top cells)
     - 4,668.4 (top cells)
   * - top-final-4
     - 1110592 with the band and windows of 0.06 um
     - suir_mmu
     - final; router's repair still on ideal wires (dropped)
     - -14.4 (slow session)
     - 
     - +9.4 (FF session)
     - -
     - 193
     - -
     - -
   * - top-final-5
     - 1110592 with extraction in the timer
     - suir_mmu
     - final; stronger drivers of slow nets (dropped)
     - -41.7
     - -179
     - +9.9
     - -
     - 1
     - -
     - -
   * - top-final-6
     - 1110592 with windows of 0.15 um
     - suir_mmu
     - final; setup repair at the default area weight (dropped)
     - -67.6
     - -15,904
     - +11.2
     - -
     - 0
     - -
     - -
   * - top-final-9
     - 1110592 with the SLVT cones, halfway buffers and setup repair
     - suir_mmu
     - final (dropped)
     - -43.2
     - -4,694
     - +10.2
     - -
     - 0
     - -
     - -
   * - top-final-10
     - 1110592, halfway buffers on every slow net
     - suir_mmu
     - final (dropped)
     - -43.2
     - -4,758
     - +10.2
     - -
     - 0
     - -
     - -
   * - top-final-11
     - 7ef4aea
     - suir_mmu
     - final, setup repair may take SLVT
     - -32.3 (slow session)
     - -5,126
     - +10.0 (FF session)
     - -
     - 0
     - -
     - -
   * - top-final-12
     - 7ef4aea with the crossbar's registers clocked later
     - suir_mmu
     - final (dropped: hold repair undid it)
     - -87.7 (slow session)
     - 
     - +11.8
     - -
     - 0
     - -
     - -
   * - top-final-13
     - 2d95345
     - suir_mmu
     - final, cones freed after hold repair; whole sign-off stopped after routing (no fault), slack -11.4 ps
     - -32.3 (slow session)
     - -5,126
     - +10.0
     - -
     - 0
     - -
     - -
   * - top-final-14
     - a95b39d
     - suir_mmu
     - final, crossbar registers clocked later, mesh kept over the partitions (dropped: sign-off slack -44.1 ps)
     - +16.4
     - 0
     - +12.2
     - -
     - 0
     - -
     - -
   * - top-final-15
     - 998048f
     - suir_mmu
     - final, constraints read again on extracted wires (sign-off slack -8.0 ps)
     - +6.8
     - 0
     - +9.0
     - -
     - 0
     - -
     - -
   * - top-final-16
     - 69a9d82
     - suir_mmu
     - final, routed repair aims 25 ps high
     - +22.5
     - 0
     - +13.0
     - -
     - 0
     - -
     - -
   * - top-final-17
     - e9d0f70, first version (window metal as port shapes, long nets from 150 um)
     - suir_mmu
     - final; the changed abstracts moved placement and the tree (latency 381.9 to 691.5 ps after the tree), and the outN_ready paths to g_port[1] missed; with the long-net rule off, -5.3 ps
     - -17.8
     - -95.5
     - +12.8
     - -
     - 0
     - -
     - -
   * - top-final-18
     - 0d467f5
     - suir_mmu
     - final, pin windows filled, shift mode and port skew repaired; sign-off slack, clocks and electrical (--only): setup +4.2 ps, hold +12.2 ps, port skew passes, 17 pins over the slew limit (397.9 ps)
     - +14.6
     - 0
     - +12.5
     - -
     - 0
     - -
     - -
   * - top-final-19
     - 0d467f5 and the slew rounds of e43ad58
     - suir_mmu
     - final, long nets buffered halfway and slew repaired again on the routed wires; sign-off (--only slack,clocks,electrical): setup +2.1 ps, hold +7.6 ps, port skew 21.4 ps, slew 295.2 ps, all pass
     - +14.7
     - 0
     - +8.5
     - -
     - 0
     - -
     - -
   * - top-final-20
     - as top-final-19, with the widened supply bands of e43ad58
     - suir_mmu
     - final; sign-off (--only ir,slack,clocks,electrical): one pin over the slew limit (386.7 ps, a halfway buffer legalised back beside its driver across bank 2), IR not counted (seven buffers of the slew rounds on no supply net)
     - +22.8
     - 0
     - +12.5
     - -
     - 0
     - -
     - -
   * - top-final-21
     - as top-final-20, supplies connected in the rounds, wide wires where halfway lies over a partition
     - suir_mmu
     - final, one pin over 320 ps in the flow (rebuffer5999/A, 351.0 ps, its net on M3 to M5 in a channel); sign-off (--only ir, in a checkout without the partitions' sign-off reports, so with no current drawn by the partitions): 1.43% of VDD and 1.41% of VSS, both at the west strip; not a figure for the banks
     - +25.0
     - 0
     - +12.5
     - -
     - 0
     - -
     - -
   * - top-final-22
     - e43ad58
     - suir_mmu
     - final, halfway points moved off the partitions; sign-off (--only slack,clocks,electrical): setup +14.1 ps, hold +11.7 ps, shift +97.4 ps, port skew 31.1 ps, slew 317.6 ps, all pass
     - +24.1
     - 0
     - +12.5
     - -
     - 0
     - -
     - -
   * - top-final-23
     - e43ad58 with the partition grids' M8 mesh at 2.0 um
     - suir_mmu
     - final; the wider M8 changed the routing and the flow read -14.5 ps after the hold session; its drop was not judged (the IR run was stopped to free the machine for top-final-24)
     - -14.5
     - -472.2
     - +12.5
     - -
     - 0
     - -
     - -
   * - top-final-24
     - cdc7fbe
     - suir_mmu
     - final, pins extended along their own wires in the abstracts; placement and the tree moved (port skew 116.3% of the limit before the routed repair); sign-off (--only routing,slack): setup -49.5 ps at SS, 364 endpoints (out1_ready to g_port[1].data[48]), routing 118 M4 and 132 M5 end-of-line keep-out faults (5,370 and 526 on top-final-22), 160 of them at the QM, where top wires now end at the far end of the longer pin and meet the obstruction beyond the window
     - -40.5
     - -5,731.1
     - +11.4
     - -
     - 0
     - -
     - -
   * - top-final-25
     - be2f83b for the QM's abstract, cdc7fbe for the banks'
     - suir_mmu
     - final; the bank views were not written again, since the top's stages do not rebuild them, so only the QM's abstract had the shorter pin wires; flow read -44.4 ps (out0_ready to g_port[0].data[267], 10 buffers over 334 um); not signed off
     - -44.4
     - -2,715.7
     - +9.8
     - -
     - 0
     - -
     - -
   * - top-final-26
     - be2f83b
     - suir_mmu
     - final, pins' own wires stopped 0.06 um short of the windows' ends in both abstracts; sign-off (--only slack,clocks,electrical and --only routing): setup -2.3 ps at SS, 8 endpoints (out0_ready to g_port[0].data[467]), hold +11.8 ps, port skew 22.6 ps, slew 295.5 ps; routing has no end-of-line keep-out fault left, and 3 Rect Only markers on M5 at one net with the wide-wire rule (net9487, at bank 2's south-west corner)
     - +6.5
     - 0
     - +12.2
     - -
     - 0
     - -
     - -
   * - top-final-27
     - 681ad31
     - suir_mmu
     - final, the banks' M8 pairs at 5.4 um; placement and the tree as on top-final-26, routing changed; a second checkout of the same grid gave the same DEF and netlist byte for byte; sign-off (--only slack,clocks,electrical): setup +4.7 ps at SS, hold +11.8 ps at FF, shift +164.9 ps, port skew 18.7 ps, clock slew 37.5 ps, worst slew 314.7 ps, all pass
     - +14.3
     - 0
     - +12.0
     - -
     - 0
     - -
     - -
   * - signoff-eco_a-2
     - 69a9d82
     - mmu_qm (eco_a)
     - ECO A patch of qm-final-4; sign-off equiv, frozen, slack: pass
     - +4.8
     - 
     - +2.9
     - -
     - -
     - -
     - -
   * - signoff-eco-3
     - 69a9d82
     - suir_mmu (eco)
     - ECO B patch of top-final-16; sign-off equiv and frozen pass, slack fails
     - -101.0
     - -7,977
     - +12.8
     - -
     - -
     - -
     - -
   * - signoff-eco-4
     - 2c41b89
     - suir_mmu (eco)
     - ECO B patch of top-final-22 (31 cells and one register added, 11 removed); sign-off equiv and frozen pass, slack fails (16 endpoints)
     - -76.5
     -
     - +11.7
     -
     -
     -
     -
   * - signoff-eco-5
     - ce9643f
     - suir_mmu (eco)
     - ECO B patch of top-final-27, repair over the failing paths' cells (81 cells added, 3 removed, 125 resized, 10 moved; flow +14.3 ps, +24.8 ps through the patch); sign-off equiv, frozen and slack pass
     - +4.7
     -
     - +11.8
     -
     -
     -
     -
   * - targets-9
     - 526585d
     - every level
     - own checks on bank-final-14, qm-final-4 and top-final-27: flat timing +29.9 ps setup, +11.3 ps hold; SLVT 4.45% of the top's cells; clock at the flops 538.5 to 594.8 ps at SS; utilization and channels pass
     - +29.9
     -
     - +11.3
     -
     -
     -
     -
   * - gate-5
     - 526585d
     - every level
     - gate-level scan shift, four-state and workload on the final netlists (bank-final-14, qm-final-4, top-final-27): all pass; latency 8 to 8, 1.729 uniform reads, 2.000 directed reads and writes
     -
     -
     -
     -
     -
     -
     -
   * - gate-3
     - b0dca36
     - every level
     - gate-level scan shift, four-state and workload on the final netlists (bank-final-14, qm-final-4, top-final-16): all pass; latency 8 to 8, 1.729 uniform reads, 2.000 directed reads and writes
     - 
     - 
     - 
     - 
     - 
     - -
     - -
   * - targets-7
     - bebecd7
     - every level
     - own checks on bank-final-14, qm-final-4 and top-final-16: flat timing +31.7 ps setup, +11.3 ps hold; SLVT 4.27% of the top's cells; clock at the flops 516.1 to 621.9 ps at SS; utilization and channels pass
     -
     -
     -
     -
     -
     -
     -
   * - gate-4
     - 2c41b89
     - every level
     - gate-level scan shift, four-state and workload on the final netlists (bank-final-14, qm-final-4, top-final-22): all pass; latency 8 to 8, 1.729 uniform reads, 2.000 directed reads and writes
     -
     -
     -
     -
     -
     -
     -
   * - targets-8
     - 2c41b89
     - every level
     - own checks on bank-final-14, qm-final-4 and top-final-22: flat timing +35.1 ps setup, +11.3 ps hold; SLVT 3.41% of the top's cells; clock at the flops 566.3 to 626.2 ps at SS; utilization and channels pass
     -
     -
     -
     -
     -
     -
     -
   * - signoff-top-final-16
     - b0dca36 (layout of 69a9d82)
     - suir_mmu
     - whole sign-off with --record: SIGNOFF FAIL, 21 passed; fails clocks (port skew 50.955 ps), sdc (4 ns bound, taken back), ir 1.90%/1.94%, lvs 6 shorts, drc 2 faults, one slew pin
     - +13.4
     -
     - +12.8
     -
     -
     -
     -
   * - signoff-top-final-22
     - 2c41b89 (layout of e43ad58)
     - suir_mmu
     - whole sign-off with --record: SIGNOFF FAIL, 27 passed; fails ir (VSS 1.55% at the banks) and routing (5,370 M4 and 526 M5 end-of-line keep-out faults at the partitions' pins); LVS and DRC pass
     - +14.1
     -
     - +11.7
     -
     -
     -
     -
   * - signoff-top-final-27
     - 526585d (layout of 681ad31)
     - suir_mmu
     - whole sign-off with --record: SIGNOFF PASS, 29 passed; setup +4.7 ps at SS, hold +11.8 ps at FF, port skew 18.7 ps, drop 1.39% of VDD and 1.41% of VSS, routing, LVS and DRC (543 sampled windows) clean
     - +4.7
     -
     - +11.8
     -
     -
     -
     -
   * - eco-size-1
     - 46faa02
     - ECO modules alone
     - synthesis of the changed modules
     -
     -
     -
     -
     -
     - -51 (qm_admission), +33 (qm_pushout_sampler), +5 (top_arbiter)
     -
   * - eco-function-1
     - 46faa02
     - mmu_qm (eco_a), suir_mmu (eco)
     - RTL tests (make eco-test), all pass
     -
     -
     -
     -
     -
     -
     -
   * - eco-base-1
     - 46faa02
     - suir_mmu (ECO tests, base RTL)
     - RTL tests, every ECO check fails
     -
     -
     -
     -
     -
     -
     -
   * - eco-mutants-1
     - 46faa02
     - suir_mmu (six mutants of the ECO RTL)
     - RTL tests, every mutant caught
     -
     -
     -
     -
     -
     -
     -
   * - signoff-eco_a-1
     - 46faa02
     - mmu_qm (eco_a)
     - sign-off lock, design, bench, mutants: pass
     -
     -
     -
     -
     -
     -
     -
   * - signoff-eco-1
     - 46faa02
     - suir_mmu (eco)
     - sign-off lock, design, bench, mutants: mutants fail, 25 of 30
     -
     -
     -
     -
     -
     -
     -
   * - signoff-eco-2
     - 696cc0d
     - suir_mmu (eco)
     - sign-off mutants: 26 of 30 caught (at least 85%), with a directed test that fills bank 0's link-write queue
     -
     -
     -
     -
     -
     -
     -
   * - views-1
     - 88ce81b
     - suir_mmu
     - hand-off views, base
     - -0.1
     -
     - +6.8
     -
     -
     -
     -
   * - views-2
     - db6a0e0
     - suir_mmu (eco)
     - hand-off views, ECO
     - -200.8
     -
     - +5.6
     -
     -
     -
     -
   * - qm-eco-a-1
     - de0c67b
     - mmu_qm, ECO A
     - ECO layout
     - +9.6
     - 0
     - -0.1
     -
     - 0
     - 64,338
     - 10,593.2
   * - top-eco-b-1
     - de0c67b
     - suir_mmu, ECO B
     - ECO layout
     - -193.2
     - -10,950
     - +5.8
     -
     - 0
     - 45,128
     - 4,823.3 (top cells)
   * - views-3
     - 2e0e26e
     - suir_mmu
     - hand-off views, base
     - +28.2
     -
     - +8.7
     -
     -
     -
     -
   * - views-4
     - de0c67b
     - suir_mmu (eco)
     - hand-off views, ECO
     - -193.2
     -
     - +5.8
     -
     -
     -
     -
   * - views-5
     - b372dc5
     - every level, both revisions
     - hand-off views (make views) of bank-final-14, qm-final-4, top-final-27 and the ECO layouts on them; all nine views of every level pass their check; base top at SS and FF (ECO top +24.8 ps at SS, its SPEF still without coupling)
     - +38.7
     -
     - +12.0
     -
     -
     -
     -
   * - rebuild-hooks-1
     - 3cbb949
     - every level, both revisions
     - layouts rebuilt after the router hooks moved to the tools folder: every partition and top DEF, netlist and SPEF the same as before, GDS the same but for its time stamps; ECO A's SPEF now holds coupling; ECO B patched again on the new ECO A views (120 cells added, 13 removed, 173 resized, 14 moved; flow +14.3 ps, +12.0 ps)
     - +14.3
     - 0
     - +12.0
     -
     -
     - 37,991 (top cells, ECO)
     - 4,796.1 (top cells, ECO)
   * - signoff-eco-6
     - 5a7f2dc (layout of 3cbb949)
     - suir_mmu (eco)
     - ECO B of rebuild-hooks-1; sign-off equiv, frozen and slack pass (cells_added 120, cells_moved 14, cells_resized 173)
     - +4.7
     -
     - +11.8
     -
     -
     -
     -
   * - views-6
     - 3cbb949
     - suir_mmu (eco), mmu_qm (eco)
     - hand-off views of the ECO revision of rebuild-hooks-1, SPEF with coupling (2.87 million couplings at the top, 1.50 million in the QM); all nine views pass; ECO top at SS and FF
     - +21.9
     -
     - +12.0
     -
     -
     -
     -
   * - release-base-1
     - b372dc5
     - every level
     - make signoff SIGNOFF_REVISIONS=base in a clean clone under /var/cache; mmu_bank SIGNOFF PASS with the lock check N/A (no locked limits beside the clone), targets-check and gate-level runs pass; stopped during the QM's run
     - +25.0
     -
     - +13.3
     -
     -
     -
     -
   * - release-base-2 (mmu_bank)
     - 5a7f2dc
     - mmu_bank
     - make signoff SIGNOFF_REVISIONS=base, clean clone, empty build folder: whole run SIGNOFF PASS, 29 passed, lock compared; layout equal to bank-final-14
     - +25.0
     -
     - +13.3
     -
     - 0
     - 20,275
     - 2,949.9
   * - release-base-2 (mmu_qm)
     - 5a7f2dc
     - mmu_qm
     - same call: whole run SIGNOFF PASS, 29 passed; layout equal to qm-final-4
     - +4.3
     -
     - +2.8
     -
     - 0
     - 64,339
     - 10,593.5
   * - release-base-2 (suir_mmu)
     - 5a7f2dc
     - suir_mmu
     - same call: whole run SIGNOFF PASS, 30 passed (levels included); DEF equal to top-final-27; drop 1.41%, port skew 18.7 ps, DRC on 543 windows clean; targets-check and gate-level runs on the same build pass
     - +4.7
     -
     - +11.8
     -
     - 0
     - 37,884
     - 4,783.8
   * - signoff-eco_a-3
     - 5a7f2dc
     - mmu_qm (eco_a)
     - whole sign-off of ECO A in the clean clone of release-base-2: SIGNOFF FAIL, 23 passed; grid and ir (39 added cells without supply), clocks, sdc, constrained and exceptions (constraint audit past the 60-minute time-out), record (no row in runs/signoff.csv); setup +4.8 ps, hold +2.9 ps
     -
     -
     -
     -
     -
     -
     -
   * - eco-gc-1
     - ddeefbe
     - mmu_qm (eco_a), suir_mmu (eco)
     - ECO layouts built again with the added cells' supply pins tied (global_connect): ECO A 39 cells added, 40 removed; ECO B 120 added, 13 removed, 173 resized, 14 moved; hand-off views of the ECO revision pass
     - +14.3 (ECO B)
     - 0
     - +12.0 (ECO B)
     -
     -
     -
     -
   * - so-eco_a-gc
     - ddeefbe
     - mmu_qm (eco_a)
     - sign-off grid, equiv, frozen and slack on eco-gc-1: pass
     - +4.8
     -
     - +2.9
     -
     -
     -
     -
   * - so-eco-gc
     - ddeefbe
     - suir_mmu (eco)
     - sign-off grid, equiv, frozen and slack on eco-gc-1: pass
     - +4.7
     -
     - +11.8
     -
     -
     -
     -
   * - eco-gate-1
     - 0413d94
     - suir_mmu (eco)
     - gate-level four-state, workload, directed and conflict runs on the ECO netlists of ddeefbe: pass, 1.747 reads per cycle, latency 8 to 8, 2.000 directed reads and writes
     -
     -
     -
     -
     -
     -
     -
   * - signoff-eco_a-4
     - 34d2dae
     - mmu_qm (eco_a)
     - whole sign-off of ECO A with --record on eco-gc-1: SIGNOFF PASS, 29 passed; 39 cells added, 40 removed, none moved or resized; drop 0.70%, DRC clean; figures written to runs/signoff.csv
     - +4.8
     -
     - +2.9
     -
     - 0
     -
     - 10,593.2
   * - signoff-eco-7
     - 839ba50
     - suir_mmu (eco)
     - whole sign-off of ECO B with --record on eco-gc-1: SIGNOFF FAIL, 27 passed; electrical (eco_cell_90/B1 339.5 ps and _16203_/B 328.6 ps over 320 ps at SS), crossings (scan_in into bank 0 not listed), levels (no bank run on the working build's GDS); DRC on 543 windows, LVS, routing and IR pass; figures not committed
     - +4.7
     -
     - +11.8
     -
     - 0
     -
     -
   * - eco-slew-1
     - c7b100f
     - suir_mmu (eco)
     - ECO B layout with the slew step: _16202_ NAND2x1 to NAND2x2, 359.4 to 208.7 ps; 120 cells added, 13 removed, 174 resized, 14 moved; no net over the limit; ECO A kept from eco-gc-1
     - +14.3
     - 0
     - +12.0
     -
     -
     -
     -
   * - signoff-bank-ws
     - bfddab7
     - mmu_bank
     - whole sign-off of the bank in the working build, for the levels check of the ECO top: SIGNOFF PASS, 29 passed
     - +25.0
     -
     - +13.3
     -
     - 0
     -
     -
   * - so-eco-slew
     - bfddab7
     - suir_mmu (eco)
     - sign-off equiv, crossings, frozen, electrical and slack on eco-slew-1: pass (goals erred, no outline in a partial run)
     - +4.7
     -
     - +11.8
     -
     -
     -
     -
   * - eco-gate-2
     - bfddab7
     - suir_mmu (eco)
     - eco-scan-shift-eco and the gate-level four-state, workload, directed and conflict runs on eco-slew-1: pass, 1.747 reads per cycle, latency 8 to 8, 2.000 directed reads and writes
     -
     -
     -
     -
     -
     -
     -
   * - views-7
     - 7fa8643
     - all (eco)
     - hand-off views of the ECO revision on eco-slew-1 (ECO A of eco-gc-1): all nine files of every level pass their check; ECO top models +21.8 ps setup at slow, +12.0 ps hold at fast
     -
     -
     -
     -
     -
     -
     -
   * - signoff-eco-8
     - bfddab7
     - suir_mmu (eco)
     - whole sign-off of ECO B with --record on eco-slew-1: SIGNOFF PASS, 30 passed (levels included); 120 cells added, 13 removed, 174 resized, 14 moved; drop 1.41%, DRC on 543 windows clean; figures written to runs/signoff.csv
     - +4.7
     -
     - +11.8
     -
     - 0
     -
     - 4,796.2
   * - qm-trial-1
     - 0796da7
     - mmu_qm
     - final report; the pushout sampler's check on the queue counts
     - +1.6
     - 0
     - -3.6
     -
     -
     - 64,516
     - 10,620.3
   * - top-trial-1
     - 85ab1c8
     - suir_mmu
     - routed repair, two-corner report, on qm-trial-1; the empty output register loads through one OR2 ahead of the outN_ready tree, -50.8 ps on out0_ready to the output data register
     - -50.8
     -
     - +11.2
     -
     -
     -
     -
   * - top-trial-2
     - ac1c3d4
     - suir_mmu
     - floorplan, stopped by the grid's own check: VDD band of u_qm 0.171 um off the middle of its straps
     -
     -
     -
     -
     -
     -
     -
   * - bank-trial-2
     - 19557a5
     - mmu_bank
     - final report; the link-write hold at 13 entries
     - 0.0
     - 0
     - +15.2
     -
     -
     - 21,133
     - 2,997.0
   * - qm-trial-2
     - 19557a5
     - mmu_qm
     - final report; 32-entry link-write buffers with pop counters, 61,208 cells synthesized
     - -2.9
     - -3.5
     - +1.3
     -
     -
     - 72,355
     - 11,758.0
   * - qm-slack-1
     - 19557a5
     - mmu_qm
     - sign-off slack on qm-trial-2: PASS
     - +1.5
     -
     - +0.5
     -
     -
     -
     -
   * - top-trial-3
     - 3ce86fd
     - suir_mmu
     - routed repair, two-corner report, on bank-trial-2 and qm-trial-2; a valid copy for each slice of the output register, +2.1 ps after the functional repair in one corner
     - -15.9
     -
     - +9.5
     -
     -
     -
     -
   * - top-slack-1
     - 3ce86fd
     - suir_mmu
     - sign-off slack on top-trial-3: FAIL, 43 endpoints short (write data to bank 1, bank 0's read data to the east edge)
     - -27.0
     - -225.2
     - +12.2
     -
     -
     -
     -
   * - eco-a-trial-1
     - 3ce86fd
     - mmu_qm (eco)
     - ECO A on qm-trial-2: 44 cells added, 39 removed
     - +0.8
     - 0
     - +1.3
     -
     -
     - 72,360
     - 11,758.3
   * - signoff-bank-rtl-1
     - 380ffed
     - mmu_bank
     - whole sign-off of bank-trial-2 with --record: SIGNOFF FAIL, 27 passed, electrical failed (23 scan-enable pins up to 381.5 ps at SS)
     - +6.9
     -
     - +14.9
     -
     - 0
     -
     -
   * - top-trial-4
     - 380ffed
     - suir_mmu
     - routed repair, two-corner report; every small buffer on paths under 25 ps made stronger (12,385 cells)
     - -16.5
     -
     - +9.7
     -
     -
     -
     -
   * - top-trial-5
     - e13e919
     - suir_mmu
     - routed repair, two-corner report; only buffers whose stage takes over 80 ps made stronger (17 cells)
     - -1.4
     -
     - +9.2
     -
     -
     -
     -
   * - bank-trial-3
     - e13e919
     - mmu_bank
     - final report; a 20% slew margin in the placement repair, layout the same as bank-trial-2
     - 0.0
     - 0
     - +15.2
     -
     -
     - 21,133
     - 2,997.0
   * - qm-trial-3
     - e13e919
     - mmu_qm
     - final report; every link write dropped on its parent's pop, 57,852 cells synthesized
     - +7.9
     - 0
     - -0.5
     -
     -
     - 68,463
     - 11,205.3
   * - bank-trial-4
     - e13e919
     - mmu_bank
     - final report; a first routed slew step that read slews with the scan constants in place and found no net
     - 0.0
     - 0
     - +15.2
     -
     -
     - 21,133
     - 2,997.0
   * - qm-trial-4
     - e13e919
     - mmu_qm
     - final report; the same first slew step, no net found
     - +7.9
     - 0
     - -0.5
     -
     -
     - 68,463
     - 11,205.3
   * - bank-trial-5
     - 595e961
     - mmu_bank
     - final report; the routed slew step with the constants lifted, scan-enable net from 394.4 to 231.5 ps
     - +0.6
     - 0
     - +15.2
     -
     - 0
     - 21,116
     - 3,023.1
   * - qm-trial-5
     - 595e961
     - mmu_qm
     - final report; the same step on four nets
     - +7.9
     - 0
     - -0.5
     -
     - 0
     - 68,463
     - 11,205.4
   * - bank-se-2
     - 595e961
     - mmu_bank
     - sign-off slack and electrical on bank-trial-5: PASS
     - +8.1
     -
     - +14.9
     -
     -
     -
     -
   * - qm-se-2
     - 595e961
     - mmu_qm
     - sign-off slack and electrical on qm-trial-5: PASS
     - +2.9
     -
     - +0.8
     -
     -
     -
     -
   * - top-trial-6
     - e13e919
     - suir_mmu
     - stopped at placement, since the partitions were laid out again
     -
     -
     -
     -
     -
     -
     -
   * - top-trial-7
     - 595e961
     - suir_mmu
     - routed repair, two-corner report, on bank-trial-5 and qm-trial-5
     - +20.7
     -
     - +10.2
     -
     - 0
     -
     -
   * - top-se-2
     - 595e961
     - suir_mmu
     - sign-off slack and electrical on top-trial-7: PASS
     - +8.3
     -
     - +9.9
     -
     -
     -
     -
   * - eco-a-trial-2
     - 595e961
     - mmu_qm (eco)
     - ECO A on qm-trial-5: 34 cells added, 44 removed
     - +2.8
     - 0
     - +1.1
     -
     -
     - 68,453
     - 11,204.8
   * - eco-b-trial-2
     - 7f4dfde
     - suir_mmu (eco)
     - ECO B on top-trial-7: the patch added 158 cells and a register on a deep replay path (-141.2 ps through it), and the repair grew it to 1,135 added, 260 resized, 59 moved
     - -141.6
     - -895.3
     - +10.2
     -
     -
     - 45,598
     - 5,463.4
   * - signoff-bank-rtl-2
     - 595e961
     - mmu_bank
     - whole sign-off of bank-trial-5 with --record: SIGNOFF PASS, 28 passed; figures written to runs/signoff.csv
     - +8.1
     -
     - +14.9
     -
     - 0
     - 21,116
     - 3,023.1
   * - targets-10
     - 595e961
     - all
     - make targets-check on bank-trial-5, qm-trial-5 and top-trial-7: FAIL, flat timing hold -8.8 ps at SS on 13 endpoints of read port 1's output register from out1_ready; SLVT share, utilization, channels and clock latency passed
     - +25.3
     -
     - -8.8
     -
     -
     -
     -
   * - gate-6
     - 595e961
     - suir_mmu
     - make gate-simulations on the final netlists of top-trial-7: workload 1.736 reads per cycle, latency 8 to 8, directed 2.000 reads and writes; PASS
     -
     -
     -
     -
     -
     -
     -
   * - views-8
     - 595e961
     - all
     - make views-base: all nine views of each level pass their check; the top's view sessions read hold -1.7 ps at SS and -14.8 ps at FF without driving cells
     -
     -
     -
     -
     -
     -
     -
   * - ci-1
     - 1888bb8
     - all
     - CI from a clean clone: PASS; sign-off on the sources 99.86% of lines, 99.59% of branches, mutants 90% and 100% of control
     -
     -
     -
     -
     -
     -
     -
   * - signoff-qm-rtl-1
     - 5b89416
     - mmu_qm
     - whole sign-off of qm-trial-5 (layout of 595e961) with --record: SIGNOFF PASS, 28 passed; drop 0.70% of VSS, 37.3 mW; figures written to runs/signoff.csv
     - +2.9
     -
     - +0.8
     -
     - 0
     - 68,463
     - 11,205.4
   * - eco-a-se-2
     - 595e961
     - mmu_qm (eco)
     - sign-off slack and electrical on eco-a-trial-2: PASS
     - +3.2
     -
     - +0.7
     -
     -
     -
     -
   * - eco-b-2
     - d31612b
     - suir_mmu (eco)
     - ECO B on top-trial-7 with the solver's witnesses as patterns and the requests kept as nets: patch 55 cells and a register added, 41 removed, 20 pins moved; after the repair 932 added, 276 resized, 38 moved
     - +13.4
     -
     - +10.2
     -
     -
     -
     -
   * - eco-b-3
     - 46e74e7
     - suir_mmu (eco)
     - the same with sizing first and buffers only on the patch's own nets: 289 added, 41 removed, 93 resized, 23 moved, over the specification's 150 added; equivalent to the patched RTL
     - +14.4
     -
     - +10.2
     -
     -
     -
     -
   * - ecob-se-3
     - 46e74e7
     - suir_mmu (eco)
     - sign-off slack and electrical on eco-b-3: PASS
     - +8.3
     -
     - +9.9
     -
     -
     -
     -
   * - signoff-top-rtl-1
     - 5b89416
     - suir_mmu
     - whole sign-off of top-trial-7 (layout of 595e961) with --record: SIGNOFF FAIL, 28 passed, goals failed: die area 269,540 um2 against the specification's 267,100 (the outline at the RTL freeze); drop 1.41% of VDD and 1.44% of VSS, 376.7 mW, levels passed
     - +8.3
     -
     - +9.9
     -
     - 0
     -
     -
   * - qm-trial-6
     - 1fc88fc
     - mmu_qm
     - trial, not committed: FLOORPLAN_ASPECT 0.636, core 112.86 x 177.39 um; final report; sign-off slack and electrical PASS (qm-se-6, +3.2 and +4.2 ps)
     - +4.0
     - 0
     - +1.0
     -
     - 0
     - 67,946
     - 11,149.6
   * - top-trial-8
     - 1fc88fc
     - suir_mmu
     - trial on qm-trial-6: die back to 588.816 x 453.600 um; routed repair, two-corner report
     - -3.1
     -
     - +13.0
     -
     - 0
     -
     -
   * - top-se-8
     - 1fc88fc
     - suir_mmu
     - sign-off slack and electrical on top-trial-8: FAIL, -6.9 ps at SS on out1_ready (16 endpoints) and -211.9 ps in shift mode from rst_n to the output register's valid copies, whose D pins carry hold buffers; electrical PASS
     - -211.9
     -
     - +12.9
     -
     -
     -
     -
   * - ci-2
     - 57aee4e
     - all
     - CI from a clean clone: PASS
     -
     -
     -
     -
     -
     -
     -
   * - qm-trial-7
     - e2d07d1
     - mmu_qm
     - final report; FLOORPLAN_ASPECT 0.636 committed, core 112.86 x 177.39 um, as qm-trial-6
     - +4.0
     - 0
     - +1.0
     -
     - 0
     - 67,946
     - 11,149.6
   * - top-trial-9
     - ef4a5b2
     - suir_mmu
     - on qm-trial-7 before the routed repair's changes (not committed): as top-trial-8, shift mode -192.5 ps after the slew rounds through a halfway buffer 62 um from the reset bypass; two-corner report
     - -3.1
     -
     - +13.0
     -
     - 0
     -
     -
   * - top-trial-10
     - e2d07d1
     - suir_mmu
     - halfway buffers take only their far loads, shift mode repaired after the slew rounds (-20.8 to +60.0 ps), functional setup repaired again in the hold session (-4.7 to +7.4 ps); die 588.816 x 453.600 um; two-corner report
     - +7.8
     - 0
     - +13.0
     -
     - 0
     - 41,993
     - 5,159.9
   * - top-se-10
     - e2d07d1
     - suir_mmu
     - sign-off slack and electrical on top-trial-10: PASS; shift mode +43.5 ps on the raw reset's bound
     - +0.4
     -
     - +12.9
     -
     -
     -
     -
   * - eco-a-trial-3
     - e2d07d1
     - mmu_qm (eco)
     - ECO A on qm-trial-7: 34 cells added, 40 removed, none resized or moved; equivalent to the patched RTL
     - +4.8
     - 0
     - +3.2
     -
     - 0
     - 67,940
     - 11,149.2
   * - eco-a-se-3
     - e2d07d1
     - mmu_qm (eco)
     - sign-off slack and electrical on eco-a-trial-3: PASS
     - +3.5
     -
     - +3.1
     -
     -
     -
     -
   * - eco-b-4
     - 80b40e1
     - suir_mmu (eco)
     - ECO B on top-trial-10 with SLVT open to the repair: patch 22 cells and a register added, 8 removed; repair 27 Vt swaps and 12 buffers; final 35 added, 8 removed, 38 resized, 2 moved; equivalent to the patched synthesis and the patched RTL
     - +7.9
     - 0
     - +13.0
     -
     - 0
     - 42,020
     - 5,162.7
   * - ecob-se-4
     - 80b40e1
     - suir_mmu (eco)
     - sign-off slack and electrical on eco-b-4: PASS, setup +0.08 ps at SS on the out1_ready cone
     - +0.1
     -
     - +12.9
     -
     -
     -
     -
   * - signoff-qm-rtl-2
     - e2d07d1
     - mmu_qm
     - whole sign-off of qm-trial-7 with --record: SIGNOFF PASS, 28 passed; drop 0.70% of VDD, 0.69% of VSS, 37.1 mW; 45 minutes; figures written to runs/signoff.csv
     - +3.2
     -
     - +4.2
     -
     - 0
     -
     -
   * - targets-11
     - 80b40e1
     - all
     - make targets-check on bank-trial-5, qm-trial-7 and top-trial-10: PASS; flat setup +13.2 ps (func, SS), flat hold +10.4 ps (func, FF); SLVT 4.08% of the top's cells
     - +13.2
     -
     - +10.4
     -
     -
     -
     -
   * - release-3
     - 020601c
     - all
     - make signoff SIGNOFF_RUN_ARGS=--record from a clean clone: mmu_bank and mmu_qm SIGNOFF PASS; suir_mmu SIGNOFF FAIL, 27 passed, drop 1.51% of VDD (1.5%) and one V4.S.1-2-3 marker at the queue manager's pin desc1_queue[2]; mmu_qm_eco_a SIGNOFF PASS; suir_mmu_eco SIGNOFF FAIL, 28 passed, drop 1.52% of VDD and the same V4 marker; targets, gate, eco-scan-shift and eco-gate PASS; figures written to runs/signoff.csv
     - +0.4
     -
     - +12.9
     -
     -
     -
     -
   * - top-trial-11
     - 80b40e1
     - suir_mmu
     - trial, not committed: an M5 supply pair at 23.8 um in the west strip; two-corner report
     - +7.7
     - 0
     - +12.7
     -
     - 0
     -
     -
   * - ir-11
     - 80b40e1
     - suir_mmu
     - sign-off IR on top-trial-11: PASS, 1.07% of VDD, 1.30% of VSS
     -
     -
     -
     -
     -
     -
     -
   * - top-se-11
     - 80b40e1
     - suir_mmu
     - sign-off slack and electrical on top-trial-11: FAIL, -10.7 ps at SS, out1_ready to read port 1's output data, 52 endpoints
     - -10.7
     -
     - +3.7
     -
     -
     -
     -
   * - top-trial-12
     - 80b40e1
     - suir_mmu
     - trial, not committed: the same with the partitions' cuts as obstruction in the pin windows, and hold repair kept to the setup margin; two-corner report
     - +10.1
     - 0
     - +12.9
     -
     - 0
     -
     -
   * - top-se-12
     - 80b40e1
     - suir_mmu
     - sign-off slack and electrical on top-trial-12: FAIL, -10.3 ps at SS on one endpoint of out0_ready
     - -10.3
     -
     - +11.9
     -
     -
     -
     -
   * - top-trial-13
     - 80b40e1
     - suir_mmu
     - trial, not committed: the same with 20 ps more input delay on outN_ready in the routed repair; one cut short left by the router at a bank pin
     - +4.2
     - 0
     - +11.7
     -
     - 1
     -
     -
   * - top-se-13
     - 80b40e1
     - suir_mmu
     - sign-off slack and electrical on top-trial-13: FAIL, -10.0 ps at SS on three endpoints of out0_ready, three slew faults up to 370.7 ps
     - -10.0
     -
     - +8.9
     -
     -
     -
     -
   * - ci-3
     - 01abf48
     - all
     - CI from a clean clone: PASS
     -
     -
     -
     -
     -
     -
     -
   * - ci-4
     - e2a54d8
     - all
     - CI from a clean clone: PASS
     -
     -
     -
     -
     -
     -
     -

Records of the runs that decided something:

- ``records/queue-count.rst``: the queue count from the first synthesis
- ``records/bank-placement.rst``: the bank's write-select pins and word channels
- ``records/mutant-baseline.rst``: the bench failing on the converted RTL
- ``records/bank-mutants.rst``: soft errors planted in the bank's SRAM models
- ``records/top-placement.rst``: rows in the vertical channels and repair on global routes
- ``records/protocol-models.rst``: both protocol models, their gaps and what they leave out
- ``records/bank-route.rst``: the bank's pair channels and outline (bank-route-1 to 5)
- ``records/partition-route-repair.rst``: repair on the routed partitions
- ``records/signoff-first-pass.rst``: the whole sign-off of every level
- ``records/eco-layout.rst``: the ECO A and ECO B patches on the routed layouts
- ``records/eco-function.rst``: tests of both ECO revisions, their failures on the base RTL and on mutants
- ``records/views.rst``: the hand-off views of both revisions, and the derates that their timing models carry
- ``records/closure-2.rst``: the bank's input buffers, the top's routed repair on extracted wires, the supply bands over the partitions and the abstracts' pin windows
- ``records/closure-3.rst``: slew on the routed top, the supply bands' width and M8 over them, and the top's whole sign-off on top-final-22
- ``records/closure-4.rst``: the pins' own wires in the abstracts, M8 over the banks, the top's whole sign-off on top-final-27 and ECO B's repair
- ``records/release.rst``: the release sign-off target, the base revision's clean ``make signoff``, the router hooks, the ECO SPEF's coupling, the ECO layout's slew step and both ECOs' whole runs
- ``records/rtl-repairs.rst``: the RTL repairs after the freeze, the layouts of both revisions that they changed and their release sign-off (release-3)
