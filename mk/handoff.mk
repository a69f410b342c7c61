# Hand-off views of the cluster

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF).work
HANDOFF_TOP ?= $(TOP)
HANDOFF_ENGINE_RUN ?= $(BUILD)/signoff/gorai_engine
HANDOFF_TOP_RUN ?= $(BUILD)/signoff/gorai_fftc
HANDOFF_IR_MAPS ?= $(BUILD)/checks/ir
HANDOFF_POWER_LOG ?= $(BUILD)/checks/power/power_cycle.log
HANDOFF_CORNERS := SS TT FF
HANDOFF_JOBS ?= 6
HANDOFF_RESOLVE_JOBS ?= 4
HANDOFF_THREADS ?= 4

HANDOFF_PY = python3 scripts/handoff.py --root $(HANDOFF) --work $(HANDOFF_WORK)
HANDOFF_TIMING = KIT_LIBS_SS="$(call cell_libs,SS)" KIT_LIBS_TT="$(call cell_libs,TT)" KIT_LIBS_FF="$(call cell_libs,FF)" \
    ENGINE_VIEWS=$(ENGINE_VIEWS) MACRO_LIBS="$(MACRO_LIBS)" \
    python3 scripts/handoff_timing.py --engine-run $(HANDOFF_ENGINE_RUN) --top-run $(HANDOFF_TOP_RUN) \
    --sdc-dir $(HANDOFF)/sdc --work $(HANDOFF_WORK)/timing --corners $(HANDOFF_CORNERS) \
    --jobs $(HANDOFF_JOBS) --resolve-jobs $(HANDOFF_RESOLVE_JOBS) --threads $(HANDOFF_THREADS)

HANDOFF_PARTS := handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-lib handoff-upf \
    handoff-ir handoff-power-cycle

.PHONY: handoff handoff-manifest handoff-bad $(HANDOFF_PARTS)

# Every part in order, each even when an earlier one failed, and the
# manifest only when all passed. The parts check that their inputs exist
# instead of naming them as prerequisites, because in a fresh checkout every
# source is newer than the signed-off layouts and make would rebuild them.
handoff: deps
	@rm -f $(HANDOFF)/MANIFEST.txt
	@failed=""; \
	for part in $(HANDOFF_PARTS); do \
	    echo "handoff: $$part"; \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL:$$failed"; exit 1; fi; \
	$(MAKE) --no-print-directory handoff-manifest || exit 1; \
	echo "handoff: PASS, $(HANDOFF)"

# Merged layouts; only the SRAM models may stay empty
handoff-gds:
	@$(HANDOFF_PY) require $(HANDOFF_TOP)/final.gds $(ENGINE)/final.gds
	@$(HANDOFF_PY) clear gds
	@$(HANDOFF_PY) copy $(HANDOFF_TOP)/final.gds $(HANDOFF)/gds/gorai_fftc.gds --origin $(HANDOFF_TOP)
	@$(HANDOFF_PY) copy $(ENGINE)/final.gds $(HANDOFF)/gds/gorai_engine.gds --origin $(ENGINE)
	$(PYTHON_EXE) scripts/gds_empty_cells.py $(HANDOFF)/gds/gorai_fftc.gds --top gorai_fftc --allow '^fake' --filled gorai_engine
	$(PYTHON_EXE) scripts/gds_empty_cells.py $(HANDOFF)/gds/gorai_engine.gds --top gorai_engine --allow '^fake'

# Abstracts: the cluster's written here, the engine's as the top was built
# with it, each checked against the signed-off layout
handoff-lef:
	@$(HANDOFF_PY) require $(HANDOFF_TOP)/6_final.odb $(ENGINE_VIEWS)/gorai_engine.lef \
	    $(HANDOFF_TOP_RUN)/layout/final.def $(HANDOFF_ENGINE_RUN)/layout/final.def
	@$(HANDOFF_PY) clear lef
	@echo "handoff: writing the abstract of $(HANDOFF_TOP)/6_final.odb, log $(HANDOFF_WORK)/abstract.log"
	@set -o pipefail; DB=$(HANDOFF_TOP)/6_final.odb OUT=$(HANDOFF)/lef/gorai_fftc.lef \
	    $(LAYOUT) scripts/abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/abstract.log
	@$(HANDOFF_PY) origin $(HANDOFF)/lef/gorai_fftc.lef --origin $(HANDOFF_TOP)
	@$(HANDOFF_PY) copy $(ENGINE_VIEWS)/gorai_engine.lef $(HANDOFF)/lef/gorai_engine.lef --origin $(ENGINE_VIEWS)
	python3 scripts/check_abstract.py --lef $(HANDOFF)/lef/gorai_fftc.lef --def $(HANDOFF_TOP_RUN)/layout/final.def \
	    --supplies VDD VDD_SW VSS --supply-layer M9
	python3 scripts/check_abstract.py --lef $(HANDOFF)/lef/gorai_engine.lef --def $(HANDOFF_ENGINE_RUN)/layout/final.def \
	    --supplies VDD VSS --supply-layer M6

# Routed netlists, with the taps, fill and decap and without them
handoff-netlist:
	@$(HANDOFF_PY) require $(HANDOFF_TOP)/6_final.v $(ENGINE)/6_final.v $(HANDOFF_TOP_RUN)/layout/final.v $(HANDOFF_ENGINE_RUN)/layout/final.v
	@$(HANDOFF_PY) clear netlist
	@$(HANDOFF_PY) copy $(HANDOFF_TOP)/6_final.v $(HANDOFF)/netlist/gorai_fftc_with_physical_cells.v --origin $(HANDOFF_TOP)
	@$(HANDOFF_PY) copy $(HANDOFF_TOP_RUN)/layout/final.v $(HANDOFF)/netlist/gorai_fftc_without_physical_cells.v --origin $(HANDOFF_TOP_RUN)
	@$(HANDOFF_PY) copy $(ENGINE)/6_final.v $(HANDOFF)/netlist/gorai_engine_with_physical_cells.v --origin $(ENGINE)
	@$(HANDOFF_PY) copy $(HANDOFF_ENGINE_RUN)/layout/final.v $(HANDOFF)/netlist/gorai_engine_without_physical_cells.v --origin $(HANDOFF_ENGINE_RUN)
	@$(HANDOFF_PY) netlists --physical $(HANDOFF)/netlist/gorai_fftc_with_physical_cells.v --logic $(HANDOFF)/netlist/gorai_fftc_without_physical_cells.v
	@$(HANDOFF_PY) netlists --physical $(HANDOFF)/netlist/gorai_engine_with_physical_cells.v --logic $(HANDOFF)/netlist/gorai_engine_without_physical_cells.v

# Parasitics that timing was signed off with
handoff-spef:
	@$(HANDOFF_PY) require $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_RUN)/parasitics/$(corner).spef $(HANDOFF_ENGINE_RUN)/parasitics/$(corner).spef)
	@$(HANDOFF_PY) clear spef
	@$(foreach corner,$(HANDOFF_CORNERS),\
	    $(HANDOFF_PY) copy $(HANDOFF_TOP_RUN)/parasitics/$(corner).spef $(HANDOFF)/spef/gorai_fftc_$(corner).spef --origin $(HANDOFF_TOP_RUN) && \
	    $(HANDOFF_PY) copy $(HANDOFF_ENGINE_RUN)/parasitics/$(corner).spef $(HANDOFF)/spef/gorai_engine_$(corner).spef --origin $(HANDOFF_ENGINE_RUN) &&) true

# Standalone constraints of every mode and corner, read back against sign-off's slack
handoff-sdc:
	@$(HANDOFF_PY) clear sdc
	@$(HANDOFF_TIMING) sdc --resolve --table $(HANDOFF)/sdc/readback.txt; status=$$?; \
	$(HANDOFF_PY) origin $(HANDOFF)/sdc/gorai_engine_*.sdc --origin $(HANDOFF_ENGINE_RUN) && \
	$(HANDOFF_PY) origin $(HANDOFF)/sdc/gorai_fftc_*.sdc --origin $(HANDOFF_TOP_RUN) && \
	$(HANDOFF_PY) origin $(HANDOFF)/sdc/readback.txt --origin $(HANDOFF_ENGINE_RUN),$(HANDOFF_TOP_RUN) && \
	exit $$status

# Timing views of the cluster in func, one session a corner, and the
# engine's, each with an early and a late arc on every timed output
handoff-lib:
	@$(HANDOFF_PY) require $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/gorai_fftc_func_$(corner).sdc) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_VIEWS)/gorai_engine_$(corner).lib) || \
	    { echo "handoff: the timing views need the cluster's func SDC of make handoff-sdc"; exit 1; }
	@$(HANDOFF_PY) clear lib
	@$(HANDOFF_TIMING) model --lib-dir $(HANDOFF)/lib
	@$(HANDOFF_PY) origin $(HANDOFF)/lib/gorai_fftc_*.lib --origin $(HANDOFF_TOP_RUN),$(ENGINE_VIEWS)
	@$(foreach corner,$(HANDOFF_CORNERS),\
	    $(HANDOFF_PY) copy $(ENGINE_VIEWS)/gorai_engine_$(corner).lib $(HANDOFF)/lib/gorai_engine_$(corner).lib --origin $(ENGINE_VIEWS) &&) true
	@$(HANDOFF_PY) lib $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/gorai_fftc_$(corner).lib $(HANDOFF)/lib/gorai_engine_$(corner).lib)

# Power intent as written
handoff-upf:
	@$(HANDOFF_PY) clear upf
	@$(HANDOFF_PY) copy flow/gorai_fftc.upf $(HANDOFF)/upf/gorai_fftc.upf \
	    --origin "flow/gorai_fftc.upf at commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow/gorai_fftc.upf || echo ', changed')"

# Drop maps of check-ir and the sign-off runs' drop figures
handoff-ir:
	@$(HANDOFF_PY) clear ir
	@$(HANDOFF_PY) ir --maps $(HANDOFF_IR_MAPS) gorai_engine=$(HANDOFF_ENGINE_RUN) gorai_fftc=$(HANDOFF_TOP_RUN)

# Log and verdicts of check-power-cycle
handoff-power-cycle:
	@$(HANDOFF_PY) require $(HANDOFF_POWER_LOG)
	@$(HANDOFF_PY) clear power_cycle
	@$(HANDOFF_PY) power-cycle $(HANDOFF_POWER_LOG)

# Size, checksum and origin of every file
handoff-manifest:
	@$(HANDOFF_PY) manifest

# The hand-off checks on their bad inputs, each of which must fail
handoff-bad:
	KIT_LIBS_SS="$(call cell_libs,SS)" ENGINE_VIEWS=$(ENGINE_VIEWS) MACRO_LIBS="$(MACRO_LIBS)" \
	OUT=$(HANDOFF_WORK)/bad scripts/handoff_bad.sh $(HANDOFF) $(HANDOFF_TOP_RUN)
