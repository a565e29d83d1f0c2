--- a/constraints/atspeed.sdc
+++ b/constraints/atspeed.sdc
@@ -1,7 +1,7 @@
 # CLOCKS
 create_clock -name clk_dec -period 1111 [get_ports clk_dec]
 set_clock_uncertainty -setup 35 [get_clocks clk_dec]
-set_clock_uncertainty -hold 5 [get_clocks clk_dec]
+set_clock_uncertainty -hold 10 [get_clocks clk_dec]
 
 # The chip's test clock controller gives the decoder clock its functional period for the launch and capture
 # pulses. The tester holds clk_reg from the last shift edge to the first unload edge, so no register-domain
@@ -9,7 +9,7 @@
 # and the crossings are timed exactly as in the functional mode, which a held clock can only relax.
 create_clock -name clk_reg -period 10000 [get_ports clk_reg]
 set_clock_uncertainty -setup 300 [get_clocks clk_reg]
-set_clock_uncertainty -hold 5 [get_clocks clk_reg]
+set_clock_uncertainty -hold 10 [get_clocks clk_reg]
 
 # MODE
 # Launch-off-capture runs in scan mode with scan enable low. Scan enable falls in slow cycles ahead of the
@@ -29,7 +29,7 @@
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
 
 # DESIGN RULES
-set_max_transition 180 [current_design]
+set_max_transition 120 [current_design]
 set_max_transition -clock_path 90 [all_clocks]
 
 # BOUNDARY
