# mmu_qm functional mode
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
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

# Scan off
# Functional mode holds scan_en low, so the scan-in pins of the flops are
# not timed against the functional clock. Shift mode times them.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads at the boundary
set inputs [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

# Port budget
# Every pin of the queue manager is registered at its first flop or driven
# straight from a flop, as are the pins of the banks and of the top that it
# meets, so a crossing is one full cycle of 1000 ps:
#
#   launching block, clock to pin           250 ps (1000 - output delay 750)
#   receiving block, pin to flop and setup  250 ps (1000 - input delay 750)
#   setup uncertainty                        30 ps
#   top-level wire, buffers and derates     470 ps
#
# The dequeue requests come from the top's east pins without a register.
# The top's own input delay of 550 ps then leaves 200 ps from the top's
# pins to these, which the queue manager's place beside the east edge
# allows.
set input_budget 750
set output_budget 750
set outside [at_mean_arrival clk]

# Dequeue requests (east edge)
set request_inputs [get_ports {deq0_valid deq0_queue* deq1_valid deq1_queue*}]
set_input_delay {*}$outside -max $input_budget $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# Lookup, grant and drop reads with the arbiter
set lookup_outputs [get_ports {lk0_* lk1_* dr_valid dr_cell* dr_port}]
set_output_delay {*}$outside -max $output_budget $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs
set grant_inputs [get_ports {gr0_* gr1_* dr_grant}]
set_input_delay {*}$outside -max $input_budget $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs

# Descriptors and allocations from the write path
set enqueue_inputs [get_ports {desc0_* desc1_* alloc_valid* alloc_cell*}]
set_input_delay {*}$outside -max $input_budget $enqueue_inputs
set_input_delay {*}$outside -min 0 $enqueue_inputs

# Link memory and free lists of the banks (west side)
set bank_inputs [get_ports {lr_valid* lr_value* lwq_hold* free_a* free_b*}]
set_input_delay {*}$outside -max $input_budget $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs
set bank_outputs [get_ports {lw0_* lw1_* fq0_* fq1_*}]
set_output_delay {*}$outside -max $output_budget $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# Configuration, status and events with the top
set top_inputs [get_ports {core_ready credit_stall cfg_*}]
set_input_delay {*}$outside -max $input_budget $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set top_outputs [get_ports {qm_hold qstat_nonempty* ev_* free_total* reserved_total*}]
set_output_delay {*}$outside -max $output_budget $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Reset and scan
set control_inputs [get_ports {rst_n test_mode scan_in*}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
