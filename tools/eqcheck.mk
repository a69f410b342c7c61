# Equivalence of the engine's netlists with its RTL

include tools/tools.mk

# eqcheck refuses paths through links and inputs in its own folder: work in
# the real folder, with the inputs one folder below
WORK := $(realpath $(ENGINE))/eqcheck
MACRO_LIBS ?=

.PHONY: eqcheck

eqcheck:
	rm -rf $(WORK) && mkdir -p $(WORK)/in
	$(SYNTH_REF) --top gorai_engine $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(WORK)/in/ref.findings -o $(WORK)/in/ref.v $(RTL)
	python3 tools/eqcheck_prep.py trim $(ENGINE)/synth.v $(WORK)/in/synth.v scan_out
	python3 tools/eqcheck_prep.py trim $(ENGINE)/3_place.v $(WORK)/in/place.v scan_out
	cp -r $(ENGINE)/hints $(WORK)/in/hints
	python3 tools/eqcheck_prep.py job synth "$(CELL_LIBS) $(MACRO_LIBS)" > $(WORK)/synth.yaml
	python3 tools/eqcheck_prep.py job place "$(CELL_LIBS) $(MACRO_LIBS)" > $(WORK)/place.yaml
	cd $(WORK) && $(EQUIV) synth.yaml
	cd $(WORK) && $(EQUIV) place.yaml
