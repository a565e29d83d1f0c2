# CLOCKS
create_clock -name clk_dec -period 1111 [get_ports clk_dec]
set_clock_uncertainty -setup 35 [get_clocks clk_dec]
set_clock_uncertainty -hold 5 [get_clocks clk_dec]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 5 [get_clocks clk_reg]

# MODE
# Scan is off in the functional mode, so the scan muxes and clock gate test pins are held.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# The chains carry no data in this mode. Their ports get the LLR port's budget so that no end is left untimed.
set_input_delay {*}$dec_clock -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$dec_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$dec_clock -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$dec_clock -min 0 [get_ports {scan_out[*]}]

# RESETS
# Each reset is asynchronous. It reaches its domain's reset synchroniser and, on assertion, the gates that hold
# the domain's handshake outputs low. One period of the domain's clock bounds both.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_dec_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_dec_n rst_reg_n}]

# CROSSINGS
# The clocks are asynchronous. Every crossing ends in a synchroniser or is a bundle held stable under a synchronised
# handshake, so one decoder period bounds the skew between bits and hold is not checked.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_reg] -to [get_clocks clk_dec]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_dec] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_dec]
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_reg]
