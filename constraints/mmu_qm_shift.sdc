# mmu_qm scan shift mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates on cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The occupancy copies have only a typical view, so they carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Scan on
# Shift mode holds the scan enable and the test mode high, so every flop
# takes its scan-in pin and the chains shift from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the boundary
set inputs [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

# Scan port budget
# The tester drives scan_in and samples scan_out 4 ns from the edge, which
# leaves the rest of the 10 ns period to the chain's first and last stage.
set outside [at_mean_arrival clk]
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# They keep three quarters of the period as in functional mode, so that
# every input and output stays timed while the chains shift.
set functional_inputs [get_ports {deq0_* deq1_* gr0_* gr1_* dr_grant desc0_* desc1_* alloc_* lr_* lwq_hold* free_a* free_b* core_ready credit_stall cfg_* rst_n}]
set_input_delay {*}$outside -max 7500 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {lk0_* lk1_* dr_valid dr_cell* dr_port lw0_* lw1_* fq0_* fq1_* qm_hold qstat_nonempty* ev_* free_total* reserved_total*}]
set_output_delay {*}$outside -max 7500 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
