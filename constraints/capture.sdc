# CLOCKS
# The tester drives both clocks at 100 MHz in phase, as in shift, and pulses one domain in each capture cycle.
create_clock -name clk_dec -period 10000 [get_ports clk_dec]
set_clock_uncertainty -setup 300 [get_clocks clk_dec]
set_clock_uncertainty -hold 5 [get_clocks clk_dec]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 5 [get_clocks clk_reg]

# MODE
# Stuck-at capture runs in scan mode, which takes the resets straight from the pins. The tester holds both
# resets inactive through the pattern, so every flop's reset pin is constant here and its reset paths are timed
# in shift. Scan enable is left free: its change from shift to capture and back is timed at every scan flop and
# at the clock gate's test enable.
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

# SCAN ENABLE
# Scan enable reaches the decoder's clock gate and the scan flops of both domains, all but the head of one
# chain on clk_dec. The tester's window is taken against the mean arrival of clk_dec, and every pin of both
# domains is timed against that one window. Against clk_reg's mean, which is earlier, the decoder flops would
# need a later change (runs/test_modes.rst).
set_input_delay {*}$dec_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$dec_clock -min 0 [get_ports scan_en]

# SCAN PORT
set_input_delay {*}$dec_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$dec_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$dec_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$dec_clock -min 0 [get_ports {scan_out[*]}]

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

# CROSSINGS
# Between registers of the two domains the functional bound of one decoder period stays, and hold is not
# checked, because the test protocol pulses one domain in each capture and never both. The hold slack of these
# paths with both domains pulsing is reported apart, as the skew a chip would need to break that rule. Ports
# are driven by the tester in phase with both clocks, so paths from ports keep both checks.
set dec_registers [all_registers -clock clk_dec]
set reg_registers [all_registers -clock clk_reg]
set_max_delay -ignore_clock_latency 1111 -from $reg_registers -to [get_clocks clk_dec]
set_max_delay -ignore_clock_latency 1111 -from $dec_registers -to [get_clocks clk_reg]
set_false_path -hold -from $reg_registers -to [get_clocks clk_dec]
set_false_path -hold -from $dec_registers -to [get_clocks clk_reg]
