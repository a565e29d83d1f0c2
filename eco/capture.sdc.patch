--- a/constraints/capture.sdc
+++ b/constraints/capture.sdc
@@ -2,11 +2,11 @@
 # The tester drives both clocks at 100 MHz in phase, as in shift, and pulses one domain in each capture cycle.
 create_clock -name clk_dec -period 10000 [get_ports clk_dec]
 set_clock_uncertainty -setup 300 [get_clocks clk_dec]
-set_clock_uncertainty -hold 5 [get_clocks clk_dec]
+set_clock_uncertainty -hold 10 [get_clocks clk_dec]
 
 create_clock -name clk_reg -period 10000 [get_ports clk_reg]
 set_clock_uncertainty -setup 300 [get_clocks clk_reg]
-set_clock_uncertainty -hold 5 [get_clocks clk_reg]
+set_clock_uncertainty -hold 10 [get_clocks clk_reg]
 
 # MODE
 # Stuck-at capture runs in scan mode, which takes the resets straight from the pins. The tester holds both
@@ -26,7 +26,7 @@
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
 
 # DESIGN RULES
-set_max_transition 180 [current_design]
+set_max_transition 120 [current_design]
 set_max_transition -clock_path 90 [all_clocks]
 
 # BOUNDARY
