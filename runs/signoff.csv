name,figure,value
mmu_bank,bench_directed_reads_per_cycle,2
mmu_bank,bench_directed_writes_per_cycle,2
mmu_bank,bench_latency_max_cycles,8
mmu_bank,bench_latency_min_cycles,8
mmu_bank,bench_link_write_rate_7_cells,2
mmu_bank,bench_link_write_rate_8_cells,2
mmu_bank,bench_uniform_reads_per_cycle,1.736
mmu_bank,cell_area_um2,3023.06
mmu_bank,core_area_um2,33509.9
mmu_bank,die_area_um2,34308.6
mmu_bank,excepted_endpoints,0
mmu_bank,exceptions,3
mmu_bank,hold_slack_ns,0.014917
mmu_bank,period_ns,1
mmu_bank,power_mw,74.4518
mmu_bank,setup_slack_ns,0.008143
mmu_bank,synth_cells,14538
mmu_bank,timed_endpoints,16448
mmu_bank,wire_length_um,382822
mmu_qm,bench_directed_reads_per_cycle,2
mmu_qm,bench_directed_writes_per_cycle,2
mmu_qm,bench_latency_max_cycles,8
mmu_qm,bench_latency_min_cycles,8
mmu_qm,bench_link_write_rate_7_cells,2
mmu_qm,bench_link_write_rate_8_cells,2
mmu_qm,bench_uniform_reads_per_cycle,1.736
mmu_qm,cell_area_um2,11149.6
mmu_qm,core_area_um2,20020.2
mmu_qm,die_area_um2,20651.8
mmu_qm,excepted_endpoints,0
mmu_qm,exceptions,3
mmu_qm,hold_slack_ns,0.004233
mmu_qm,period_ns,1
mmu_qm,power_mw,37.0644
mmu_qm,setup_slack_ns,0.003191
mmu_qm,synth_cells,57848
mmu_qm,timed_endpoints,54960
mmu_qm,wire_length_um,585922
mmu_qm_eco_a,bench_directed_reads_per_cycle,2
mmu_qm_eco_a,bench_directed_writes_per_cycle,2
mmu_qm_eco_a,bench_latency_max_cycles,8
mmu_qm_eco_a,bench_latency_min_cycles,8
mmu_qm_eco_a,bench_link_write_rate_7_cells,2
mmu_qm_eco_a,bench_link_write_rate_8_cells,2
mmu_qm_eco_a,bench_uniform_reads_per_cycle,1.736
mmu_qm_eco_a,cell_area_um2,11149.2
mmu_qm_eco_a,cells_moved_or_resized,0
mmu_qm_eco_a,core_area_um2,20020.2
mmu_qm_eco_a,die_area_um2,20651.8
mmu_qm_eco_a,excepted_endpoints,0
mmu_qm_eco_a,exceptions,3
mmu_qm_eco_a,hold_slack_ns,0.003121
mmu_qm_eco_a,period_ns,1
mmu_qm_eco_a,power_mw,37.062
mmu_qm_eco_a,setup_slack_ns,0.003488
mmu_qm_eco_a,synth_cells,57356
mmu_qm_eco_a,timed_endpoints,54956
mmu_qm_eco_a,wire_length_um,586087
suir_mmu,bench_directed_reads_per_cycle,2
suir_mmu,bench_directed_writes_per_cycle,2
suir_mmu,bench_latency_max_cycles,8
suir_mmu,bench_latency_min_cycles,8
suir_mmu,bench_link_write_rate_7_cells,2
suir_mmu,bench_link_write_rate_8_cells,2
suir_mmu,bench_uniform_reads_per_cycle,1.736
suir_mmu,cell_area_um2,5302.41
suir_mmu,core_area_um2,262602
suir_mmu,die_area_um2,267087
suir_mmu,excepted_endpoints,1594
suir_mmu,exceptions,18
suir_mmu,hold_slack_ns,0.009814
suir_mmu,latency_spread_cycles,0
suir_mmu,max_delays_ns,1
suir_mmu,outline_aspect,1.2981
suir_mmu,period_ns,1
suir_mmu,power_mw,376.193
suir_mmu,setup_slack_ns,0.009564
suir_mmu,synth_cells,12779
suir_mmu,timed_endpoints,25540
suir_mmu,wire_length_um,1.74282e+06
suir_mmu_eco,bench_directed_reads_per_cycle,2
suir_mmu_eco,bench_directed_writes_per_cycle,2
suir_mmu_eco,bench_latency_max_cycles,8
suir_mmu_eco,bench_latency_min_cycles,8
suir_mmu_eco,bench_link_write_rate_7_cells,2
suir_mmu_eco,bench_link_write_rate_8_cells,2
suir_mmu_eco,bench_uniform_reads_per_cycle,1.747
suir_mmu_eco,cell_area_um2,5304.64
suir_mmu_eco,cells_moved_or_resized,88
suir_mmu_eco,core_area_um2,262602
suir_mmu_eco,die_area_um2,267087
suir_mmu_eco,excepted_endpoints,1596
suir_mmu_eco,exceptions,18
suir_mmu_eco,hold_slack_ns,0.009813
suir_mmu_eco,latency_spread_cycles,0
suir_mmu_eco,max_delays_ns,1
suir_mmu_eco,outline_aspect,1.2981
suir_mmu_eco,period_ns,1
suir_mmu_eco,power_mw,376.935
suir_mmu_eco,setup_slack_ns,0.009567
suir_mmu_eco,synth_cells,12827
suir_mmu_eco,timed_endpoints,25544
suir_mmu_eco,wire_length_um,1.74338e+06
