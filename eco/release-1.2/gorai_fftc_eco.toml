# Top after the scan output clamp ECO

include = "signoff/gorai_fftc_checks.toml"
design = "$eco/design.json"

# The ECO's layout and patched testbench. With -D layout=build/gorai_fftc
# the patched testbench runs on the released top instead.
[vars]
eco = "build/gorai_fftc_eco"
layout = "build/gorai_fftc_eco"

[files]
synth = "build/gorai_fftc/synth.v"
def = "$layout/6_final.def"
gds = "$layout/final.gds"

# The released routed top, of which only the clamps, their port buffers
# and their nets may differ. Each new cell takes the place of fill, which
# the placement check leaves out.
[frozen]
start = "build/gorai_fftc/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Cells and nets that the ECO may touch
[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 412

# Slack within 5 ps of release 1.1's (+133.4 ps setup, +11.0 ps hold)
[[goal]]
figure = "setup_slack_ns"
min = 0.1284
max = 0.1384

[[goal]]
figure = "hold_slack_ns"
min = 0.0060
max = 0.0160
