# Suir-MMU top, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# Test controls
# Shift mode holds every scan mux on its scan input and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# A partition that comes with a typical view only is derated by 10%, as the kit's macros are. Its
# flow writes a view for each corner, and PARTITION_CORNERS=1 says that those are read.
if {!([info exists ::env(PARTITION_CORNERS)] && $::env(PARTITION_CORNERS))} {
    foreach partition {mmu_bank mmu_qm} {
        set views [get_lib_cells -quiet */$partition]
        if {[llength $views]} {
            set_timing_derate -early -cell_delay 0.90 $views
            set_timing_derate -late -cell_delay 1.10 $views
        }
    }
}

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_in*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {wr0_valid wr0_sop wr0_eop wr0_queue* wr0_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {wr1_valid wr1_sop wr1_eop wr1_queue* wr1_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {deq0_valid deq0_queue* deq1_valid deq1_queue*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {out0_ready out1_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ring_in_valid ring_in_data*}]

# Loads
set_load 4 [get_ports scan_out*]
set_load 4 [get_ports {wr0_credit wr1_credit}]
set_load 10 [get_ports {deq0_grant deq1_grant}]
set_load 10 [get_ports {out0_valid out0_data* out0_eop out0_error}]
set_load 10 [get_ports {out1_valid out1_data* out1_eop out1_error}]
set_load 10 [get_ports qstat_nonempty*]
set_load 4 [get_ports {ring_out_valid ring_out_data*}]

# Core clock, scan chains 0 to 3
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# Core clock, functional ports at the tester's rate
set core_inputs [get_ports {wr0_valid wr0_sop wr0_eop wr0_queue* wr0_data* wr1_valid wr1_sop wr1_eop wr1_queue* wr1_data*
    deq0_valid deq0_queue* deq1_valid deq1_queue* out0_ready out1_ready}]
set core_outputs [get_ports {wr0_credit wr1_credit deq0_grant deq1_grant out0_valid out0_data* out0_eop out0_error
    out1_valid out1_data* out1_eop out1_error qstat_nonempty*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring clock, scan chain 4
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

# Ring clock, ring ports at the tester's rate
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Raw resets
# With the test bypass on, each raw reset drives its domain's registers directly. The tester holds it
# steady while it shifts, so the path is bounded like a crossing and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# The chains keep the two domains apart. Functional paths between them end at synchronizers or at held
# data qualified by a synchronized toggle, and are bounded as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
