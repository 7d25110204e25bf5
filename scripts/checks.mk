# targets the sign-off command does not measure, judged on the built layout and netlist

CHECKS ?= build/checks
CHECK_THREADS := 2
CHECK_DEF ?= $(BUILD)/6_final.def
CHECK_NETLIST ?= $(BUILD)/6_final.v
CHECK_POWER_DEF ?= $(CHECK_DEF)
CHECK_DESIGN ?= design.json
CELL_POWER_LIMIT ?=
CHECK_CELLS := $(CHECKS)/cells
CHECK_OPENROAD = timeout 1800 openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_PYTHON = timeout 7200 $(PYTHON)

.PHONY: checks checks-layout checks-bad check-gates-second-bad check-clock-tree check-slvt-share check-gates check-scan-shift check-scan-shift-interrupted check-idle-power \
        check-clock-tree-bad check-slvt-share-bad check-gates-bad check-scan-shift-bad check-idle-power-bad \
        checks-unreadable cell-table cell-table-bad check-hold-inside check-hold-inside-bad

checks: checks-layout check-hold-inside

# the checks that need the layout and netlist alone
CHECKS_LAYOUT_EXTRA ?=
checks-layout: check-clock-tree check-slvt-share check-gates check-scan-shift check-idle-power $(CHECKS_LAYOUT_EXTRA)

# $(call judge,check,command): passes only on exit status 0 with the check's PASS line
judge = mkdir -p $(CHECKS); $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
  grep -v '^\[\(INFO\|WARNING\)' $(CHECKS)/$(1).log; \
  [ $$status -eq 0 ] && grep -q '^PASS $(1):' $(CHECKS)/$(1).log

# $(call refuse,check,case,command,reason): the check must fail on the case, for the reason given
refuse = mkdir -p $(CHECKS)/cases; $(3) > $(CHECKS)/cases/$(2).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] || ! grep -q "^FAIL $(1):.*$(4)" $(CHECKS)/cases/$(2).log; then \
    tail -5 $(CHECKS)/cases/$(2).log; echo "$(1) did not fail on $(2) for '$(4)'"; exit 1; fi; \
  echo "$(1) fails on $(2): $$(grep "^FAIL $(1):" $(CHECKS)/cases/$(2).log | cut -c1-160)"

# clock tree, clock gates and thresholds on the layout
check-clock-tree:
	@$(call judge,clock_tree,CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(FUNC_SDC) CHECK_FOLDER=$(CHECKS) \
	  $(CHECK_OPENROAD) scripts/clock_tree.tcl)

check-slvt-share:
	@$(call judge,slvt_share,CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

check-gates:
	@$(call judge,gates,CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/gates.tcl)

# hold between registers at FF in each mode, from the timing facts of a sign-off run
SIGNOFF_RUN ?= build/signoff/mgw
check-hold-inside:
	@$(call judge,hold_inside,$(CHECK_PYTHON) scripts/hold_inside.py --run $(SIGNOFF_RUN))

# simulations of the netlist
check-scan-shift:
	@$(call judge,scan_shift,$(CHECK_PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) \
	  --folder $(CHECKS)/scan_shift --cells $(CHECK_CELLS))

# a netlist compile killed part way, as the out-of-memory killer does, and the check run again
check-scan-shift-interrupted:
	@$(call judge,scan_shift_interrupted,$(CHECK_PYTHON) scripts/compile_interrupted.py --name scan_shift_interrupted \
	  --check scan_shift --folder $(CHECKS)/scan_shift_interrupted -- $(PYTHON) scripts/scan_shift.py \
	  --netlist $(CHECK_NETLIST) --folder $(CHECKS)/scan_shift_interrupted --cells $(CHECK_CELLS))

check-idle-power:
	@$(call judge,idle_power,$(CHECK_PYTHON) scripts/idle_power.py --netlist $(CHECK_NETLIST) \
	  --design $(CHECK_DESIGN) \
	  $(if $(CHECK_POWER_DEF),--def $(CHECK_POWER_DEF)) --sdc $(FUNC_SDC) --folder $(CHECKS)/idle_power \
	  --cells $(CHECK_CELLS) --threads $(CHECK_THREADS) $(if $(CELL_POWER_LIMIT),--cell-power-limit $(CELL_POWER_LIMIT)))

# each check fails on its bad case, and on an input that is missing or cannot be parsed
CHECKS_BAD_EXTRA ?=
checks-bad: check-clock-tree-bad check-slvt-share-bad check-gates-bad check-scan-shift-bad check-idle-power-bad \
            check-hold-inside-bad checks-unreadable $(CHECKS_BAD_EXTRA)

check-clock-tree-bad:
	@$(call refuse,clock_tree,checks_clock_tree_detour,CHECK_CASE=tests/cases/checks_clock_tree_detour.tcl \
	  CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(FUNC_SDC) CHECK_FOLDER=$(CHECKS)/cases $(CHECK_OPENROAD) scripts/clock_tree.tcl,noc_clk skew)

# a layout with second-level gates: a synchronizer stage moved behind one of them
check-gates-second-bad:
	@$(call refuse,gates,checks_gates_sync,CHECK_CASE=tests/cases/checks_gates_sync.tcl \
	  CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/gates.tcl,registers behind second-level gates against the rules)

check-slvt-share-bad:
	@$(call refuse,slvt_share,checks_slvt_share_swap,CHECK_CASE=tests/cases/checks_slvt_share_swap.tcl \
	  CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/slvt_share.tcl,SLVT is 29)

check-gates-bad:
	@$(call refuse,gates,checks_gates_moved,CHECK_CASE=tests/cases/checks_gates_moved.tcl \
	  CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/gates.tcl,mover gate: [0-9.]* um from its root.*registers ungated outside)

check-scan-shift-bad:
	@mkdir -p $(CHECKS)/cases
	CASE_DEF=$(CHECK_DEF) CASE_NETLIST=$(CHECKS)/cases/scan_cut.v $(CHECK_OPENROAD) tests/cases/checks_scan_shift_cut.tcl \
	  > $(CHECKS)/cases/scan_cut_build.log 2>&1 || { tail -5 $(CHECKS)/cases/scan_cut_build.log; exit 1; }
	@$(call refuse,scan_shift,checks_scan_shift_cut,$(CHECK_PYTHON) scripts/scan_shift.py \
	  --netlist $(CHECKS)/cases/scan_cut.v --folder $(CHECKS)/cases/scan_shift --cells $(CHECK_CELLS),does not reach scan_out on chain 5$$)

check-hold-inside-bad:
	@$(call refuse,hold_inside,hold_inside_short,$(CHECK_PYTHON) scripts/hold_inside.py --run tests/cases/hold_inside_short,func 4.2 ps)
	@$(call refuse,hold_inside,hold_inside_absent,$(CHECK_PYTHON) scripts/hold_inside.py --run $(CHECKS)/absent,is missing)

check-idle-power-bad:
	@mkdir -p $(CHECKS)/cases
	CASE_DEF=$(CHECK_POWER_DEF) CASE_DEF_OUT=$(CHECKS)/cases/gates_on.def CASE_NETLIST=$(CHECKS)/cases/gates_on.v \
	  $(CHECK_OPENROAD) tests/cases/checks_idle_power_gates_on.tcl \
	  > $(CHECKS)/cases/gates_on_build.log 2>&1 || { tail -5 $(CHECKS)/cases/gates_on_build.log; exit 1; }
	@$(call refuse,idle_power,checks_idle_power_gates_on,$(CHECK_PYTHON) scripts/idle_power.py \
	  --netlist $(CHECKS)/cases/gates_on.v --def $(CHECKS)/cases/gates_on.def --sdc $(FUNC_SDC) \
	  --folder $(CHECKS)/cases/idle_power --cells $(CHECK_CELLS) --threads $(CHECK_THREADS),limit 15)

checks-unreadable:
	@for def in $(CHECKS)/absent.def tests/cases/checks_unparsable.def; do \
	  for check in clock_tree slvt_share gates; do \
	    $(call refuse,$$check,$$check-$$(basename $$def .def),CHECK_DEF=$$def CHECK_SDC=$(FUNC_SDC) \
	      $(CHECK_OPENROAD) scripts/$$check.tcl,) || exit 1; \
	  done; \
	done
	@for netlist in $(CHECKS)/absent.v tests/cases/checks_unparsable.v; do \
	  $(call refuse,scan_shift,scan_shift-$$(basename $$netlist .v),$(CHECK_PYTHON) scripts/scan_shift.py \
	    --netlist $$netlist --folder $(CHECKS)/cases/scan_shift_unreadable --cells $(CHECK_CELLS),) || exit 1; \
	  $(call refuse,idle_power,idle_power-$$(basename $$netlist .v),$(CHECK_PYTHON) scripts/idle_power.py \
	    --netlist $$netlist --sdc $(FUNC_SDC) --folder $(CHECKS)/cases/idle_power_unreadable \
	    --cells $(CHECK_CELLS),) || exit 1; \
	done

# cells by unit and by flow step, for the plan's outline
cell-table:
	$(PYTHON) scripts/cell_table.py $(BUILD)/1_synth.v $(BUILD)/6_final.v --def $(BUILD)/6_final.def --out doc/cell_table.rst

cell-table-bad:
	@mkdir -p $(CHECKS)/cases
	@if $(PYTHON) scripts/cell_table.py tests/cases/checks_unparsable.v $(BUILD)/6_final.v --def $(BUILD)/6_final.def \
	  --out $(CHECKS)/cases/cell_table.rst 2> $(CHECKS)/cases/cell_table.log; then \
	  echo "cell_table did not fail on checks_unparsable.v"; exit 1; fi
	@echo "cell_table fails on checks_unparsable.v: $$(cat $(CHECKS)/cases/cell_table.log)"

# a layout that replaces release 1.0 in the top: outline, pins and macro places as
# release 1.0's placed layout has them
DROP_IN_REFERENCE ?= build/mgw/3_place.def
check-drop-in:
	@$(call judge,drop_in,$(PYTHON) scripts/drop_in.py --reference $(DROP_IN_REFERENCE) --design $(BUILD)/3_place.def \
	  --floorplan-log $(BUILD)/logs/2_floorplan.log)

check-drop-in-bad:
	@mkdir -p $(CHECKS)/cases
	sed '/^PINS/,/^END PINS/s/( 42 133644 ) N/( 42 133692 ) N/' $(BUILD)/3_place.def > $(CHECKS)/cases/drop_in_pin_moved.def
	@cmp -s $(BUILD)/3_place.def $(CHECKS)/cases/drop_in_pin_moved.def && { echo "the bad case moved no pin"; exit 1; } || true
	@$(call refuse,drop_in,drop_in_pin_moved,$(PYTHON) scripts/drop_in.py --reference $(DROP_IN_REFERENCE) \
	  --design $(CHECKS)/cases/drop_in_pin_moved.def --floorplan-log $(BUILD)/logs/2_floorplan.log,pins differ)


# placed standard cells and hold buffers of the final layout against a base's bounds
MAX_PLACED_CELLS ?=
MAX_HOLD_BUFFERS ?=
check-cell-counts:
	@$(call judge,cell_counts,$(PYTHON) scripts/cell_counts.py --def $(CHECK_DEF) --max-cells $(MAX_PLACED_CELLS) \
	  --max-hold $(MAX_HOLD_BUFFERS))

check-cell-counts-bad:
	@$(call refuse,cell_counts,cell_counts_one_hold,$(PYTHON) scripts/cell_counts.py --def $(CHECK_DEF) \
	  --max-cells $(MAX_PLACED_CELLS) --max-hold 1,hold buffers, limit 1)
