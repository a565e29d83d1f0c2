--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -2,11 +2,11 @@
 # The tester drives both clocks at 100 MHz in phase, so paths between them are timed as synchronous.
 create_clock -name clk_dec -period 10000 [get_ports clk_dec]
 set_clock_uncertainty -setup 300 [get_clocks clk_dec]
-set_clock_uncertainty -hold 5 [get_clocks clk_dec]
+set_clock_uncertainty -hold 10 [get_clocks clk_dec]
 
 create_clock -name clk_reg -period 10000 [get_ports clk_reg]
 set_clock_uncertainty -setup 300 [get_clocks clk_reg]
-set_clock_uncertainty -hold 5 [get_clocks clk_reg]
+set_clock_uncertainty -hold 10 [get_clocks clk_reg]
 
 # MODE
 # Shift selects the scan inputs of every flop, opens every clock gate and takes the resets straight from the pins.
@@ -23,7 +23,7 @@
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
 
 # DESIGN RULES
-set_max_transition 180 [current_design]
+set_max_transition 120 [current_design]
 set_max_transition -clock_path 90 [all_clocks]
 
 # BOUNDARY
