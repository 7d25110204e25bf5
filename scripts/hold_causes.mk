# another layout or stage goes on the command line, such as the tree stage on its
# placement estimates: make hold-causes HOLD_CAUSES_DEF=build/mgw/4_cts.def HOLD_CAUSES_SPEF=

HOLD_DATABASE ?= build/mgw
HOLD_CAUSES_DEF ?= $(HOLD_DATABASE)/6_final.def
HOLD_CAUSES_SPEF ?= $(HOLD_DATABASE)/views/mgw.spef
HOLD_CAUSES_SDC ?= $(HOLD_DATABASE)/views
HOLD_CAUSES_TREE ?= $(HOLD_DATABASE)/4_cts.def
HOLD_CAUSES_FOLDER ?= build/hold-causes/$(notdir $(basename $(HOLD_CAUSES_DEF)))
HOLD_CAUSES_CASES := build/hold-causes/cases
HOLD_CAUSES_THREADS := 2
HOLD_CAUSES_OPENROAD = timeout 3600 openroad -no_init -no_splash -exit -threads $(HOLD_CAUSES_THREADS)

.PHONY: hold-causes hold-causes-bad

# $(call hold_causes_facts,mode,folder): one timing session of a mode
hold_causes_facts = HOLD_DEF=$(HOLD_CAUSES_DEF) HOLD_SPEF=$(HOLD_CAUSES_SPEF) HOLD_SDC=$(HOLD_CAUSES_SDC)/mgw_$(1).sdc \
  HOLD_MODE=$(1) HOLD_FACTS=$(2)/facts_$(1).tsv $(HOLD_CAUSES_OPENROAD) scripts/hold_causes.tcl > $(2)/facts_$(1).log 2>&1

# The two modes run side by side, two threads each.
hold-causes:
	@mkdir -p $(HOLD_CAUSES_FOLDER)
	@rm -f $(addprefix $(HOLD_CAUSES_FOLDER)/,facts_func.tsv facts_shift.tsv hold_causes.txt macro_pins.tsv)
	@echo "hold causes: $(HOLD_CAUSES_DEF), timing sessions in func and shift mode"
	@$(call hold_causes_facts,func,$(HOLD_CAUSES_FOLDER)) & func=$$!; \
	$(call hold_causes_facts,shift,$(HOLD_CAUSES_FOLDER)) & shift=$$!; \
	wait $$func; func_status=$$?; wait $$shift; shift_status=$$?; \
	for mode in func shift; do grep -h '^\(FAIL \)\?hold_causes' $(HOLD_CAUSES_FOLDER)/facts_$$mode.log; done; \
	[ $$func_status -eq 0 ] && [ $$shift_status -eq 0 ] || { tail -n 3 $(HOLD_CAUSES_FOLDER)/facts_*.log; exit 1; }
	@$(PYTHON) scripts/hold_causes.py --facts $(HOLD_CAUSES_FOLDER)/facts_func.tsv $(HOLD_CAUSES_FOLDER)/facts_shift.tsv \
	  --tree-def $(HOLD_CAUSES_TREE) --pins $(HOLD_CAUSES_FOLDER)/macro_pins.tsv > $(HOLD_CAUSES_FOLDER)/hold_causes.txt; \
	status=$$?; cat $(HOLD_CAUSES_FOLDER)/hold_causes.txt; \
	[ $$status -eq 0 ] && grep -q '^PASS hold_causes:' $(HOLD_CAUSES_FOLDER)/hold_causes.txt

# $(call hold_causes_refuse,case,command,reason): the command must fail on the case, for the reason given
hold_causes_refuse = mkdir -p $(HOLD_CAUSES_CASES); $(2) > $(HOLD_CAUSES_CASES)/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] || ! grep -q "^FAIL hold_causes:.*$(3)" $(HOLD_CAUSES_CASES)/$(1).log; then \
    tail -5 $(HOLD_CAUSES_CASES)/$(1).log; echo "hold_causes did not fail on $(1) for '$(3)'"; exit 1; fi; \
  echo "hold_causes fails on $(1): $$(grep '^FAIL hold_causes:' $(HOLD_CAUSES_CASES)/$(1).log | cut -c1-160)"

# a layout whose hold buffers carry other names, a missing and an unparsable layout,
# and facts whose strings do not add up to their buffers; each session stops
# before it reads the constraints
hold_causes_session = HOLD_SDC=$(FUNC_SDC) HOLD_MODE=func HOLD_FACTS=$(HOLD_CAUSES_CASES)/$(1).tsv \
  $(HOLD_CAUSES_OPENROAD) scripts/hold_causes.tcl

hold-causes-bad:
	@$(call hold_causes_refuse,renamed,HOLD_DEF=$(HOLD_CAUSES_DEF) HOLD_CASE=tests/cases/hold_causes_renamed.tcl \
	  $(call hold_causes_session,renamed),no hold buffer named)
	@$(call hold_causes_refuse,absent,HOLD_DEF=$(HOLD_CAUSES_CASES)/absent.def $(call hold_causes_session,absent),absent.def cannot be read)
	@$(call hold_causes_refuse,unparsable,HOLD_DEF=tests/cases/checks_unparsable.def $(call hold_causes_session,unparsable),was not read)
	@$(call hold_causes_refuse,count,$(PYTHON) scripts/hold_causes.py --facts tests/cases/hold_causes_count.tsv,has 3 buffers in its row and 2)
	@$(call hold_causes_refuse,truncated,$(PYTHON) scripts/hold_causes.py --facts tests/cases/hold_causes_truncated.tsv,ends before)
