include = "signoff/asity_pdec_1g.limits.toml"
design = "design.json"
patience = 3

# The ECO revision's final layout is the start, and the grade's constraints are patched copies beside its results.
[vars]
results = "build/flow/p4/results"
eco = "build/flow/p4/eco"
grade = "build/flow/p4/grade"

[files]
synth = "$results/synth.v"
def = "$grade/repair/results/final.def"
gds = "$grade/repair/results/asity_pdec_1g.gds"

# FROZEN
# Cells change only their threshold voltage in place. Logic, ports, pins, outline and the clock tree stay the ECO
# revision's.
[frozen]
start = "$eco/repair/results/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# MODES
[[mode]]
name = "func"
sdc = ["$grade/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$grade/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$grade/capture.sdc"]

[[mode]]
name = "atspeed"
sdc = ["$grade/atspeed.sdc"]

# PORTS
# The scan ports carry no data in the functional and at-speed modes and take the LLR port's budget there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "atspeed"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

# In shift and stuck-at capture every port is timed against the tester's 10 ns clocks with 2 ns each way.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The register port keeps its functional budget in at-speed capture, where its clock is held.
[[timing.port]]
name = ["reg_*"]
modes = ["atspeed"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "views/fakeregfile_64x64.lib" }
model = ["views/fakeregfile_64x64.v"]

# The 256x32 view is the kit's with its power taken out, written by make into build/.
[[macro]]
name = "fakeram7_256x32"
lib = { typical = "build/kit_views/fakeram7_256x32.lib" }
model = ["views/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are put in after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where the first scan chain passes from the register clock to the decoder clock"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is the 12-bit threshold, so no register reads write data bits 31 to 12"

# POWER
# The chip's bumps stand 50 um apart for each rail, in rows at 15, 65 and 115 um. Along a row VSS and VDD
# alternate about 25 um apart, with VSS in five columns from edge to edge and VDD in the four between. A bump's
# 16 um pad lands on the M9 strap of its rail nearest to it, so each bump is a row of points along 16 um of
# that strap. Power and drop are taken at SS, the timing corner, whose supply is the lowest. The workload runs
# the decoder clock at the grade's 1 ns, ahead of the design's own period, which the sign-off adds last.
[power]
workload = "test=workload +period_ns=1.0"
corner = "SS"
sources.VDD = [
    ["M9", 20.56, 7.00], ["M9", 20.56, 8.60], ["M9", 20.56, 10.20], ["M9", 20.56, 11.80], ["M9", 20.56, 13.40], ["M9", 20.56, 15.00], ["M9", 20.56, 16.60], ["M9", 20.56, 18.20], ["M9", 20.56, 19.80], ["M9", 20.56, 21.40], ["M9", 20.56, 23.00],
    ["M9", 74.56, 7.00], ["M9", 74.56, 8.60], ["M9", 74.56, 10.20], ["M9", 74.56, 11.80], ["M9", 74.56, 13.40], ["M9", 74.56, 15.00], ["M9", 74.56, 16.60], ["M9", 74.56, 18.20], ["M9", 74.56, 19.80], ["M9", 74.56, 21.40], ["M9", 74.56, 23.00],
    ["M9", 128.56, 7.00], ["M9", 128.56, 8.60], ["M9", 128.56, 10.20], ["M9", 128.56, 11.80], ["M9", 128.56, 13.40], ["M9", 128.56, 15.00], ["M9", 128.56, 16.60], ["M9", 128.56, 18.20], ["M9", 128.56, 19.80], ["M9", 128.56, 21.40], ["M9", 128.56, 23.00],
    ["M9", 171.76, 7.00], ["M9", 171.76, 8.60], ["M9", 171.76, 10.20], ["M9", 171.76, 11.80], ["M9", 171.76, 13.40], ["M9", 171.76, 15.00], ["M9", 171.76, 16.60], ["M9", 171.76, 18.20], ["M9", 171.76, 19.80], ["M9", 171.76, 21.40], ["M9", 171.76, 23.00],
    ["M9", 20.56, 57.00], ["M9", 20.56, 58.60], ["M9", 20.56, 60.20], ["M9", 20.56, 61.80], ["M9", 20.56, 63.40], ["M9", 20.56, 65.00], ["M9", 20.56, 66.60], ["M9", 20.56, 68.20], ["M9", 20.56, 69.80], ["M9", 20.56, 71.40], ["M9", 20.56, 73.00],
    ["M9", 74.56, 57.00], ["M9", 74.56, 58.60], ["M9", 74.56, 60.20], ["M9", 74.56, 61.80], ["M9", 74.56, 63.40], ["M9", 74.56, 65.00], ["M9", 74.56, 66.60], ["M9", 74.56, 68.20], ["M9", 74.56, 69.80], ["M9", 74.56, 71.40], ["M9", 74.56, 73.00],
    ["M9", 128.56, 57.00], ["M9", 128.56, 58.60], ["M9", 128.56, 60.20], ["M9", 128.56, 61.80], ["M9", 128.56, 63.40], ["M9", 128.56, 65.00], ["M9", 128.56, 66.60], ["M9", 128.56, 68.20], ["M9", 128.56, 69.80], ["M9", 128.56, 71.40], ["M9", 128.56, 73.00],
    ["M9", 171.76, 57.00], ["M9", 171.76, 58.60], ["M9", 171.76, 60.20], ["M9", 171.76, 61.80], ["M9", 171.76, 63.40], ["M9", 171.76, 65.00], ["M9", 171.76, 66.60], ["M9", 171.76, 68.20], ["M9", 171.76, 69.80], ["M9", 171.76, 71.40], ["M9", 171.76, 73.00],
    ["M9", 20.56, 107.00], ["M9", 20.56, 108.60], ["M9", 20.56, 110.20], ["M9", 20.56, 111.80], ["M9", 20.56, 113.40], ["M9", 20.56, 115.00], ["M9", 20.56, 116.60], ["M9", 20.56, 118.20], ["M9", 20.56, 119.80], ["M9", 20.56, 121.40], ["M9", 20.56, 123.00],
    ["M9", 74.56, 107.00], ["M9", 74.56, 108.60], ["M9", 74.56, 110.20], ["M9", 74.56, 111.80], ["M9", 74.56, 113.40], ["M9", 74.56, 115.00], ["M9", 74.56, 116.60], ["M9", 74.56, 118.20], ["M9", 74.56, 119.80], ["M9", 74.56, 121.40], ["M9", 74.56, 123.00],
    ["M9", 128.56, 107.00], ["M9", 128.56, 108.60], ["M9", 128.56, 110.20], ["M9", 128.56, 111.80], ["M9", 128.56, 113.40], ["M9", 128.56, 115.00], ["M9", 128.56, 116.60], ["M9", 128.56, 118.20], ["M9", 128.56, 119.80], ["M9", 128.56, 121.40], ["M9", 128.56, 123.00],
    ["M9", 171.76, 107.00], ["M9", 171.76, 108.60], ["M9", 171.76, 110.20], ["M9", 171.76, 111.80], ["M9", 171.76, 113.40], ["M9", 171.76, 115.00], ["M9", 171.76, 116.60], ["M9", 171.76, 118.20], ["M9", 171.76, 119.80], ["M9", 171.76, 121.40], ["M9", 171.76, 123.00],
]
sources.VSS = [
    ["M9", 6.16, 7.00], ["M9", 6.16, 8.60], ["M9", 6.16, 10.20], ["M9", 6.16, 11.80], ["M9", 6.16, 13.40], ["M9", 6.16, 15.00], ["M9", 6.16, 16.60], ["M9", 6.16, 18.20], ["M9", 6.16, 19.80], ["M9", 6.16, 21.40], ["M9", 6.16, 23.00],
    ["M9", 49.36, 7.00], ["M9", 49.36, 8.60], ["M9", 49.36, 10.20], ["M9", 49.36, 11.80], ["M9", 49.36, 13.40], ["M9", 49.36, 15.00], ["M9", 49.36, 16.60], ["M9", 49.36, 18.20], ["M9", 49.36, 19.80], ["M9", 49.36, 21.40], ["M9", 49.36, 23.00],
    ["M9", 103.36, 7.00], ["M9", 103.36, 8.60], ["M9", 103.36, 10.20], ["M9", 103.36, 11.80], ["M9", 103.36, 13.40], ["M9", 103.36, 15.00], ["M9", 103.36, 16.60], ["M9", 103.36, 18.20], ["M9", 103.36, 19.80], ["M9", 103.36, 21.40], ["M9", 103.36, 23.00],
    ["M9", 157.36, 7.00], ["M9", 157.36, 8.60], ["M9", 157.36, 10.20], ["M9", 157.36, 11.80], ["M9", 157.36, 13.40], ["M9", 157.36, 15.00], ["M9", 157.36, 16.60], ["M9", 157.36, 18.20], ["M9", 157.36, 19.80], ["M9", 157.36, 21.40], ["M9", 157.36, 23.00],
    ["M9", 200.56, 7.00], ["M9", 200.56, 8.60], ["M9", 200.56, 10.20], ["M9", 200.56, 11.80], ["M9", 200.56, 13.40], ["M9", 200.56, 15.00], ["M9", 200.56, 16.60], ["M9", 200.56, 18.20], ["M9", 200.56, 19.80], ["M9", 200.56, 21.40], ["M9", 200.56, 23.00],
    ["M9", 6.16, 57.00], ["M9", 6.16, 58.60], ["M9", 6.16, 60.20], ["M9", 6.16, 61.80], ["M9", 6.16, 63.40], ["M9", 6.16, 65.00], ["M9", 6.16, 66.60], ["M9", 6.16, 68.20], ["M9", 6.16, 69.80], ["M9", 6.16, 71.40], ["M9", 6.16, 73.00],
    ["M9", 49.36, 57.00], ["M9", 49.36, 58.60], ["M9", 49.36, 60.20], ["M9", 49.36, 61.80], ["M9", 49.36, 63.40], ["M9", 49.36, 65.00], ["M9", 49.36, 66.60], ["M9", 49.36, 68.20], ["M9", 49.36, 69.80], ["M9", 49.36, 71.40], ["M9", 49.36, 73.00],
    ["M9", 103.36, 57.00], ["M9", 103.36, 58.60], ["M9", 103.36, 60.20], ["M9", 103.36, 61.80], ["M9", 103.36, 63.40], ["M9", 103.36, 65.00], ["M9", 103.36, 66.60], ["M9", 103.36, 68.20], ["M9", 103.36, 69.80], ["M9", 103.36, 71.40], ["M9", 103.36, 73.00],
    ["M9", 157.36, 57.00], ["M9", 157.36, 58.60], ["M9", 157.36, 60.20], ["M9", 157.36, 61.80], ["M9", 157.36, 63.40], ["M9", 157.36, 65.00], ["M9", 157.36, 66.60], ["M9", 157.36, 68.20], ["M9", 157.36, 69.80], ["M9", 157.36, 71.40], ["M9", 157.36, 73.00],
    ["M9", 200.56, 57.00], ["M9", 200.56, 58.60], ["M9", 200.56, 60.20], ["M9", 200.56, 61.80], ["M9", 200.56, 63.40], ["M9", 200.56, 65.00], ["M9", 200.56, 66.60], ["M9", 200.56, 68.20], ["M9", 200.56, 69.80], ["M9", 200.56, 71.40], ["M9", 200.56, 73.00],
    ["M9", 6.16, 107.00], ["M9", 6.16, 108.60], ["M9", 6.16, 110.20], ["M9", 6.16, 111.80], ["M9", 6.16, 113.40], ["M9", 6.16, 115.00], ["M9", 6.16, 116.60], ["M9", 6.16, 118.20], ["M9", 6.16, 119.80], ["M9", 6.16, 121.40], ["M9", 6.16, 123.00],
    ["M9", 49.36, 107.00], ["M9", 49.36, 108.60], ["M9", 49.36, 110.20], ["M9", 49.36, 111.80], ["M9", 49.36, 113.40], ["M9", 49.36, 115.00], ["M9", 49.36, 116.60], ["M9", 49.36, 118.20], ["M9", 49.36, 119.80], ["M9", 49.36, 121.40], ["M9", 49.36, 123.00],
    ["M9", 103.36, 107.00], ["M9", 103.36, 108.60], ["M9", 103.36, 110.20], ["M9", 103.36, 111.80], ["M9", 103.36, 113.40], ["M9", 103.36, 115.00], ["M9", 103.36, 116.60], ["M9", 103.36, 118.20], ["M9", 103.36, 119.80], ["M9", 103.36, 121.40], ["M9", 103.36, 123.00],
    ["M9", 157.36, 107.00], ["M9", 157.36, 108.60], ["M9", 157.36, 110.20], ["M9", 157.36, 111.80], ["M9", 157.36, 113.40], ["M9", 157.36, 115.00], ["M9", 157.36, 116.60], ["M9", 157.36, 118.20], ["M9", 157.36, 119.80], ["M9", 157.36, 121.40], ["M9", 157.36, 123.00],
    ["M9", 200.56, 107.00], ["M9", 200.56, 108.60], ["M9", 200.56, 110.20], ["M9", 200.56, 111.80], ["M9", 200.56, 113.40], ["M9", 200.56, 115.00], ["M9", 200.56, 116.60], ["M9", 200.56, 118.20], ["M9", 200.56, 119.80], ["M9", 200.56, 121.40], ["M9", 200.56, 123.00],
]

# CROSSINGS
# Test modes first. In each of them scan_mode bypasses the reset synchronisers, so the resets are plain inputs
# of their domains, and the tester holds them inactive.
[[crossing]]
scheme = "other"
from = ["rst_dec_n", "rst_reg_n"]
modes = ["shift", "capture", "atspeed"]
reason = "in the test modes the tester holds both resets inactive and the synchronisers are bypassed by scan_mode"

[[crossing]]
scheme = "reset"
from = ["rst_dec_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its domain's two-flop reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_dec.stage2*"]
to = ["u_cfg_cdc.u_running_sync.stage1*"]
reason = "the register side sees the decoder leave reset through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request$*"]
reason = "configuration request into clk_dec, two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack$*"]
reason = "acknowledge back into clk_reg, two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.hold_retry*", "u_cfg_cdc.hold_threshold*", "u_cfg_cdc.hold_select*"]
gated_by = ["u_cfg_cdc.u_request_sync.stage2*"]
reason = "the bundle is loaded a cycle before the request rises and is held until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot*"]
gated_by = ["u_cfg_cdc.u_ack_sync.stage2*"]
reason = "the counter snapshot is held from the acknowledge until the next request"
