# Layout rule on a stage that fails after writing its result
#
# make -f Makefile -f tests/cases/stage_exits_after_write.mk stage-exits-after-write
# must stop with an error. Run from the project's root.

.PHONY: stage-exits-after-write

stage-exits-after-write:
	rm -rf $(BUILD)/stage_exits_after_write
	$(MAKE) -f Makefile -f tests/cases/stage_exits_after_write.mk $(BUILD)/stage_exits_after_write/result.odb

$(BUILD)/stage_exits_after_write/result.odb: tests/cases/stage_exits_after_write.tcl
	@mkdir -p $(@D)
	$(call layout,stage_exits_after_write,tests/cases/stage_exits_after_write.tcl)
	@test -s $@
