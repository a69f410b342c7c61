# Gorai-FFTC build

SHELL := /bin/bash
# A piped recipe fails when its tool fails, not only when tee does
.SHELLFLAGS := -o pipefail -c
THREADS ?= 8
BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Kit views: LVT and RVT at the slow corner for synthesis, the SRAMs' own views last
VTS := LVT RVT
cell_libs = $(foreach vt,$(VTS),\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
MACROS := fakeregfile_128x64 fakeram_256x64 fakeram7_64x28
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# Flops without a scan twin, latches and the scan flops themselves stay out of
# synthesis; the reset synchronizers keep the one flop with an asynchronous clear
DONT_USE := DFFHQx4_* DFFLQx4_* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*
LAYOUT_DONT_USE := DFFHQx4_* DFFLQx4_* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*
CLOCK_GATE := ICGx1_ASAP7_75t_R

# Sources, from the checkout or from another tree of the same layout
RTL_DIR ?= rtl
COMMON_RTL := $(RTL_DIR)/gorai_pkg.sv $(wildcard $(RTL_DIR)/cells/*.sv) $(wildcard $(RTL_DIR)/mem/gorai_*.sv)
ENGINE_RTL := $(COMMON_RTL) $(wildcard $(RTL_DIR)/engine/*.sv)
TOP_RTL := $(ENGINE_RTL) $(wildcard $(RTL_DIR)/top/*.sv)

include tools/tools.mk
include tools/checks.mk

ENGINE := $(BUILD)/gorai_engine
TOP := $(BUILD)/gorai_fftc
ENGINE_VIEWS := $(ENGINE)/views

export THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LAYOUT_DONT_USE

.PHONY: synth-engine place-engine route-engine gds-engine views-engine synth-top place-top route-top gds-top \
    bench-top signoff-engine signoff-top signoff report-place ci-flow equiv-engine early check-floorplan check-floorplan-bad check-scan-out-bad pictures clean-engine clean-top deps

# Python packages of the scripts
deps:
	scripts/install_packages.sh

# Synthesis
synth-engine: $(ENGINE)/synth.v
synth-top: $(TOP)/synth.v

$(ENGINE)/synth.v: $(ENGINE_RTL) flow/gorai_engine.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	CELL_LIBS="$(call cell_libs,SS)" DONT_USE_CELLS="$(DONT_USE)" CLOCK_GATE=$(CLOCK_GATE) \
	BLACKBOXES="" RTL_FILES="$(ENGINE_RTL)" SDC=flow/gorai_engine.sdc \
	$(SYNTH_RUN) gorai_engine $(@D) 2>&1 | tee $(@D)/synth.log
	@test -s $@

$(TOP)/synth.v: $(TOP_RTL) flow/gorai_fftc.sdc $(SYNTH_SCRIPT) $(ENGINE_VIEWS)/gorai_engine_SS.lib
	@mkdir -p $(@D)
	CELL_LIBS="$(call cell_libs,SS)" DONT_USE_CELLS="$(DONT_USE)" CLOCK_GATE=$(CLOCK_GATE) \
	MACRO_LIBS="$(MACRO_LIBS) $(ENGINE_VIEWS)/gorai_engine_SS.lib" \
	BLACKBOXES="gorai_engine" RTL_FILES="$(TOP_RTL)" SDC=flow/gorai_fftc.sdc \
	$(SYNTH_RUN) gorai_fftc $(@D) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# Layout stages, one checkpoint each
layout = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=flow/$(1).sdc CELL_LIBS="$(call cell_libs,SS)" \
    $(LAYOUT) $(2) 2>&1 | tee $(BUILD)/$(1)/$(basename $(notdir $(2))).log

# Stages from the clock tree on see the fast corner too
ENGINE_FAST_LIBS = $(call cell_libs,FF) $(MACRO_LIBS)
TOP_FAST_LIBS = $(call cell_libs,FF) $(MACRO_LIBS) $(ENGINE_VIEWS)/gorai_engine_FF.lib

place-engine: $(ENGINE)/3_place.odb

$(ENGINE)/1_floorplan.odb: $(ENGINE)/synth.v flow/floorplan.tcl flow/gorai_engine_floorplan.tcl flow/gorai_engine_settings.tcl flow/scan_swap.tcl
	$(call layout,gorai_engine,flow/floorplan.tcl)
	@test -s $@

$(ENGINE)/2_pdn.odb: $(ENGINE)/1_floorplan.odb flow/pdn.tcl flow/gorai_engine_pdn.tcl
	$(call layout,gorai_engine,flow/pdn.tcl)
	@test -s $@

$(ENGINE)/3_place.odb: $(ENGINE)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/gorai_engine_settings.tcl flow/gorai_engine.sdc
	$(call layout,gorai_engine,flow/place.tcl)
	@test -s $@

$(ENGINE)/4_cts.odb: $(ENGINE)/3_place.odb flow/cts.tcl flow/corners.tcl flow/gorai_engine_settings.tcl
	FAST_LIBS="$(ENGINE_FAST_LIBS)" $(call layout,gorai_engine,flow/cts.tcl)
	@test -s $@

$(ENGINE)/5_1_grt.odb: $(ENGINE)/4_cts.odb flow/grt.tcl
	FAST_LIBS="$(ENGINE_FAST_LIBS)" $(call layout,gorai_engine,flow/grt.tcl)
	@test -s $@

$(ENGINE)/5_2_route.odb: $(ENGINE)/5_1_grt.odb flow/route.tcl
	FAST_LIBS="$(ENGINE_FAST_LIBS)" $(call layout,gorai_engine,flow/route.tcl)
	@test -s $@

$(ENGINE)/5_3_eco.odb: $(ENGINE)/5_2_route.odb flow/eco.tcl
	FAST_LIBS="$(ENGINE_FAST_LIBS)" $(call layout,gorai_engine,flow/eco.tcl)
	@test -s $@

$(ENGINE)/6_final.odb: $(ENGINE)/5_3_eco.odb flow/finish.tcl
	ROUTED=5_3_eco FAST_LIBS="$(ENGINE_FAST_LIBS)" $(call layout,gorai_engine,flow/finish.tcl)
	@test -s $@

# Merge the cells' layouts into the routed design; the SRAMs are models
# without layout
merge = DESIGN=$(1) DEF=$(2) GDS=$(3) LAYER_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
    LEFS="$(TECH_LEF) $(CELL_LEFS) $(4)" GDS_FILES="$(CELL_GDS) $(5)" ALLOW_EMPTY="$(6)" \
    $(PYTHON_EXE) scripts/merge_gds.py 2>&1 | tee $(dir $(3))/merge.log

CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

route-engine: $(ENGINE)/6_final.odb
gds-engine: $(ENGINE)/final.gds

$(ENGINE)/final.gds: $(ENGINE)/6_final.odb scripts/merge_gds.py
	$(call merge,gorai_engine,$(ENGINE)/6_final.def,$@,$(MACRO_LEFS),,fake.*)
	@test -s $@

# Engine timing views for the top, one corner a session, and its abstract
views-engine: $(ENGINE_VIEWS)/gorai_engine_SS.lib $(ENGINE_VIEWS)/gorai_engine_TT.lib $(ENGINE_VIEWS)/gorai_engine_FF.lib

$(ENGINE_VIEWS)/gorai_engine_%.lib: $(ENGINE)/6_final.odb flow/views.tcl
	@mkdir -p $(@D)
	LEVEL=gorai_engine BUILD_DIR=$(ENGINE) SDC=flow/gorai_engine.sdc CORNER=$* CELL_LIBS="$(call cell_libs,$*)" \
	GORAI_VIEWS=1 $(LAYOUT) flow/views.tcl 2>&1 | tee $(ENGINE)/views_$*.log
	@test -s $@

place-top: $(TOP)/3_place.odb

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(ENGINE_VIEWS)/gorai_engine_SS.lib flow/floorplan.tcl flow/gorai_fftc_floorplan.tcl flow/gorai_fftc_settings.tcl flow/scan_swap.tcl $(LAYOUT_HOOK)
	MACRO_LEFS="$(MACRO_LEFS) $(ENGINE_VIEWS)/gorai_engine.lef" MACRO_LIBS="$(MACRO_LIBS) $(ENGINE_VIEWS)/gorai_engine_SS.lib" \
	$(call layout,gorai_fftc,flow/floorplan.tcl)
	@test -s $@

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/pdn.tcl flow/gorai_fftc_pdn.tcl
	MACRO_LIBS="$(MACRO_LIBS) $(ENGINE_VIEWS)/gorai_engine_SS.lib" \
	$(call layout,gorai_fftc,flow/pdn.tcl)
	@test -s $@

$(TOP)/3_place.odb: $(TOP)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/gorai_fftc_settings.tcl flow/gorai_fftc.sdc
	MACRO_LIBS="$(MACRO_LIBS) $(ENGINE_VIEWS)/gorai_engine_SS.lib" \
	$(call layout,gorai_fftc,flow/place.tcl)
	@test -s $@

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(ENGINE_VIEWS)/gorai_engine_FF.lib flow/cts.tcl flow/corners.tcl flow/gorai_fftc_settings.tcl flow/port_hold.tcl
	MACRO_LIBS="$(ENGINE_VIEWS)/gorai_engine_SS.lib" FAST_LIBS="$(TOP_FAST_LIBS)" $(call layout,gorai_fftc,flow/cts.tcl)
	@test -s $@

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/grt.tcl flow/port_hold.tcl
	MACRO_LIBS="$(ENGINE_VIEWS)/gorai_engine_SS.lib" FAST_LIBS="$(TOP_FAST_LIBS)" $(call layout,gorai_fftc,flow/grt.tcl)
	@test -s $@

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/route.tcl
	MACRO_LIBS="$(ENGINE_VIEWS)/gorai_engine_SS.lib" FAST_LIBS="$(TOP_FAST_LIBS)" $(call layout,gorai_fftc,flow/route.tcl)
	@test -s $@

$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb flow/eco.tcl flow/port_hold.tcl $(REPAIR_HOOK)
	MACRO_LIBS="$(ENGINE_VIEWS)/gorai_engine_SS.lib" FAST_LIBS="$(TOP_FAST_LIBS)" $(call layout,gorai_fftc,flow/eco.tcl)
	@test -s $@

$(TOP)/6_final.odb: $(TOP)/5_3_eco.odb flow/finish.tcl
	ROUTED=5_3_eco MACRO_LIBS="$(ENGINE_VIEWS)/gorai_engine_SS.lib" FAST_LIBS="$(TOP_FAST_LIBS)" \
	$(call layout,gorai_fftc,flow/finish.tcl)
	@test -s $@

route-top: $(TOP)/6_final.odb
gds-top: $(TOP)/final.gds

# Merge the engines' own layout in; their SRAMs stay empty as in the engine
$(TOP)/final.gds: $(TOP)/6_final.odb $(ENGINE)/final.gds scripts/merge_gds.py
	$(call merge,gorai_fftc,$(TOP)/6_final.def,$@,$(ENGINE_VIEWS)/gorai_engine.lef,$(ENGINE)/final.gds,fake.*)
	@test -s $@

# Bump feed points for the top's drop analysis, from its final grid
signoff/gorai_fftc_bumps.toml: $(TOP)/6_final.odb scripts/bumps.tcl
	DB=$(TOP)/6_final.odb BUMPS=$@ $(LAYOUT) scripts/bumps.tcl 2>&1 | tee $(TOP)/bumps.log
	@test -s $@

# The top's testbench checks its scan outputs as well. The check is a patch
# on a copy of the locked testbench, named in a copy of the design file that
# the top's sign-off reads.
TOP_BENCH := $(TOP)/tb/gorai_fftc_tb.sv

bench-top: $(TOP)/design.json

$(TOP_BENCH): tb/gorai_fftc_tb.sv tb/scan_out_check.patch
	@mkdir -p $(@D)
	cp tb/gorai_fftc_tb.sv $@.new
	patch --no-backup-if-mismatch $@.new tb/scan_out_check.patch
	mv $@.new $@

$(TOP)/design.json: design.json $(TOP_BENCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["bench"]["files"] = [sys.argv[1] if f == "tb/gorai_fftc_tb.sv" else f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(TOP_BENCH) $@
	@grep -q '$(TOP_BENCH)' $@

# The top's testbench on its layout with the scan output clamps bypassed,
# from tests/cases/scan_out_clamps_bypassed.sed. The target passes only when
# every run passes on the synthesized netlist, and the runs that fail on the
# bypassed layout fail the scan output check alone.
SCAN_OUT_BAD := $(BUILD)/checks/scan_out_bad
SCAN_OUT_BAD_DEF ?= $(TOP)/6_final.def

check-scan-out-bad: $(TOP)/design.json
	@test -s $(SCAN_OUT_BAD_DEF) || { echo "check-scan-out-bad: no layout $(SCAN_OUT_BAD_DEF)"; exit 1; }
	@rm -rf $(SCAN_OUT_BAD) && mkdir -p $(SCAN_OUT_BAD)/layout
	sed -f tests/cases/scan_out_clamps_bypassed.sed $(SCAN_OUT_BAD_DEF) > $(SCAN_OUT_BAD)/layout/6_final.def
	@bypassed=$$(grep -c '^ *- scan_out_clamp_3[2-7] BUFx2_' $(SCAN_OUT_BAD)/layout/6_final.def); \
	if [ "$$bypassed" -ne 6 ]; then echo "check-scan-out-bad: FAIL, $$bypassed of 6 clamps bypassed"; exit 1; fi; \
	echo "check-scan-out-bad: $$bypassed clamps bypassed in $(SCAN_OUT_BAD)/layout/6_final.def"
	signoff run signoff/gorai_fftc.toml --only gatesim -j 4 -D top=$(TOP) -D layout=$(SCAN_OUT_BAD)/layout \
	    --out $(SCAN_OUT_BAD)/run 2>&1 | tee $(SCAN_OUT_BAD)/run.log; \
	python3 -c 'import json, sys; status = int(sys.argv[2]); \
	    items = json.load(open(sys.argv[1]))["checks"]["gatesim"]["items"]; \
	    synth = [item for item in items if item["name"].startswith("synth/")]; \
	    passed = [item for item in synth if item["status"] == "pass"]; \
	    final = [item for item in items if item["name"].startswith("final/")]; \
	    caught = [item for item in final if item["status"] == "fail" and "BENCH FAIL scan_out[37:32]" in item["text"]]; \
	    other = [item for item in items if item["status"] != "pass" and item not in caught]; \
	    print("check-scan-out-bad: signoff exit %d, synthesized netlist %d of %d runs passed, bypassed layout %d of %d runs failed on the scan outputs, %d other failures" \
	        % (status, len(passed), len(synth), len(caught), len(final), len(other))); \
	    [print("check-scan-out-bad: %s: %s: %s" % (item["name"], item["status"], item["text"][:200])) for item in other]; \
	    good = status == 1 and synth and final and caught and not other; \
	    print("check-scan-out-bad: " + ("PASS, the testbench failed on the bypassed clamps" if good else "FAIL")); \
	    sys.exit(0 if good else 1)' $(SCAN_OUT_BAD)/run/report.json $$?

# Sign-off of each level, the engine first since the top's levels check
# reads its run; SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=
signoff-engine: $(ENGINE)/final.gds views-engine
	signoff run signoff/gorai_engine.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gorai_engine

signoff-top: $(TOP)/final.gds $(TOP)/design.json signoff/gorai_fftc_bumps.toml
	signoff run signoff/gorai_fftc.toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/gorai_fftc

# Both levels, then the project's own checks on what they signed off; every
# part runs, and the target fails if any part did
signoff: deps
	@failed=""; \
	for part in signoff-engine signoff-top checks-final; do \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"

# The engine through global placement with the checks of every landing, in
# the flow's own mode and each sign-off mode
ci-flow: $(ENGINE)/3_place.odb
	for mode in flow func shift; do \
	    if [ $$mode = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$$mode; fi; \
	    LEVEL=gorai_engine BUILD_DIR=$(ENGINE) SDC=flow/gorai_engine.sdc CELL_LIBS="$(call cell_libs,SS)" \
	    $(LAYOUT) flow/ci_checks.tcl > $(ENGINE)/ci_checks_$$mode.log 2>&1; status=$$?; \
	    tail -20 $(ENGINE)/ci_checks_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Placed timing of both levels in every mode
report-place: $(ENGINE)/3_place.odb $(TOP)/3_place.odb
	for mode in flow func shift; do \
	    if [ $$mode = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$$mode; fi; \
	    LEVEL=gorai_engine BUILD_DIR=$(ENGINE) SDC=flow/gorai_engine.sdc CELL_LIBS="$(call cell_libs,SS)" \
	    $(LAYOUT) flow/report_timing.tcl 2>&1 | grep -A8 "^Timing of" || exit 1; \
	done
	for mode in flow func func_off shift; do \
	    if [ $$mode = flow ]; then unset SIGNOFF_MODE; else export SIGNOFF_MODE=$$mode; fi; \
	    LEVEL=gorai_fftc BUILD_DIR=$(TOP) SDC=flow/gorai_fftc.sdc CELL_LIBS="$(call cell_libs,SS)" \
	    MACRO_LIBS="$(ENGINE_VIEWS)/gorai_engine_SS.lib" $(LAYOUT) flow/report_timing.tcl 2>&1 | grep -A8 "^Timing of" || exit 1; \
	done

# Equivalence of the engine's netlists with its RTL
equiv-engine: $(ENGINE)/3_place.odb
	$(MAKE) -f $(EQUIV_MAKE) ENGINE=$(ENGINE) RTL="$(ENGINE_RTL)" CELL_LIBS="$(call cell_libs,SS)"

# Constraints and taps of every level before routing
early: $(ENGINE)/3_place.odb $(TOP)/3_place.odb $(TOP)/design.json
	signoff run signoff/gorai_engine.toml --early $(ENGINE)/3_place.def --out $(BUILD)/signoff/gorai_engine.early
	signoff run signoff/gorai_fftc.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff/gorai_fftc.early

# Floorplan and scan targets of both levels
check_floorplan = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SETTINGS=$(2) LIMITS=signoff/$(1).limits.toml \
    openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(ENGINE)/3_place.odb $(TOP)/3_place.odb
	$(call check_floorplan,gorai_engine,flow/gorai_engine_settings.tcl)
	MACRO_LEFS="$(MACRO_LEFS) $(ENGINE_VIEWS)/gorai_engine.lef" $(call check_floorplan,gorai_fftc,flow/gorai_fftc_settings.tcl)

# The floorplan check on the engine with bad settings, and the engine's
# floorplan stage in a frozen die too small for its netlist; each must fail
check-floorplan-bad: $(ENGINE)/3_place.odb
	LAYOUT="$(LAYOUT)" CELL_LIBS="$(call cell_libs,SS)" ENGINE=$(ENGINE) OUT=$(BUILD)/checks/floorplan_bad \
	scripts/check_floorplan_bad.sh

# Placed layout pictures, reduced to a small palette
picture = QT_QPA_PLATFORM=offscreen DEF=$(1) IMAGE=$(2).full.png openroad -exit -no_init flow/picture.tcl && \
    convert $(2).full.png -colors 32 $(2) && rm $(2).full.png

pictures: runs/gorai_engine_place.png runs/gorai_fftc_place.png runs/gorai_engine_final.png runs/gorai_fftc_final.png

runs/gorai_engine_place.png: $(ENGINE)/3_place.odb flow/picture.tcl
	$(call picture,$(ENGINE)/3_place.def,$@)

runs/gorai_fftc_place.png: $(TOP)/3_place.odb flow/picture.tcl
	MACRO_LEFS="$(MACRO_LEFS) $(ENGINE_VIEWS)/gorai_engine.lef" $(call picture,$(TOP)/3_place.def,$@)

runs/gorai_engine_final.png: $(ENGINE)/6_final.odb flow/picture.tcl
	$(call picture,$(ENGINE)/6_final.def,$@)

runs/gorai_fftc_final.png: $(TOP)/6_final.odb flow/picture.tcl
	MACRO_LEFS="$(MACRO_LEFS) $(ENGINE_VIEWS)/gorai_engine.lef" $(call picture,$(TOP)/6_final.def,$@)

clean-engine:
	rm -rf $(ENGINE)

clean-top:
	rm -rf $(TOP)

# The project's own checks of what sign-off doesn't measure
include mk/checks.mk

# Hand-off views from the signed-off layouts
include mk/handoff.mk

# Checks of every landing
include mk/ci.mk
