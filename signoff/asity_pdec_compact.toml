include = "signoff/asity_pdec_compact.limits.toml"
design = "design.json"
patience = 3

# The compact layout starts again from the base's synthesized netlist, and its constraints are patched copies
# beside its results.
[vars]
base = "build/flow/p4/results"
compact = "build/flow/compact"

[files]
synth = "$base/synth.v"
def = "$compact/results/final.def"
gds = "$compact/results/asity_pdec_compact.gds"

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

# The port, macro, scan, power and crossing entries below are those of the base and ECO configurations and
# must change with them. Only the bump positions follow the compact's own outline and grid.

# PORTS
# The scan ports carry no data in the functional mode and take the LLR port's budget there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

# In shift every port is timed against the tester's 10 ns clocks with 2 ns each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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
# VDD alternate 25 um apart, with VSS in four columns from 9.025 um and VDD in four from 34.025 um. A bump's
# 16 um pad lands on the M9 strap of its rail under its centre, so each bump is a row of points along 16 um of
# that strap. Power and drop are taken at SS, the timing corner, whose supply is the lowest.
[power]
workload = "test=workload"
corner = "SS"
sources.VDD = [
    ["M9", 34.025, 2.21], ["M9", 34.025, 3.81], ["M9", 34.025, 5.41], ["M9", 34.025, 7.01], ["M9", 34.025, 8.61], ["M9", 34.025, 10.21], ["M9", 34.025, 11.81], ["M9", 34.025, 13.41], ["M9", 34.025, 15.01], ["M9", 34.025, 16.61], ["M9", 34.025, 18.21],
    ["M9", 84.025, 2.21], ["M9", 84.025, 3.81], ["M9", 84.025, 5.41], ["M9", 84.025, 7.01], ["M9", 84.025, 8.61], ["M9", 84.025, 10.21], ["M9", 84.025, 11.81], ["M9", 84.025, 13.41], ["M9", 84.025, 15.01], ["M9", 84.025, 16.61], ["M9", 84.025, 18.21],
    ["M9", 134.025, 2.21], ["M9", 134.025, 3.81], ["M9", 134.025, 5.41], ["M9", 134.025, 7.01], ["M9", 134.025, 8.61], ["M9", 134.025, 10.21], ["M9", 134.025, 11.81], ["M9", 134.025, 13.41], ["M9", 134.025, 15.01], ["M9", 134.025, 16.61], ["M9", 134.025, 18.21],
    ["M9", 184.025, 2.21], ["M9", 184.025, 3.81], ["M9", 184.025, 5.41], ["M9", 184.025, 7.01], ["M9", 184.025, 8.61], ["M9", 184.025, 10.21], ["M9", 184.025, 11.81], ["M9", 184.025, 13.41], ["M9", 184.025, 15.01], ["M9", 184.025, 16.61], ["M9", 184.025, 18.21],
    ["M9", 34.025, 52.21], ["M9", 34.025, 53.81], ["M9", 34.025, 55.41], ["M9", 34.025, 57.01], ["M9", 34.025, 58.61], ["M9", 34.025, 60.21], ["M9", 34.025, 61.81], ["M9", 34.025, 63.41], ["M9", 34.025, 65.01], ["M9", 34.025, 66.61], ["M9", 34.025, 68.21],
    ["M9", 84.025, 52.21], ["M9", 84.025, 53.81], ["M9", 84.025, 55.41], ["M9", 84.025, 57.01], ["M9", 84.025, 58.61], ["M9", 84.025, 60.21], ["M9", 84.025, 61.81], ["M9", 84.025, 63.41], ["M9", 84.025, 65.01], ["M9", 84.025, 66.61], ["M9", 84.025, 68.21],
    ["M9", 134.025, 52.21], ["M9", 134.025, 53.81], ["M9", 134.025, 55.41], ["M9", 134.025, 57.01], ["M9", 134.025, 58.61], ["M9", 134.025, 60.21], ["M9", 134.025, 61.81], ["M9", 134.025, 63.41], ["M9", 134.025, 65.01], ["M9", 134.025, 66.61], ["M9", 134.025, 68.21],
    ["M9", 184.025, 52.21], ["M9", 184.025, 53.81], ["M9", 184.025, 55.41], ["M9", 184.025, 57.01], ["M9", 184.025, 58.61], ["M9", 184.025, 60.21], ["M9", 184.025, 61.81], ["M9", 184.025, 63.41], ["M9", 184.025, 65.01], ["M9", 184.025, 66.61], ["M9", 184.025, 68.21],
    ["M9", 34.025, 102.21], ["M9", 34.025, 103.81], ["M9", 34.025, 105.41], ["M9", 34.025, 107.01], ["M9", 34.025, 108.61], ["M9", 34.025, 110.21], ["M9", 34.025, 111.81], ["M9", 34.025, 113.41], ["M9", 34.025, 115.01], ["M9", 34.025, 116.61], ["M9", 34.025, 118.21],
    ["M9", 84.025, 102.21], ["M9", 84.025, 103.81], ["M9", 84.025, 105.41], ["M9", 84.025, 107.01], ["M9", 84.025, 108.61], ["M9", 84.025, 110.21], ["M9", 84.025, 111.81], ["M9", 84.025, 113.41], ["M9", 84.025, 115.01], ["M9", 84.025, 116.61], ["M9", 84.025, 118.21],
    ["M9", 134.025, 102.21], ["M9", 134.025, 103.81], ["M9", 134.025, 105.41], ["M9", 134.025, 107.01], ["M9", 134.025, 108.61], ["M9", 134.025, 110.21], ["M9", 134.025, 111.81], ["M9", 134.025, 113.41], ["M9", 134.025, 115.01], ["M9", 134.025, 116.61], ["M9", 134.025, 118.21],
    ["M9", 184.025, 102.21], ["M9", 184.025, 103.81], ["M9", 184.025, 105.41], ["M9", 184.025, 107.01], ["M9", 184.025, 108.61], ["M9", 184.025, 110.21], ["M9", 184.025, 111.81], ["M9", 184.025, 113.41], ["M9", 184.025, 115.01], ["M9", 184.025, 116.61], ["M9", 184.025, 118.21],
]
sources.VSS = [
    ["M9", 9.025, 2.21], ["M9", 9.025, 3.81], ["M9", 9.025, 5.41], ["M9", 9.025, 7.01], ["M9", 9.025, 8.61], ["M9", 9.025, 10.21], ["M9", 9.025, 11.81], ["M9", 9.025, 13.41], ["M9", 9.025, 15.01], ["M9", 9.025, 16.61], ["M9", 9.025, 18.21],
    ["M9", 59.025, 2.21], ["M9", 59.025, 3.81], ["M9", 59.025, 5.41], ["M9", 59.025, 7.01], ["M9", 59.025, 8.61], ["M9", 59.025, 10.21], ["M9", 59.025, 11.81], ["M9", 59.025, 13.41], ["M9", 59.025, 15.01], ["M9", 59.025, 16.61], ["M9", 59.025, 18.21],
    ["M9", 109.025, 2.21], ["M9", 109.025, 3.81], ["M9", 109.025, 5.41], ["M9", 109.025, 7.01], ["M9", 109.025, 8.61], ["M9", 109.025, 10.21], ["M9", 109.025, 11.81], ["M9", 109.025, 13.41], ["M9", 109.025, 15.01], ["M9", 109.025, 16.61], ["M9", 109.025, 18.21],
    ["M9", 159.025, 2.21], ["M9", 159.025, 3.81], ["M9", 159.025, 5.41], ["M9", 159.025, 7.01], ["M9", 159.025, 8.61], ["M9", 159.025, 10.21], ["M9", 159.025, 11.81], ["M9", 159.025, 13.41], ["M9", 159.025, 15.01], ["M9", 159.025, 16.61], ["M9", 159.025, 18.21],
    ["M9", 9.025, 52.21], ["M9", 9.025, 53.81], ["M9", 9.025, 55.41], ["M9", 9.025, 57.01], ["M9", 9.025, 58.61], ["M9", 9.025, 60.21], ["M9", 9.025, 61.81], ["M9", 9.025, 63.41], ["M9", 9.025, 65.01], ["M9", 9.025, 66.61], ["M9", 9.025, 68.21],
    ["M9", 59.025, 52.21], ["M9", 59.025, 53.81], ["M9", 59.025, 55.41], ["M9", 59.025, 57.01], ["M9", 59.025, 58.61], ["M9", 59.025, 60.21], ["M9", 59.025, 61.81], ["M9", 59.025, 63.41], ["M9", 59.025, 65.01], ["M9", 59.025, 66.61], ["M9", 59.025, 68.21],
    ["M9", 109.025, 52.21], ["M9", 109.025, 53.81], ["M9", 109.025, 55.41], ["M9", 109.025, 57.01], ["M9", 109.025, 58.61], ["M9", 109.025, 60.21], ["M9", 109.025, 61.81], ["M9", 109.025, 63.41], ["M9", 109.025, 65.01], ["M9", 109.025, 66.61], ["M9", 109.025, 68.21],
    ["M9", 159.025, 52.21], ["M9", 159.025, 53.81], ["M9", 159.025, 55.41], ["M9", 159.025, 57.01], ["M9", 159.025, 58.61], ["M9", 159.025, 60.21], ["M9", 159.025, 61.81], ["M9", 159.025, 63.41], ["M9", 159.025, 65.01], ["M9", 159.025, 66.61], ["M9", 159.025, 68.21],
    ["M9", 9.025, 102.21], ["M9", 9.025, 103.81], ["M9", 9.025, 105.41], ["M9", 9.025, 107.01], ["M9", 9.025, 108.61], ["M9", 9.025, 110.21], ["M9", 9.025, 111.81], ["M9", 9.025, 113.41], ["M9", 9.025, 115.01], ["M9", 9.025, 116.61], ["M9", 9.025, 118.21],
    ["M9", 59.025, 102.21], ["M9", 59.025, 103.81], ["M9", 59.025, 105.41], ["M9", 59.025, 107.01], ["M9", 59.025, 108.61], ["M9", 59.025, 110.21], ["M9", 59.025, 111.81], ["M9", 59.025, 113.41], ["M9", 59.025, 115.01], ["M9", 59.025, 116.61], ["M9", 59.025, 118.21],
    ["M9", 109.025, 102.21], ["M9", 109.025, 103.81], ["M9", 109.025, 105.41], ["M9", 109.025, 107.01], ["M9", 109.025, 108.61], ["M9", 109.025, 110.21], ["M9", 109.025, 111.81], ["M9", 109.025, 113.41], ["M9", 109.025, 115.01], ["M9", 109.025, 116.61], ["M9", 109.025, 118.21],
    ["M9", 159.025, 102.21], ["M9", 159.025, 103.81], ["M9", 159.025, 105.41], ["M9", 159.025, 107.01], ["M9", 159.025, 108.61], ["M9", 159.025, 110.21], ["M9", 159.025, 111.81], ["M9", 159.025, 113.41], ["M9", 159.025, 115.01], ["M9", 159.025, 116.61], ["M9", 159.025, 118.21],
]

# CROSSINGS
# Test modes first. In shift both clocks come from the tester in phase and the reset synchronisers are
# bypassed, so the resets are plain inputs of their domains there.
[[crossing]]
scheme = "other"
from = ["rst_dec_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift the tester holds both resets inactive and the synchronisers are bypassed by scan_mode"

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
