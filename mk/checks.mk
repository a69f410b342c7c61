# Project checks beside sign-off
#
# The Makefile includes tools/checks.mk and this file after tools/tools.mk.
# Each check reads the placed layouts by default; give it the final ones, or
# the sign-off runs, through the variables below.

CHECK_ENGINE_NETLIST ?= $(ENGINE)/3_place.v
CHECK_TOP_NETLIST ?= $(TOP)/3_place.v
CHECK_ENGINE_DEF ?= $(ENGINE)/3_place.def
CHECK_TOP_DEF ?= $(TOP)/3_place.def
CHECK_ENGINE_RUN ?= $(BUILD)/signoff/gorai_engine
CHECK_TOP_RUN ?= $(BUILD)/signoff/gorai_fftc
CHECK_TOP_FINAL_DEF ?= $(TOP)/6_final.def
CHECK_ENGINE_LEF ?= $(ENGINE_VIEWS)/gorai_engine.lef

.PHONY: checks checks-final check-scan check-unknown check-power-cycle check-flat check-flat-final check-area check-latency check-ir \
    check-upf check-upf-bad check-stitch check-stitch-bad report-balance report-hold-buffers

checks: check-scan check-unknown check-power-cycle check-flat check-area check-latency check-upf check-spares

# Every check on the signed-off layouts, after both sign-off runs; each runs
# even when an earlier one fails, and the target fails if any did
FINAL_CHECKS := check-scan check-unknown check-unknown-rtl check-power-cycle check-flat-final check-area check-latency check-ir check-upf \
    check-spares
checks-final:
	@failed=""; \
	for check in $(FINAL_CHECKS); do \
	    echo "checks-final: $$check"; \
	    $(MAKE) --no-print-directory $$check \
	        CHECK_ENGINE_NETLIST=$(CHECK_ENGINE_RUN)/layout/final.v CHECK_TOP_NETLIST=$(CHECK_TOP_RUN)/layout/final.v \
	        CHECK_ENGINE_DEF=$(ENGINE)/6_final.def CHECK_TOP_DEF=$(CHECK_TOP_FINAL_DEF) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-final: FAIL:$$failed"; exit 1; fi; \
	echo "checks-final: PASS"

# Scan shift through all chains of both levels
check-scan:
	CHECK_SIM=$(CHECK_SIM) OUT=$(BUILD)/checks/scan scripts/scan_shift.sh $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST)

# Top outputs after reset, in four states, on the netlists
check-unknown:
	CHECK_SIM=$(CHECK_SIM) OUT=$(BUILD)/checks/unknown RTL_DIR=$(RTL_DIR) \
	scripts/reset_unknown.sh "$(CHECK_ENGINE_NETLIST)" "$(CHECK_TOP_NETLIST)"

# The same on the RTL, which its bad input edits
.PHONY: check-unknown-rtl
check-unknown-rtl:
	CHECK_SIM=$(CHECK_SIM) OUT=$(BUILD)/checks/unknown_rtl RTL_DIR=$(RTL_DIR) scripts/reset_unknown.sh

# Power-off and power-on with the engines' state lost, on the netlists
check-power-cycle:
	CHECK_SIM=$(CHECK_SIM) scripts/power_cycle.sh $(CHECK_ENGINE_NETLIST) $(CHECK_TOP_NETLIST)

# Flat timing on the placed databases with placement parasitics
check-flat:
	LAYOUT="$(LAYOUT)" ENGINE_ODB=$(ENGINE)/3_place.odb TOP_ODB=$(TOP)/3_place.odb scripts/flat_timing.sh

# Flat timing on the signed-off netlists and their extraction
check-flat-final:
	LAYOUT="$(LAYOUT)" OUT=$(BUILD)/checks/flat_final TOP_RUN=$(CHECK_TOP_RUN) \
	ENGINE_NETLIST=$(CHECK_ENGINE_RUN)/layout/final.v ENGINE_SPEF=$(CHECK_ENGINE_RUN)/parasitics/CORNER.spef \
	TOP_NETLIST=$(CHECK_TOP_RUN)/layout/final.v TOP_SPEF=$(CHECK_TOP_RUN)/parasitics/CORNER.spef \
	scripts/flat_timing.sh

# Clock arrival at the engines, their registers and the top's registers
# that capture their outputs, from the sign-off runs
report-balance:
	ENGINE_RUN=$(CHECK_ENGINE_RUN) TOP_RUN=$(CHECK_TOP_RUN) OUT=$(BUILD)/checks/balance scripts/clock_balance.sh

# The top's hold buffers by where their paths start and end
report-hold-buffers:
	LAYOUT=$(TOP)/6_final.odb $(LAYOUT) scripts/hold_buffers.tcl | grep "^Hold"

# The SPEF stitcher of flat timing on its test cluster, and on its bad inputs
check-stitch:
	PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(BUILD)/checks/stitch scripts/stitch_spef_test.sh

check-stitch-bad:
	PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(BUILD)/checks/stitch_bad scripts/stitch_spef_bad.sh

# SLVT share, engine utilization and channels
check-area:
	scripts/check_area.sh $(CHECK_ENGINE_DEF) $(CHECK_TOP_DEF)

# Shared-memory read latency without contention
check-latency:
	CHECK_SIM=$(CHECK_SIM) python3 scripts/read_latency.py

# Static IR drop of both sign-off runs against the split budget, with maps
check-ir:
	python3 scripts/ir_budget.py --out $(BUILD)/checks/ir $(CHECK_ENGINE_RUN) $(CHECK_TOP_RUN)

# Power intent of the UPF against the top's netlist and layout
check-upf:
	python3 scripts/check_upf.py --lef $(CHECK_ENGINE_LEF) --engine-def $(CHECK_ENGINE_DEF) --out $(BUILD)/checks/upf flow/gorai_fftc.upf \
	    $(CHECK_TOP_NETLIST) $(CHECK_TOP_DEF)

# The UPF check on its bad inputs, each of which must fail
check-upf-bad:
	OUT=$(BUILD)/checks/upf_bad scripts/check_upf_bad.sh $(CHECK_ENGINE_LEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_DEF) $(CHECK_ENGINE_DEF)

# Spare cells of both levels: whole groups, their share of the logic cells
# and their reach
SPARE_CELL_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SPARE_ENGINE_TARGETS := --min-count 250 --min-share 0.01 --max-share 0.02 --max-distance 30
SPARE_TOP_TARGETS := --min-count 390 --min-share 0.01 --max-share 0.02 --max-distance 50

.PHONY: check-spares check-spares-bad
check-spares:
	@mkdir -p $(BUILD)/checks/spares
	@set -o pipefail; failed=""; \
	timeout 600 python3 scripts/spare_cells.py $(SPARE_ENGINE_TARGETS) $(CHECK_ENGINE_DEF) $(SPARE_CELL_LEFS) \
	    | tee $(BUILD)/checks/spares/gorai_engine.log || failed="$$failed gorai_engine"; \
	timeout 600 python3 scripts/spare_cells.py $(SPARE_TOP_TARGETS) $(CHECK_TOP_DEF) $(SPARE_CELL_LEFS) \
	    | tee $(BUILD)/checks/spares/gorai_fftc.log || failed="$$failed gorai_fftc"; \
	if [ -n "$$failed" ]; then echo "check-spares: FAIL:$$failed"; exit 1; fi; \
	echo "check-spares: PASS"

# The spare check on the engine with one group removed, which must fail on
# the distance target while every group left is whole
check-spares-bad:
	@mkdir -p $(BUILD)/checks/spares_bad
	tests/cases/spare_cells_group_removed.sh $(CHECK_ENGINE_DEF) $(BUILD)/checks/spares_bad/gorai_engine.def
	@log=$(BUILD)/checks/spares_bad/gorai_engine.log; \
	if timeout 600 python3 scripts/spare_cells.py $(SPARE_ENGINE_TARGETS) $(BUILD)/checks/spares_bad/gorai_engine.def \
	    $(SPARE_CELL_LEFS) >$$log 2>&1; then \
	    cat $$log; echo "check-spares-bad: FAIL (the spare check passed with a group removed)"; exit 1; \
	fi; \
	cat $$log; \
	if ! grep -q "^Spares: distance .*: FAIL$$" $$log; then \
	    echo "check-spares-bad: FAIL (the spare check failed, but not on the distance target)"; exit 1; \
	fi; \
	if ! grep -q "^Spares: groups: .*: PASS$$" $$log; then \
	    echo "check-spares-bad: FAIL (a group left in place is not whole)"; exit 1; \
	fi; \
	echo "check-spares-bad: PASS (the spare check failed on the distance target, as it must)"

# Pictures of the spare groups of both levels over their blocks and logic
# cells. The two PNGs in runs/ are generated files, written by
# scripts/spare_picture.py, so edit the script rather than the pictures.
.PHONY: spare-pictures
spare-pictures:
	timeout 600 python3 scripts/spare_picture.py --reach 30 $(CHECK_ENGINE_DEF) runs/gorai_engine_spares.png \
	    $(SPARE_CELL_LEFS) $(MACRO_LEFS)
	timeout 600 python3 scripts/spare_picture.py --reach 50 $(CHECK_TOP_DEF) runs/gorai_fftc_spares.png \
	    $(SPARE_CELL_LEFS) $(MACRO_LEFS) $(CHECK_ENGINE_LEF)
