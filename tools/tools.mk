# Tool command lines

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REF = $(SYNTH) ref

# Layout: OpenROAD Tcl on the router
LAYOUT = laypnr -exit

# Equivalence
EQUIV = eqcheck --config

# Simulation
SIM = tools/sim.sh
EQUIV_MAKE = tools/eqcheck.mk
