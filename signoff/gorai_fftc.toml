include = "signoff/gorai_fftc_checks.toml"
design = "$top/design.json"

# The top's build, whose design file names the testbench with its scan
# output check. The layout folder can be set apart, to run that testbench
# on another layout of the top.
[vars]
top = "build/gorai_fftc"
layout = "build/gorai_fftc"

[files]
synth = "$top/synth.v"
def = "$layout/6_final.def"
gds = "$layout/final.gds"
