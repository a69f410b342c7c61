# Top checks

include = ["signoff/gorai_fftc.limits.toml", "signoff/gorai_fftc_bumps.toml"]

# Power and drop over the workload's full-issue window, where all 16 lanes
# issue and the banks are busy, not over the run's average
[power]
workload = "test=workload"
from_ns = "full_issue_start_ns"
to_ns = "full_issue_end_ns"

[[macro]]
name = "gorai_engine"
lef = "build/gorai_engine/views/gorai_engine.lef"
gds = "build/gorai_engine/final.gds"
lib = { slow = "build/gorai_engine/views/gorai_engine_SS.lib", typical = "build/gorai_engine/views/gorai_engine_TT.lib", fast = "build/gorai_engine/views/gorai_engine_FF.lib" }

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
sdc = ["flow/gorai_fftc.sdc"]

[[mode]]
name = "func_off"
sdc = ["flow/gorai_fftc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gorai_fftc.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched into four core and two ring chains after the first placement"

# Resets: asserted at once, released through two flops of their own clock
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "func_off"]
reason = "outside reset pins, asynchronous assertion and synchronized release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "shift keeps the resets released; the chains do not pass the reset synchronizers"

# Rail handshake: both ports have a ring-clock flop at the south edge
[[crossing]]
scheme = "synchroniser"
from = ["pwr_ack"]
reason = "the regulator answers in its own time; the edge flop is the first stage of a ring-clock synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_power_handshake.u_ack_edge.stage2", "u_power_sequencer.rail_request"]
reason = "rail acknowledge into the core sequencer and rail request into the ring edge flop, each through a two-flop synchronizer"

# Register ring: request and acknowledge between each ring station and its core side
[[crossing]]
scheme = "synchroniser"
from = ["g_station[*].u_station.access_request", "g_station_core[*].u_station_core.ring_ack", "u_cluster_core.ring_ack"]
reason = "four-phase request and acknowledge of a ring access"

[[crossing]]
scheme = "qualified"
from = ["g_station[*].u_station.frame", "g_station_core[*].u_station_core.ring_status", "g_station_core[*].u_station_core.ring_rdata", "u_cluster_core.ring_status", "u_cluster_core.ring_rdata"]
reason = "access words, taken straight from the station's held frame, held from before the request rises until the acknowledge falls"

# Block flags to the ring stations and their answers
[[crossing]]
scheme = "synchroniser"
from = ["u_power_sequencer.block", "g_station[*].u_station.blocked"]
reason = "block flag and blocked answer, each level held until the other side has seen it"
