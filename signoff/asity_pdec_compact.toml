include = "signoff/asity_pdec_compact.limits.toml"
design = "design.json"
patience = 3

# The compact layout starts again from the base's synthesized netlist, and its constraints are patched copies
# beside its results. The shipped layout is the final stage's after the power recovery.
[vars]
base = "build/flow/p4/results"
compact = "build/flow/compact"

[files]
synth = "$base/synth.v"
def = "$compact/power/results/final.def"
gds = "$compact/power/results/asity_pdec_compact.gds"

# FROZEN
# A new layout in a smaller outline, so cells, wires and the clock tree are its own. The ports keep their
# edges and their order along each edge, while pin shapes and places move with the outline.
[frozen]
start = "$base/final.def"
keep = ["ports", "pin_order"]

# MODES
# The compact is built to the ECO revision's rules from the start: 10 ps hold uncertainty and 120 ps data
# transition, both in its constraints.
[[mode]]
name = "func"
sdc = ["$compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$compact/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$compact/capture.sdc"]

[[mode]]
name = "atspeed"
sdc = ["$compact/atspeed.sdc"]

# The port, macro, scan, power and crossing entries below are those of the base and ECO configurations and
# must change with them. Only the bump positions follow the compact's own outline and grid.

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
# The chip's bumps stand 50 um apart for each rail, in rows at 10.21, 60.21 and 110.21 um. Along a row VSS and
# VDD alternate 25 um apart, with VSS in four columns from 8.944 um and VDD in four from 33.944 um, as in the
# specification's Compact derivative section. A bump's 16 um pad lands on the M9 strap of its rail under its
# centre, so each bump is a row of points along 16 um of that strap. Power and drop are taken at SS, the timing
# corner, whose supply is the lowest.
[power]
workload = "test=workload"
corner = "SS"
sources.VDD = [
    ["M9", 33.944, 2.21], ["M9", 33.944, 3.81], ["M9", 33.944, 5.41], ["M9", 33.944, 7.01], ["M9", 33.944, 8.61], ["M9", 33.944, 10.21], ["M9", 33.944, 11.81], ["M9", 33.944, 13.41], ["M9", 33.944, 15.01], ["M9", 33.944, 16.61], ["M9", 33.944, 18.21],
    ["M9", 83.944, 2.21], ["M9", 83.944, 3.81], ["M9", 83.944, 5.41], ["M9", 83.944, 7.01], ["M9", 83.944, 8.61], ["M9", 83.944, 10.21], ["M9", 83.944, 11.81], ["M9", 83.944, 13.41], ["M9", 83.944, 15.01], ["M9", 83.944, 16.61], ["M9", 83.944, 18.21],
    ["M9", 133.944, 2.21], ["M9", 133.944, 3.81], ["M9", 133.944, 5.41], ["M9", 133.944, 7.01], ["M9", 133.944, 8.61], ["M9", 133.944, 10.21], ["M9", 133.944, 11.81], ["M9", 133.944, 13.41], ["M9", 133.944, 15.01], ["M9", 133.944, 16.61], ["M9", 133.944, 18.21],
    ["M9", 183.944, 2.21], ["M9", 183.944, 3.81], ["M9", 183.944, 5.41], ["M9", 183.944, 7.01], ["M9", 183.944, 8.61], ["M9", 183.944, 10.21], ["M9", 183.944, 11.81], ["M9", 183.944, 13.41], ["M9", 183.944, 15.01], ["M9", 183.944, 16.61], ["M9", 183.944, 18.21],
    ["M9", 33.944, 52.21], ["M9", 33.944, 53.81], ["M9", 33.944, 55.41], ["M9", 33.944, 57.01], ["M9", 33.944, 58.61], ["M9", 33.944, 60.21], ["M9", 33.944, 61.81], ["M9", 33.944, 63.41], ["M9", 33.944, 65.01], ["M9", 33.944, 66.61], ["M9", 33.944, 68.21],
    ["M9", 83.944, 52.21], ["M9", 83.944, 53.81], ["M9", 83.944, 55.41], ["M9", 83.944, 57.01], ["M9", 83.944, 58.61], ["M9", 83.944, 60.21], ["M9", 83.944, 61.81], ["M9", 83.944, 63.41], ["M9", 83.944, 65.01], ["M9", 83.944, 66.61], ["M9", 83.944, 68.21],
    ["M9", 133.944, 52.21], ["M9", 133.944, 53.81], ["M9", 133.944, 55.41], ["M9", 133.944, 57.01], ["M9", 133.944, 58.61], ["M9", 133.944, 60.21], ["M9", 133.944, 61.81], ["M9", 133.944, 63.41], ["M9", 133.944, 65.01], ["M9", 133.944, 66.61], ["M9", 133.944, 68.21],
    ["M9", 183.944, 52.21], ["M9", 183.944, 53.81], ["M9", 183.944, 55.41], ["M9", 183.944, 57.01], ["M9", 183.944, 58.61], ["M9", 183.944, 60.21], ["M9", 183.944, 61.81], ["M9", 183.944, 63.41], ["M9", 183.944, 65.01], ["M9", 183.944, 66.61], ["M9", 183.944, 68.21],
    ["M9", 33.944, 102.21], ["M9", 33.944, 103.81], ["M9", 33.944, 105.41], ["M9", 33.944, 107.01], ["M9", 33.944, 108.61], ["M9", 33.944, 110.21], ["M9", 33.944, 111.81], ["M9", 33.944, 113.41], ["M9", 33.944, 115.01], ["M9", 33.944, 116.61], ["M9", 33.944, 118.21],
    ["M9", 83.944, 102.21], ["M9", 83.944, 103.81], ["M9", 83.944, 105.41], ["M9", 83.944, 107.01], ["M9", 83.944, 108.61], ["M9", 83.944, 110.21], ["M9", 83.944, 111.81], ["M9", 83.944, 113.41], ["M9", 83.944, 115.01], ["M9", 83.944, 116.61], ["M9", 83.944, 118.21],
    ["M9", 133.944, 102.21], ["M9", 133.944, 103.81], ["M9", 133.944, 105.41], ["M9", 133.944, 107.01], ["M9", 133.944, 108.61], ["M9", 133.944, 110.21], ["M9", 133.944, 111.81], ["M9", 133.944, 113.41], ["M9", 133.944, 115.01], ["M9", 133.944, 116.61], ["M9", 133.944, 118.21],
    ["M9", 183.944, 102.21], ["M9", 183.944, 103.81], ["M9", 183.944, 105.41], ["M9", 183.944, 107.01], ["M9", 183.944, 108.61], ["M9", 183.944, 110.21], ["M9", 183.944, 111.81], ["M9", 183.944, 113.41], ["M9", 183.944, 115.01], ["M9", 183.944, 116.61], ["M9", 183.944, 118.21],
]
sources.VSS = [
    ["M9", 8.944, 2.21], ["M9", 8.944, 3.81], ["M9", 8.944, 5.41], ["M9", 8.944, 7.01], ["M9", 8.944, 8.61], ["M9", 8.944, 10.21], ["M9", 8.944, 11.81], ["M9", 8.944, 13.41], ["M9", 8.944, 15.01], ["M9", 8.944, 16.61], ["M9", 8.944, 18.21],
    ["M9", 58.944, 2.21], ["M9", 58.944, 3.81], ["M9", 58.944, 5.41], ["M9", 58.944, 7.01], ["M9", 58.944, 8.61], ["M9", 58.944, 10.21], ["M9", 58.944, 11.81], ["M9", 58.944, 13.41], ["M9", 58.944, 15.01], ["M9", 58.944, 16.61], ["M9", 58.944, 18.21],
    ["M9", 108.944, 2.21], ["M9", 108.944, 3.81], ["M9", 108.944, 5.41], ["M9", 108.944, 7.01], ["M9", 108.944, 8.61], ["M9", 108.944, 10.21], ["M9", 108.944, 11.81], ["M9", 108.944, 13.41], ["M9", 108.944, 15.01], ["M9", 108.944, 16.61], ["M9", 108.944, 18.21],
    ["M9", 158.944, 2.21], ["M9", 158.944, 3.81], ["M9", 158.944, 5.41], ["M9", 158.944, 7.01], ["M9", 158.944, 8.61], ["M9", 158.944, 10.21], ["M9", 158.944, 11.81], ["M9", 158.944, 13.41], ["M9", 158.944, 15.01], ["M9", 158.944, 16.61], ["M9", 158.944, 18.21],
    ["M9", 8.944, 52.21], ["M9", 8.944, 53.81], ["M9", 8.944, 55.41], ["M9", 8.944, 57.01], ["M9", 8.944, 58.61], ["M9", 8.944, 60.21], ["M9", 8.944, 61.81], ["M9", 8.944, 63.41], ["M9", 8.944, 65.01], ["M9", 8.944, 66.61], ["M9", 8.944, 68.21],
    ["M9", 58.944, 52.21], ["M9", 58.944, 53.81], ["M9", 58.944, 55.41], ["M9", 58.944, 57.01], ["M9", 58.944, 58.61], ["M9", 58.944, 60.21], ["M9", 58.944, 61.81], ["M9", 58.944, 63.41], ["M9", 58.944, 65.01], ["M9", 58.944, 66.61], ["M9", 58.944, 68.21],
    ["M9", 108.944, 52.21], ["M9", 108.944, 53.81], ["M9", 108.944, 55.41], ["M9", 108.944, 57.01], ["M9", 108.944, 58.61], ["M9", 108.944, 60.21], ["M9", 108.944, 61.81], ["M9", 108.944, 63.41], ["M9", 108.944, 65.01], ["M9", 108.944, 66.61], ["M9", 108.944, 68.21],
    ["M9", 158.944, 52.21], ["M9", 158.944, 53.81], ["M9", 158.944, 55.41], ["M9", 158.944, 57.01], ["M9", 158.944, 58.61], ["M9", 158.944, 60.21], ["M9", 158.944, 61.81], ["M9", 158.944, 63.41], ["M9", 158.944, 65.01], ["M9", 158.944, 66.61], ["M9", 158.944, 68.21],
    ["M9", 8.944, 102.21], ["M9", 8.944, 103.81], ["M9", 8.944, 105.41], ["M9", 8.944, 107.01], ["M9", 8.944, 108.61], ["M9", 8.944, 110.21], ["M9", 8.944, 111.81], ["M9", 8.944, 113.41], ["M9", 8.944, 115.01], ["M9", 8.944, 116.61], ["M9", 8.944, 118.21],
    ["M9", 58.944, 102.21], ["M9", 58.944, 103.81], ["M9", 58.944, 105.41], ["M9", 58.944, 107.01], ["M9", 58.944, 108.61], ["M9", 58.944, 110.21], ["M9", 58.944, 111.81], ["M9", 58.944, 113.41], ["M9", 58.944, 115.01], ["M9", 58.944, 116.61], ["M9", 58.944, 118.21],
    ["M9", 108.944, 102.21], ["M9", 108.944, 103.81], ["M9", 108.944, 105.41], ["M9", 108.944, 107.01], ["M9", 108.944, 108.61], ["M9", 108.944, 110.21], ["M9", 108.944, 111.81], ["M9", 108.944, 113.41], ["M9", 108.944, 115.01], ["M9", 108.944, 116.61], ["M9", 108.944, 118.21],
    ["M9", 158.944, 102.21], ["M9", 158.944, 103.81], ["M9", 158.944, 105.41], ["M9", 158.944, 107.01], ["M9", 158.944, 108.61], ["M9", 158.944, 110.21], ["M9", 158.944, 111.81], ["M9", 158.944, 113.41], ["M9", 158.944, 115.01], ["M9", 158.944, 116.61], ["M9", 158.944, 118.21],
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
