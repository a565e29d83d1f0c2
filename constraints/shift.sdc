# CLOCKS
# The tester drives both clocks at 100 MHz in phase, so paths between them are timed as synchronous.
create_clock -name clk_dec -period 10000 [get_ports clk_dec]
set_clock_uncertainty -setup 300 [get_clocks clk_dec]
set_clock_uncertainty -hold 5 [get_clocks clk_dec]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 5 [get_clocks clk_reg]

# MODE
# Shift selects the scan inputs of every flop, opens every clock gate and takes the resets straight from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# SCAN PORT
set_input_delay {*}$dec_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$dec_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$dec_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$dec_clock -min 0 [get_ports {scan_out[*]}]

# RESETS
# The synchronisers are bypassed in scan mode, so the tester drives each reset as a plain input of its domain.
set_input_delay {*}$dec_clock -max 2000 [get_ports rst_dec_n]
set_input_delay {*}$dec_clock -min 0 [get_ports rst_dec_n]
set_input_delay {*}$reg_clock -max 2000 [get_ports rst_reg_n]
set_input_delay {*}$reg_clock -min 0 [get_ports rst_reg_n]

# FUNCTIONAL PORTS
set dec_inputs [get_ports {llr_valid llr_last llr_data[*] llr_desc[*]}]
set_input_delay {*}$dec_clock -max 2000 $dec_inputs
set_input_delay {*}$dec_clock -min 0 $dec_inputs
set dec_outputs [get_ports {llr_ready res_valid res_first res_data[*]}]
set_output_delay {*}$dec_clock -max 2000 $dec_outputs
set_output_delay {*}$dec_clock -min 0 $dec_outputs

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -max 2000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -max 2000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs
