--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -1,11 +1,11 @@
 # CLOCKS
 create_clock -name clk_dec -period 1111 [get_ports clk_dec]
 set_clock_uncertainty -setup 35 [get_clocks clk_dec]
-set_clock_uncertainty -hold 5 [get_clocks clk_dec]
+set_clock_uncertainty -hold 10 [get_clocks clk_dec]
 
 create_clock -name clk_reg -period 10000 [get_ports clk_reg]
 set_clock_uncertainty -setup 300 [get_clocks clk_reg]
-set_clock_uncertainty -hold 5 [get_clocks clk_reg]
+set_clock_uncertainty -hold 10 [get_clocks clk_reg]
 
 # MODE
 # Scan is off in the functional mode, so the scan muxes and clock gate test pins are held.
@@ -22,7 +22,7 @@
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
 
 # DESIGN RULES
-set_max_transition 180 [current_design]
+set_max_transition 120 [current_design]
 set_max_transition -clock_path 90 [all_clocks]
 
 # BOUNDARY
