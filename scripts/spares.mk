# spare cells of release 2.0 on a placed or routed layout, with the judge and refuse
# macros and the folders of scripts/checks.mk

CHECK_DEF ?= $(BUILD)/6_final.def
SPARE_CASES = $(CHECKS)/cases

.PHONY: check-spares check-spares-bad spare-mapping

check-spares:
	@$(call judge,spares,$(CHECK_PYTHON) scripts/spares.py --def $(CHECK_DEF))

# a cluster moved away from the transform, a flop without its clock, a missing and an unreadable DEF
check-spares-bad:
	@mkdir -p $(SPARE_CASES)
	@$(PYTHON) tests/cases/spares_edit.py moved $(CHECK_DEF) $(SPARE_CASES)/spares_moved.def
	@$(call refuse,spares,spares_moved,$(CHECK_PYTHON) scripts/spares.py --def $(SPARE_CASES)/spares_moved.def,the revision 2 mix is not within 30 um of the transform)
	@$(PYTHON) tests/cases/spares_edit.py unclocked $(CHECK_DEF) $(SPARE_CASES)/spares_unclocked.def
	@$(call refuse,spares,spares_unclocked,$(CHECK_PYTHON) scripts/spares.py --def $(SPARE_CASES)/spares_unclocked.def,spare_grid_2_2_flop_1 CLK is on no net)
	@$(call refuse,spares,spares_absent,$(CHECK_PYTHON) scripts/spares.py --def $(CHECKS)/absent.def,is missing)
	@$(call refuse,spares,spares_unparsable,$(CHECK_PYTHON) scripts/spares.py --def tests/cases/checks_unparsable.def,)

# revision 2's gate list onto the spares within reach of the transform
spare-mapping:
	@mkdir -p $(CHECKS)
	@$(CHECK_PYTHON) scripts/spare_mapping.py --def $(CHECK_DEF) > $(CHECKS)/spare_mapping.txt; status=$$?; \
	  cat $(CHECKS)/spare_mapping.txt; exit $$status
