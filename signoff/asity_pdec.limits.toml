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

[timing]
max_slew_ns = 0.18

# CLOCKS
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.035]

# The decoder clock runs at its functional period in the at-speed capture mode (launch off capture).
[[timing.clock]]
name = ["clk_dec"]
modes = ["func", "atspeed"]
period_ns = 1.111

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "atspeed"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.3]

# Scan shift and stuck-at capture take both clocks from the tester at 10 ns.
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.3]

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
# Fixed at RTL freeze: 46% starting utilisation, 207.8 x 131.5 um. Both revisions keep it.
[[goal]]
figure = "die_area_um2"
min = 27250
max = 27400
