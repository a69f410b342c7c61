# Tool command lines

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REF = $(SYNTH) ref

# Layout: OpenROAD Tcl on the router, with its own settings in a hook
LAYOUT = laypnr -exit
export LAYOUT_HOOK := tools/layout_hook.tcl
export REPAIR_HOOK := tools/repair_hook.tcl

# Equivalence
EQUIV = eqcheck --config

# Simulation
SIM = tools/sim.sh
EQUIV_MAKE = tools/eqcheck.mk
