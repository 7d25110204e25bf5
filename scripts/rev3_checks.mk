# release 2.1 against release 2.0.1's routed layout, with the judge and refuse macros
# of scripts/checks.mk

REV3_START_DEF ?= build/base2/6_final.def
REV3_DEF ?= build/rev3/6_final.def
REV3_CHECKS := build/rev3/checks
REV3_CASES := $(REV3_CHECKS)/cases
REV3_LAYERS := M2 M3 M4 V1 V2 V3

REV3_CHECK_TARGETS := check-layer-changes check-layer-changes-bad
.PHONY: $(REV3_CHECK_TARGETS)
$(REV3_CHECK_TARGETS): CHECKS = $(REV3_CHECKS)

# shapes added and removed by layer, and everything outside the nets' wiring
LAYER_CHANGES = $(CHECK_PYTHON) scripts/layer_changes.py --start $(REV3_START_DEF) --allowed $(REV3_LAYERS) --final
check-layer-changes:
	@$(call judge,layer_changes,$(LAYER_CHANGES) $(REV3_DEF))

# a wire taken to M5, a via to M5 added, a cell moved by one site, a missing and an unreadable DEF
check-layer-changes-bad:
	@mkdir -p $(REV3_CASES)
	@$(PYTHON) tests/cases/layer_edit.py m5 $(REV3_START_DEF) $(REV3_CASES)/layer_m5.def
	@$(call refuse,layer_changes,layer_m5,$(LAYER_CHANGES) $(REV3_CASES)/layer_m5.def,changed: M5 .1 added)
	@$(PYTHON) tests/cases/layer_edit.py v4 $(REV3_START_DEF) $(REV3_CASES)/layer_v4.def
	@$(call refuse,layer_changes,layer_v4,$(LAYER_CHANGES) $(REV3_CASES)/layer_v4.def,changed: .*V4 .1 added)
	@$(PYTHON) tests/cases/layer_edit.py moved $(REV3_START_DEF) $(REV3_CASES)/layer_moved.def
	@$(call refuse,layer_changes,layer_moved,$(LAYER_CHANGES) $(REV3_CASES)/layer_moved.def,COMPONENTS differ)
	@$(call refuse,layer_changes,layer_absent,$(LAYER_CHANGES) $(REV3_CASES)/absent.def,is missing)
	@$(call refuse,layer_changes,layer_unparsable,$(LAYER_CHANGES) tests/cases/checks_unparsable.def,)
