kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram7_256x32 = 1.0

# The rules of the current stepping: 120 ps data transition, 10 ps hold uncertainty.
[timing]
max_slew_ns = 0.12

# CLOCKS
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.035]

# The decoder clock runs at its functional period in the at-speed capture mode (launch off capture).
[[timing.clock]]
name = ["clk_dec"]
modes = ["func", "atspeed"]
period_ns = 1.111

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "atspeed"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# Scan shift and stuck-at capture take both clocks from the tester at 10 ns.
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.3]

# PORTS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The neighbours' budgets hold in the at-speed capture mode too.
[[timing.port]]
name = ["llr_*"]
modes = ["func", "atspeed"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["res_*"]
modes = ["func", "atspeed"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# THROUGHPUT
[[goal]]
figure = "attempt_cycles_over_budget"
value = "bench_attempt_cycles - 3000 - 100 * (8 - bench_parallelism)"
max = 0

# OUTLINE
# The compact derivative: at most 85% of the released outline's 27,330 um2.
[[goal]]
figure = "die_area_um2"
max = 23250

# POWER
# Power recovery of the compact derivative, on the workload at the power corner: the logic (every cell but the
# SRAM macros) at most 10.5 mW, about 7% under the 11.3 mW of its first release, and the cells' leakage at most
# 0.42 mW, half of that release's 0.83 mW.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 10.5

[[goal]]
figure = "leakage_power_mw"
max = 0.42
