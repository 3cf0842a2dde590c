source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# scan_en is held high for the whole shift, which also opens every clock gate through its test pin.
set_case_analysis 1 [get_ports scan_en]
# The core reset is held inactive (high) so that no flop is cleared while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# The register reset is held inactive (high) for the same reason.
set_case_analysis 1 [get_ports axil_rst_n]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only memory views
# Every memory of the kit that is loaded, those of the base or of the derivative.
set memory_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port at a fifth of the shift period
set outside [at_mean_arrival clk]
set shift_in [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 2000 $shift_in
set_input_delay {*}$outside -min 0 $shift_in
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
