include = "signoff/gorai_engine.limits.toml"
design = "designs/gorai_engine.json"

[files]
synth = "build/gorai_engine/synth.v"
def = "build/gorai_engine/6_final.def"
gds = "build/gorai_engine/final.gds"

# Power and drop over the workload's full-issue window, where all 16 lanes
# issue and the banks are busy, not over the run's average
[power]
workload = "test=workload"
from_ns = "full_issue_start_ns"
to_ns = "full_issue_end_ns"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/mem/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["rtl/mem/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["flow/gorai_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gorai_engine.sdc"]

# Ports toward the top, all on the core clock: the top's wires and clamps
# take 70% of the cycle behind each output and 65% ahead of each input, since
# the bank port's inputs go straight to the bank SRAM's pins
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into four chains after the first placement"
