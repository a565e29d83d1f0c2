# CLOCKS
create_clock -name clk_dec -period 1111 [get_ports clk_dec]
set_clock_uncertainty -setup 35 [get_clocks clk_dec]
set_clock_uncertainty -hold 5 [get_clocks clk_dec]

# The chip's test clock controller gives the decoder clock its functional period for the launch and capture
# pulses. The tester holds clk_reg from the last shift edge to the first unload edge, so no register-domain
# edge falls between them. It is still defined at its functional 10 ns, so that the register domain, its port
# and the crossings are timed exactly as in the functional mode, which a held clock can only relax.
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 5 [get_clocks clk_reg]

# MODE
# Launch-off-capture runs in scan mode with scan enable low. Scan enable falls in slow cycles ahead of the
# launch, so it is held here and timed in the capture mode. The tester holds both resets inactive, and scan
# mode takes them straight from the pins, so every flop's reset pin is constant.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports {rst_dec_n rst_reg_n}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have typical views only, so their arcs get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]

# DESIGN RULES
set_max_transition 180 [current_design]
set_max_transition -clock_path 90 [all_clocks]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

source /opt/signoff/sdc.tcl
set dec_clock [at_mean_arrival clk_dec]
set reg_clock [at_mean_arrival clk_reg]

# LLR PORT
set llr_inputs [get_ports {llr_valid llr_last llr_data[*] llr_desc[*]}]
set_input_delay {*}$dec_clock -max 450 $llr_inputs
set_input_delay {*}$dec_clock -min 0 $llr_inputs
set_output_delay {*}$dec_clock -max 550 [get_ports llr_ready]
set_output_delay {*}$dec_clock -min 0 [get_ports llr_ready]

# RESULT PORT
set result_outputs [get_ports {res_valid res_first res_data[*]}]
set_output_delay {*}$dec_clock -max 550 $result_outputs
set_output_delay {*}$dec_clock -min 0 $result_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -max 4500 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -max 4500 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# SCAN PORT
# The chains do not shift between launch and capture. Their ports get the LLR port's budget so that no end is
# left untimed.
set_input_delay {*}$dec_clock -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$dec_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$dec_clock -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$dec_clock -min 0 [get_ports {scan_out[*]}]

# CROSSINGS
# The functional bound of one decoder period stays. Hold is not checked, because clk_reg is held through the
# launch and capture pulses and the test protocol never pulses both domains in one capture.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_reg] -to [get_clocks clk_dec]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_dec] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dec]
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_reg]
