# Checks of every landing
#
# The Makefile includes this file last. `make ci` runs the testbench, coverage
# and mutants at both levels beside the engine's flow through placement, its
# equivalence check, the early constraint checks of both levels and the
# floorplan and scan target check with its bad inputs, and the flat
# parasitics' stitcher on its good and bad inputs.

CI := $(BUILD)/ci
CI_JOBS ?= 6

.PHONY: ci ci-function-top ci-function-engine ci-layout ci-early-top

# The top's patched testbench is made first, since two of the parts read it
ci: $(TOP)/design.json
	$(MAKE) -j 3 ci-function-top ci-function-engine ci-layout
	@echo "ci: PASS"

# Testbench, coverage and mutants, each level in a run of its own; the top's
# testbench is the patched copy of its build
ci-function-top: $(TOP)/design.json
	signoff run signoff/gorai_fftc.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI)/fftc_function

ci-function-engine:
	signoff run signoff/gorai_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI)/engine_function

# The engine through placement, its landing checks and its proofs, then the
# constraints of both levels and the floorplan targets
ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv-engine
	signoff run signoff/gorai_engine.toml --early $(ENGINE)/3_place.def --out $(CI)/engine_early
	$(MAKE) ci-early-top
	$(call check_floorplan,gorai_engine,flow/gorai_engine_settings.tcl)
	$(MAKE) check-floorplan-bad check-stitch check-stitch-bad

# The top is not placed in CI, so its early check reads its synthesized
# netlist, with the engine as a block of RTL ports and no timing arcs
ci-early-top: $(TOP)/design.json
	@mkdir -p $(CI)/gorai_fftc
	CELL_LIBS="$(call cell_libs,SS)" DONT_USE_CELLS="$(DONT_USE)" CLOCK_GATE=$(CLOCK_GATE) \
	MACRO_LIBS="$(MACRO_LIBS)" BLACKBOXES="gorai_engine" RTL_FILES="$(TOP_RTL)" SDC=flow/gorai_fftc.sdc \
	$(SYNTH_RUN) gorai_fftc $(CI)/gorai_fftc > $(CI)/gorai_fftc/synth.log 2>&1 || { tail -20 $(CI)/gorai_fftc/synth.log; exit 1; }
	signoff run signoff/gorai_fftc.toml --early $(CI)/gorai_fftc/synth.v --out $(CI)/fftc_early
