# Scan output clamps, an ECO on the released routed top
#
# The top's RTL, constraints and layout scripts stay those of release 1.1, so
# that make rebuilds its routed database byte for byte. The clamps are added
# on that database by flow/scan_clamp_eco.tcl, and the testbench change is a
# patch that is applied to a copy of tb/.

ECO_TB := $(TOP_ECO)/tb

.PHONY: eco eco-layout eco-tb

eco: eco-layout eco-tb
eco-layout: $(TOP_ECO)/final.gds
eco-tb: $(TOP_ECO)/design.json

# Add the clamps to the routed top and route their nets
$(TOP_ECO)/6_final.odb: $(TOP)/6_final.odb flow/scan_clamp_eco.tcl
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	LEVEL=gorai_fftc BUILD_DIR=$(TOP) ECO_DIR=$(TOP_ECO) SDC=flow/gorai_fftc.sdc CELL_LIBS="$(call cell_libs,SS)" \
	MACRO_LIBS="$(ENGINE_VIEWS)/gorai_engine_SS.lib" FAST_LIBS="$(TOP_FAST_LIBS)" \
	$(LAYOUT) flow/scan_clamp_eco.tcl 2>&1 | tee $(TOP_ECO)/scan_clamp_eco.log && \
	echo "ECO: stage took $$(( $$(date +%s) - start )) s" | tee -a $(TOP_ECO)/scan_clamp_eco.log
	@test -s $@

$(TOP_ECO)/final.gds: $(TOP_ECO)/6_final.odb $(ENGINE)/final.gds scripts/merge_gds.py
	$(call merge,gorai_fftc,$(TOP_ECO)/6_final.def,$@,$(ENGINE_VIEWS)/gorai_engine.lef,$(ENGINE)/final.gds,fake.*)
	@test -s $@

# Patch a copy of the testbench, and name it in a copy of the design file
$(ECO_TB)/gorai_fftc_tb.sv: tb/gorai_fftc_tb.sv eco/gorai_fftc_tb.patch
	@mkdir -p $(@D)
	cp tb/gorai_fftc_tb.sv $@.new
	patch --no-backup-if-mismatch $@.new eco/gorai_fftc_tb.patch
	mv $@.new $@

$(TOP_ECO)/design.json: design.json $(ECO_TB)/gorai_fftc_tb.sv
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["bench"]["files"] = [sys.argv[1] if f == "tb/gorai_fftc_tb.sv" else f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_TB)/gorai_fftc_tb.sv $@
	@grep -q '$(ECO_TB)/gorai_fftc_tb.sv' $@
