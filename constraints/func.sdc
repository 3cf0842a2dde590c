source /opt/signoff/sdc.tcl

# core clock
# The period in ps is the grade's: each grade's sign-off configuration sets CLK_PERIOD_PS in its
# modes, and the flow sets it for the grade that it builds (1000 for the specification's 1.0 GHz,
# 909 for the 1.1 GHz grade). There is no default, so a session that leaves it unset stops here.
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
    error "func.sdc: CLK_PERIOD_PS, the core clock's period in ps, is not set"
}
create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock
set regs_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *u_regs*u_clock_gate*" *]
# axil_clk is created on the output of the register unit's clock gate, an inner pin, because that
# gate passes every second pulse of clk and the AXI4-Lite registers run on what it passes.
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $regs_gate -filter "direction == output"]
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# functional mode
# scan_en is held low outside scan shift, so the scan muxes and the test pins of the clock gates
# carry no functional path.
set_case_analysis 0 [get_ports scan_en]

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

# field input
set outside [at_mean_arrival clk]
set field_in [get_ports {s_field_tvalid s_field_tdata* s_field_tkeep* s_field_tlast s_field_tid* s_field_tuser*}]
set_input_delay {*}$outside -max 450 $field_in
set_input_delay {*}$outside -min 0 $field_in
set_output_delay {*}$outside -max 450 [get_ports s_field_tready]
set_output_delay {*}$outside -min 0 [get_ports s_field_tready]

# field section output
set section_out [get_ports {m_sec_tvalid m_sec_tdata* m_sec_tkeep* m_sec_tlast m_sec_tid* m_sec_tuser*}]
set_output_delay {*}$outside -max 400 $section_out
set_output_delay {*}$outside -min 0 $section_out
set_input_delay {*}$outside -max 400 [get_ports m_sec_tready]
set_input_delay {*}$outside -min 0 [get_ports m_sec_tready]

# encoder stream output
set encoder_out [get_ports {m_enc_tvalid m_enc_tdata* m_enc_tkeep* m_enc_tlast m_enc_tid*}]
set_output_delay {*}$outside -max 550 $encoder_out
set_output_delay {*}$outside -min 0 $encoder_out
set_input_delay {*}$outside -max 550 [get_ports m_enc_tready]
set_input_delay {*}$outside -min 0 [get_ports m_enc_tready]

# reset, register clock enable and scan
set control_in [get_ports {rst_n axil_clk_en scan_en scan_in*}]
set_input_delay {*}$outside -max 450 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# AXI4-Lite registers
set register_side [at_mean_arrival axil_clk]
set axil_in [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
                        s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                         s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$register_side -max 1000 $axil_in
set_input_delay {*}$register_side -min 0 $axil_in
set_output_delay {*}$register_side -max 1000 $axil_out
set_output_delay {*}$register_side -min 0 $axil_out
set_input_delay {*}$register_side -max 900 [get_ports axil_rst_n]
set_input_delay {*}$register_side -min 0 [get_ports axil_rst_n]
