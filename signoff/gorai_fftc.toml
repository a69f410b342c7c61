include = "signoff/gorai_fftc_checks.toml"
design = "design.json"

[files]
synth = "build/gorai_fftc/synth.v"
def = "build/gorai_fftc/6_final.def"
gds = "build/gorai_fftc/final.gds"
