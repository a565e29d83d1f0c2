include = "signoff/asity_pdec.limits.toml"
design = "design.json"

[files]
synth = "build/flow/p8/results/synth.v"
def = "build/flow/p8/results/place.def"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[macro]]
name = "fakeram7_256x32"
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
