FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# settings of a base other than release 1.0 (make FLOW_BASE=base2 ...)
FLOW_BASE ?=
ifneq ($(FLOW_BASE),)
include flow/$(FLOW_BASE)/settings.mk
-include flow/$(FLOW_BASE)/checks.mk
endif
-include model/model.mk
-include tb/tb.mk
-include scripts/checks.mk
-include scripts/spares.mk
-include scripts/rev3_checks.mk
-include scripts/hold_causes.mk
-include tests/front/front.mk
-include tests/write/write.mk
-include tests/read/read.mk
-include tests/mover/mover.mk
-include tests/queue/queue.mk
-include tests/intake/intake.mk
-include tests/infra/infra.mk
-include tests/gates/gates.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD := build/mgw
export PNR_THREADS
export FLOW_HOOK ?=

PYTHON ?= python3
DESIGN_JSON ?= design.json
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FUNC_SDC := constraints/mgw_func.sdc
SHIFT_SDC := constraints/mgw_shift.sdc
FLOW_HOOK_INPUTS ?=
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/query.tcl $(FUNC_SDC) $(FLOW_HOOK) $(FLOW_HOOK_INPUTS)

.PHONY: ci-bench ci-coverage ci-mutants ci-sim ci-flow ci-eco ci-base2 ci-base2-bench ci-base2-mutants \
        ci-base2-early ci-base2-placed ci-base2-lec ci-rev4 ci-rev4-bench ci-rev4-mutants ci-rev4-flow ci-rev4-early \
        ci-rev4-placed
.PHONY: all synth floorplan place cts hold-buffers route eco final picture views signoff signoff-rev3 signoff-1x signoff-base2 signoff-base2-run signoff-run signoff-eco-later model test unit-test ci lec-place lec-place-bad \
        check-floorplan check-floorplan-bad clean FORCE
.DELETE_ON_ERROR:

all: final eco-final base2-final rev4-final

# A stage runs again only when the content of one of its inputs changes: each
# stage depends on a file of checksums that is rewritten only when they differ.
define inputs
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# synthesis
# A base may add inputs, settings, a first run and a report to synthesis.
SYNTH_EXTRA ?=
SYNTH_ENV ?=
SYNTH_PREPARE ?=
SYNTH_FINISH ?=
$(eval $(call inputs,synth,$(DESIGN_JSON) $(RTL) $(FUNC_SDC) $(SYNTH_FILES) tools/tools.mk $(SYNTH_EXTRA)))
$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/synth
	@printf '%s\n' $(RTL) > $(BUILD)/synth/rtl.f
	$(SYNTH_PREPARE)
	@echo "synthesis"
	@start=$$(date +%s); \
	SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL_LIST=$(BUILD)/synth/rtl.f \
	SYNTH_TOP=mgw SYNTH_SDC=$(FUNC_SDC) $(SYNTH_ENV) $(call synthesize,$(BUILD)/logs/1_synth.log); \
	echo "synthesis took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/1_synth.time
	$(SYNTH_FINISH)
	cp $(BUILD)/synth/mgw.v $@
synth: $(BUILD)/1_synth.v

# floorplan, macros, pins, taps, power grid and scan flops
$(eval $(call inputs,floorplan,$(BUILD)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl))
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum
	@echo "floorplan"
	$(call pnr,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)
floorplan: $(BUILD)/2_floorplan.odb

# global placement, scan stitch, detailed placement
$(eval $(call inputs,place,$(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/scan_common.tcl))
$(BUILD)/3_place.odb: $(BUILD)/place.sum
	@echo "placement"
	@start=$$(date +%s); \
	$(call pnr,flow/place.tcl,$(BUILD)/logs/3_place.log); \
	echo "placement took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/3_place.time
$(BUILD)/3_place.def $(BUILD)/3_place.v: $(BUILD)/3_place.odb
place: $(BUILD)/3_place.odb

# clock tree
$(eval $(call inputs,cts,$(BUILD)/3_place.odb $(FLOW_COMMON) flow/cts.tcl flow/scan_restitch.tcl flow/scan_common.tcl))
$(BUILD)/4_cts.odb: $(BUILD)/cts.sum
	@echo "clock tree"
	$(call pnr,flow/cts.tcl,$(BUILD)/logs/4_cts.log)
$(BUILD)/4_cts.def: $(BUILD)/4_cts.odb
cts: $(BUILD)/4_cts.odb

# hold buffers of the clock tree stage by the kind of pin that they drive
hold-buffers: $(BUILD)/4_cts.def
	HOLD_DEF=$(BUILD)/4_cts.def openroad -no_init -no_splash -exit scripts/hold_buffers.tcl > $(BUILD)/logs/hold_buffers.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/hold_buffers.log; exit 1; }
	@sed -n '/^hold buffers in/,$$p' $(BUILD)/logs/hold_buffers.log

# routing
$(eval $(call inputs,route,$(BUILD)/4_cts.odb $(FLOW_COMMON) flow/route.tcl))
$(BUILD)/5_route.odb: $(BUILD)/route.sum
	@echo "routing"
	$(call pnr,flow/route.tcl,$(BUILD)/logs/5_route.log)
route: $(BUILD)/5_route.odb

# repair on the extracted routed wires, touched nets routed again: port buffers,
# limits and hold in the functional mode, hold in shift mode, then the functional
# mode once more with a setup margin
$(eval $(call inputs,eco,$(BUILD)/5_route.odb $(FLOW_COMMON) $(SHIFT_SDC) flow/eco.tcl))
$(BUILD)/5_4_eco.odb: $(BUILD)/eco.sum
	@echo "eco"
	ECO_INPUT=5_route.odb ECO_OUTPUT=5_2_eco.odb ECO_SDC=$(FUNC_SDC) ECO_PORTS=1 ECO_HOLD_MARGIN=15 \
	  $(call pnr,flow/eco.tcl,$(BUILD)/logs/5_2_eco.log)
	ECO_INPUT=5_2_eco.odb ECO_OUTPUT=5_3_eco.odb ECO_SDC=$(SHIFT_SDC) ECO_PORTS=0 ECO_HOLD_MARGIN=15 \
	  $(call pnr,flow/eco.tcl,$(BUILD)/logs/5_3_eco.log)
	ECO_INPUT=5_3_eco.odb ECO_OUTPUT=5_4_eco.odb ECO_SDC=$(FUNC_SDC) ECO_PORTS=0 ECO_HOLD_MARGIN=15 ECO_SETUP_MARGIN=20 \
	  $(call pnr,flow/eco.tcl,$(BUILD)/logs/5_4_eco.log)
eco: $(BUILD)/5_4_eco.odb

# fill, sign-off DEF and netlist, GDS merged in KLayout
$(eval $(call inputs,final,$(BUILD)/5_4_eco.odb $(FLOW_COMMON) flow/final.tcl flow/merge_gds.py))
$(BUILD)/6_final.odb: $(BUILD)/final.sum
	@echo "final"
	$(call pnr,flow/final.tcl,$(BUILD)/logs/6_final.log)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	  -rd def_path=$(BUILD)/6_final.def -rd out=$(BUILD)/6_final.gds -rd platform=$(PLATFORM_DIR) \
	  > $(BUILD)/logs/6_merge.log 2>&1
$(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.v: $(BUILD)/6_final.odb

# layout pictures: regions, placement density and the clock tree by region
$(eval $(call inputs,picture,$(BUILD)/6_final.def flow/picture.tcl flow/picture.py))
$(BUILD)/6_final.png: $(BUILD)/picture.sum
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(BUILD)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/6_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/6_picture.log; exit 1; }
$(BUILD)/6_final_density.png $(BUILD)/6_final_clock_regions.png: $(BUILD)/6_final.png
picture: $(BUILD)/6_final.png
final: $(BUILD)/6_final.odb $(BUILD)/6_final.png

# hand-off views of the routed layout, each timing model in a session of its own
# The thread count is held for the views alone, so that a rebuild writes the same files.
VIEW_DATABASE ?= $(BUILD)
VIEWS := $(BUILD)/views
VIEW_THREADS := 4
VIEW_SCRIPTS := flow/views_common.tcl flow/views_spef.tcl flow/views_sdc.tcl flow/views.tcl flow/views_layout.tcl \
  flow/views_clock.tcl
VIEW_MODELS := $(VIEWS)/mgw_func_ss.lib $(VIEWS)/mgw_func_tt.lib $(VIEWS)/mgw_func_ff.lib \
  $(VIEWS)/mgw_shift_ss.lib $(VIEWS)/mgw_shift_ff.lib
VIEW_CLOCKS := $(VIEWS)/clock_tree_func_ss.txt $(VIEWS)/clock_tree_func_ff.txt \
  $(VIEWS)/clock_tree_shift_ss.txt $(VIEWS)/clock_tree_shift_ff.txt
VIEW_COPIES := $(VIEWS)/mgw.odb $(VIEWS)/mgw.def $(VIEWS)/mgw.gds
.PHONY: views-update check-views check-views-bad
VIEW_COMMITTED := $(VIEWS)/mgw_func.sdc $(VIEWS)/mgw_shift.sdc $(VIEWS)/mgw.lef $(VIEW_MODELS) $(VIEWS)/mgw_clock_tree.rpt
$(VIEWS)/%: private override PNR_THREADS := $(VIEW_THREADS)
$(VIEWS)/%: export VIEWS := $(VIEWS)
$(VIEWS)/%: export VIEW_DATABASE := $(VIEW_DATABASE)

# $(call view_step,name,command): one step, its log's tail on failure and its time
view_step = @mkdir -p $(VIEWS) $(BUILD)/logs; echo "views: $(1)"; start=$$(date +%s); \
  $(2) || { tail -20 $(BUILD)/logs/7_views_$(1).log; exit 1; }; \
  echo "views: $(1) took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/7_views_$(1).time

$(eval $(call inputs,views,$(addprefix $(VIEW_DATABASE)/6_final.,odb def gds) $(FUNC_SDC) $(SHIFT_SDC) $(VIEW_SCRIPTS)))

# parasitics by the extractor and setting that sign-off uses
$(VIEWS)/mgw.spef: $(BUILD)/views.sum
	$(call view_step,spef,openroad -no_init -no_splash -exit -threads $(VIEW_THREADS) flow/views_spef.tcl \
	  > $(BUILD)/logs/7_views_spef.log 2>&1)

# constraints of each mode as the timer holds them on the layout, with and without port drivers
$(VIEWS)/mgw_func.sdc $(VIEWS)/mgw_shift.sdc: $(VIEWS)/mgw_%.sdc: $(VIEWS)/mgw.spef
	$(call view_step,sdc_$*,VIEW_MODE=$* $(call pnr,flow/views_sdc.tcl,$(BUILD)/logs/7_views_sdc_$*.log))
$(VIEWS)/mgw_%_nodrive.sdc $(VIEWS)/mgw_%_slack.tsv: $(VIEWS)/mgw_%.sdc ;

# timing models
$(filter $(VIEWS)/mgw_func_%,$(VIEW_MODELS)): $(VIEWS)/mgw_func_%.lib: $(VIEWS)/mgw_func.sdc
	$(call view_step,lib_func_$*,VIEW_MODE=func VIEW_CORNER=$* $(call pnr,flow/views.tcl,$(BUILD)/logs/7_views_lib_func_$*.log))
$(filter $(VIEWS)/mgw_shift_%,$(VIEW_MODELS)): $(VIEWS)/mgw_shift_%.lib: $(VIEWS)/mgw_shift.sdc
	$(call view_step,lib_shift_$*,VIEW_MODE=shift VIEW_CORNER=$* $(call pnr,flow/views.tcl,$(BUILD)/logs/7_views_lib_shift_$*.log))

# clock latency by region at SS and FF in both modes
$(filter $(VIEWS)/clock_tree_func_%,$(VIEW_CLOCKS)): $(VIEWS)/clock_tree_func_%.txt: $(VIEWS)/mgw_func.sdc
	$(call view_step,clock_func_$*,VIEW_MODE=func VIEW_CORNER=$* $(call pnr,flow/views_clock.tcl,$(BUILD)/logs/7_views_clock_func_$*.log))
$(filter $(VIEWS)/clock_tree_shift_%,$(VIEW_CLOCKS)): $(VIEWS)/clock_tree_shift_%.txt: $(VIEWS)/mgw_shift.sdc
	$(call view_step,clock_shift_$*,VIEW_MODE=shift VIEW_CORNER=$* $(call pnr,flow/views_clock.tcl,$(BUILD)/logs/7_views_clock_shift_$*.log))
$(VIEWS)/mgw_clock_tree.rpt: $(VIEW_CLOCKS)
	{ echo "# generated by flow/views_clock.tcl (make views) from the routed layout of mgw; do not edit"; \
	  echo "# Latency in ps of the rising edge at every flop and SRAM clock pin, from the ideal edge at the"; \
	  echo "# clock port: the port has no driving cell, so the top's clock driver and its transition add to it."; \
	  echo "# Sign-off parasitics, 5% OCV: earliest is the least early arrival and latest the greatest late one."; \
	  cat $(VIEW_CLOCKS); } > $@

# abstract and netlists
$(VIEWS)/mgw.lef: $(BUILD)/views.sum
	$(call view_step,layout,$(call pnr,flow/views_layout.tcl,$(BUILD)/logs/7_views_layout.log))
$(VIEWS)/mgw.v $(VIEWS)/mgw_pg.v: $(VIEWS)/mgw.lef ;

# routed database and merged GDS
$(VIEW_COPIES): $(VIEWS)/mgw.%: $(BUILD)/views.sum
	@mkdir -p $(VIEWS)
	cp $(VIEW_DATABASE)/6_final.$* $@

views: $(VIEW_COMMITTED) $(VIEWS)/mgw.spef $(VIEWS)/mgw.v $(VIEWS)/mgw_pg.v $(VIEW_COPIES)

# the small text views are committed in views/
VIEWS_COMMITTED_DIR ?= views
views-update: views
	cp $(VIEW_COMMITTED) $(VIEWS_COMMITTED_DIR)/

# read-back of the views: the SDC alone, the abstract against the layout, and a wrapper
# timed through each model against the flat block at SS and FF
VIEW_CHECKS := $(BUILD)/views_checks
VIEW_READBACK_CORNERS := func_ss func_ff shift_ss shift_ff

# $(call readback,check,log,environment,folder): passes only on exit status 0 with the check's PASS line
readback = { folder=$(or $(4),$(VIEW_CHECKS)); mkdir -p $$folder; $(3) VIEW_CHECK=$(1) CHECK_FOLDER=$$folder \
  $(call pnr,scripts/views_readback.tcl,$$folder/$(2).log); status=$$?; \
  grep -h '^\(PASS\|FAIL\) views_' $$folder/$(2).log || tail -5 $$folder/$(2).log; \
  [ $$status -eq 0 ] && grep -q '^PASS views_$(1):' $$folder/$(2).log; }

# $(call readback_ports,mode,corner,environment,folder)
readback_ports = $(call readback,block,block_$(1)_$(2),$(3) VIEW_MODE=$(1) VIEW_CORNER=$(2),$(4)) && \
  $(call readback,model,model_$(1)_$(2),$(3) VIEW_MODE=$(1) VIEW_CORNER=$(2),$(4)) && \
  $(call readback,compare,compare_$(1)_$(2),$(3) VIEW_MODE=$(1) VIEW_CORNER=$(2),$(4))

check-views: private override PNR_THREADS := $(VIEW_THREADS)
check-views: export VIEWS := $(VIEWS)
check-views: export VIEW_DATABASE := $(VIEW_DATABASE)
check-views: views
	@$(call readback,abstract,abstract)
	@$(call readback,sdc,sdc_func,VIEW_MODE=func)
	@$(call readback,sdc,sdc_shift,VIEW_MODE=shift)
	@status=0; for pair in $(VIEW_READBACK_CORNERS); do \
	  mode=$${pair%_*}; corner=$${pair#*_}; \
	  $(call readback_ports,$${mode},$${corner}) || status=1; \
	done; exit $$status

# The read-back must fail on a model written without the extracted parasitics, on
# an abstract with a pin moved and on an SDC that lost an uncertainty; each case is
# a folder of the views with one file changed.
VIEW_CASES := $(VIEW_CHECKS)/cases
check-views-bad: private override PNR_THREADS := $(VIEW_THREADS)
check-views-bad: export VIEW_DATABASE := $(VIEW_DATABASE)
check-views-bad: views
	@for case in no_parasitics pin_moved no_uncertainty; do \
	  rm -rf $(VIEW_CASES)/$$case; mkdir -p $(VIEW_CASES)/$$case; ln -s $(abspath $(VIEWS))/* $(VIEW_CASES)/$$case/; \
	done
	@rm $(VIEW_CASES)/no_parasitics/mgw_func_ss.lib $(VIEW_CASES)/pin_moved/mgw.lef $(VIEW_CASES)/no_uncertainty/mgw_func.sdc
	VIEWS=$(VIEW_CASES)/no_parasitics $(call pnr,tests/cases/views_no_parasitics.tcl,$(VIEW_CASES)/no_parasitics.log) \
	  || { tail -5 $(VIEW_CASES)/no_parasitics.log; exit 1; }
	@grep views_no_parasitics: $(VIEW_CASES)/no_parasitics.log
	@if $(call readback_ports,func,ss,VIEWS=$(VIEW_CASES)/no_parasitics,$(VIEW_CASES)/no_parasitics_checks); then \
	  echo "the read-back passed a model written without parasitics"; exit 1; fi
	@grep -q '^noc_out_flit\[0\] late differs' $(VIEW_CASES)/no_parasitics_checks/ports_func_ss.txt || \
	  { echo "the read-back did not fail on the clock-to-output of the model without parasitics"; exit 1; }
	@echo "the read-back caught the model written without parasitics"
	tclsh tests/cases/views_pin_moved.tcl $(VIEWS)/mgw.lef $(VIEW_CASES)/pin_moved/mgw.lef
	@if $(call readback,abstract,abstract,VIEWS=$(VIEW_CASES)/pin_moved,$(VIEW_CASES)/pin_moved_checks); then \
	  echo "the read-back passed an abstract with a pin moved"; exit 1; fi
	@grep -q '^FAIL views_abstract: .*noc_in_flit\[0\] lies at' $(VIEW_CASES)/pin_moved_checks/abstract.log || \
	  { echo "the read-back did not fail on the moved pin"; exit 1; }
	@echo "the read-back caught the abstract with a pin moved"
	tclsh tests/cases/views_sdc_uncertainty.tcl $(VIEWS)/mgw_func.sdc $(VIEW_CASES)/no_uncertainty/mgw_func.sdc
	@if $(call readback,sdc,sdc_func,VIEWS=$(VIEW_CASES)/no_uncertainty VIEW_MODE=func,$(VIEW_CASES)/no_uncertainty_checks); then \
	  echo "the read-back passed an SDC without the noc_clk setup uncertainty"; exit 1; fi
	@grep -q '^FAIL views_sdc: the func SDC times otherwise: .*noc_clk' $(VIEW_CASES)/no_uncertainty_checks/sdc_func.log || \
	  { echo "the read-back did not fail on the noc_clk slack"; exit 1; }
	@echo "the read-back caught the SDC without the noc_clk setup uncertainty"

# equivalence of the placed netlist with the RTL
LEC_BUILD := build/lec
lec-place: $(BUILD)/3_place.odb
	@mkdir -p $(LEC_BUILD)
	LEC_NETLIST=$(LEC_BUILD)/place.v $(call pnr,flow/lec_netlist.tcl,$(LEC_BUILD)/place_netlist.log)
	SYNTH_OUT=$(BUILD)/synth $(call lec,$(LEC_BUILD)/place.v,$(LEC_BUILD)/place)

# the same check must find the gate that tests/cases/lec_bad_gate.tcl changes
lec-place-bad: $(BUILD)/3_place.odb
	@mkdir -p $(LEC_BUILD)
	LEC_NETLIST=$(LEC_BUILD)/place_bad.v LEC_CASE=tests/cases/lec_bad_gate.tcl \
	  $(call pnr,flow/lec_netlist.tcl,$(LEC_BUILD)/place_bad_netlist.log)
	@grep lec_bad_gate: $(LEC_BUILD)/place_bad_netlist.log
	@status=0; SYNTH_OUT=$(BUILD)/synth $(call lec,$(LEC_BUILD)/place_bad.v,$(LEC_BUILD)/place_bad) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 (not equivalent) on the changed gate, got $$status"; exit 1; fi; \
	echo "the equivalence check caught the gate changed by tests/cases/lec_bad_gate.tcl"

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_place.def
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/check_floorplan.log; exit 1; }
	@tail -3 $(BUILD)/logs/check_floorplan.log

# the same check must fail on a design that breaks the targets
check-floorplan-bad: $(BUILD)/3_place.def
	@if CHECK_CASE=tests/cases/floorplan_bad.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a design that breaks its targets"; exit 1; fi
	@for rule in aspect macro-orientation pin-side chain-length routing-layer; do \
	  grep -q "FAIL $$rule" $(BUILD)/logs/check_floorplan_bad.log || { echo "bad case not caught: $$rule"; exit 1; }; \
	done
	@echo "check_floorplan caught every fault of tests/cases/floorplan_bad.tcl"

# Release 2.2 from an empty build folder: release 2.0.1 rebuilt for the frozen check,
# revision 4 laid out anew and its views, and release 1.0's placement for the drop-in
# check, one layout at a time. The whole sign-off runs beside the equivalence check,
# the layout checks and the views' read-back; the hold check reads its timing, and
# runs after a failing check too.
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 7
signoff:
	rm -rf $(BASE2) $(REV4)
	$(MAKE) -j2 base2-final rev4-final
	$(MAKE) rev4-views place
	$(MAKE) rev4-check-floorplan rev4-check-drop-in rev4-check-drop-in-bad
	@status=0; $(MAKE) -k -j9 signoff-rev4-run rev4-lecs rev4-checks-layout rev4-checks-bad rev4-check-views \
	  rev4-check-views-bad rev4-spare-mapping rev4-enable-slack || status=$$?; \
	$(MAKE) rev4-check-hold-inside || status=1; exit $$status

# Release 2.1 by the same pattern: release 2.0.1 rebuilt, revision 3 made on it in
# metal, its views, and the synthesis of revision 3 that sign-off compares with the RTL.
signoff-rev3:
	rm -rf $(BASE2) $(REV3)
	$(MAKE) -j2 rev3-final rev3-synth
	$(MAKE) rev3-views
	@status=0; $(MAKE) -k -j9 signoff-rev3-run rev3-lecs rev3-checks-layout rev3-checks-bad rev3-check-views \
	  rev3-check-views-bad rev3-enable-slack || status=$$?; \
	$(MAKE) rev3-check-hold-inside || status=1; exit $$status

# Release 2.0 and 2.0.1 from an empty build folder, with release 1.0's placement for
# the drop-in checks, by the same pattern.
signoff-base2:
	rm -rf $(BASE2)
	$(MAKE) base2-final base2-views place
	$(MAKE) base2-check-floorplan base2-check-drop-in base2-check-drop-in-bad
	@status=0; $(MAKE) -k -j9 signoff-base2-run base2-lec-place base2-checks-layout base2-checks-bad base2-check-views \
	  base2-check-views-bad base2-spare-mapping base2-enable-slack || status=$$?; \
	$(MAKE) base2-check-hold-inside || status=1; exit $$status

signoff-base2-run:
	signoff run signoff/mgw_base2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# Release 1.0 and its ECO, revision 2, from an empty build folder. Each whole
# sign-off runs beside its layout checks and views' read-back, the second once the
# first has passed its busiest part, so that the two fit in memory together; the
# hold checks read their timing.
SIGNOFF_STAGGER ?= 2100
signoff-1x:
	rm -rf $(BUILD) $(ECO)
	$(MAKE) final views
	$(MAKE) eco-final eco-views
	$(MAKE) lec-place check-floorplan eco-lec
	$(MAKE) -k -j9 signoff-run checks-layout checks-bad check-views check-views-bad signoff-eco-later \
	  eco-checks-layout eco-check-views eco-check-views-bad
	$(MAKE) check-hold-inside eco-check-hold-inside

signoff-run:
	signoff run signoff/mgw.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-eco-later:
	sleep $(SIGNOFF_STAGGER)
	$(MAKE) --no-print-directory signoff-eco-run

model:

test:

# unit benches
unit-test: front-test write-test read-test mover-test mover-test-rev2 mover-test-fault infra-test queue-test-rev2 rev3-queue-test rev3-mover-test rev4-mover-test rev4-intake-test rev4-intake-test-on-rev3

# the checks of a landing, in parallel lines; each sign-off run has its own folder
# The eight sign-off runs of the bench, coverage and mutants compile the testbench
# side by side. With the command's default core count each, the compilers ran the
# machine's 47 GB out once (a compiler killed in the bench of mgw); each run gets
# a share of the cores instead.
CI_SIGNOFF_CORES := 3
ci:
	$(MAKE) eco-src rev4-src rev4-rev3-src
	$(MAKE) -j12 ci-bench ci-coverage ci-mutants ci-sim ci-flow ci-eco ci-base2 ci-base2-bench ci-base2-mutants \
	  ci-rev4 ci-rev4-mutants ci-rev4-flow
	$(MAKE) base2-check-drop-in base2-check-drop-in-bad

ci-bench:
	signoff run signoff/mgw.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench --out build/signoff/ci-bench

ci-coverage:
	signoff run signoff/mgw.toml -j $(CI_SIGNOFF_CORES) --only coverage --out build/signoff/ci-coverage

ci-mutants:
	signoff run signoff/mgw.toml -j $(CI_SIGNOFF_CORES) --only mutants --out build/signoff/ci-mutants

ci-sim:
	$(MAKE) xcheck test-random-start unit-test

# revision 2: the patched copy under the ECO's sign-off configuration, and the new
# checks failing on the release's RTL
ci-eco:
	$(MAKE) eco-src
	signoff run signoff/mgw_eco.toml -j $(CI_SIGNOFF_CORES) --only design,bench --out build/signoff/ci-eco-bench
	$(MAKE) eco-bench-rev1

# release 2.0: its configuration's design, bench, coverage and mutants, and its flow
# through placement with the early sign-off, the equivalence check of the placed
# netlist and the checks of a placed layout
ci-base2:
	$(MAKE) eco-src
	$(MAKE) base2-place
	$(MAKE) -k -j5 ci-base2-early ci-base2-placed ci-base2-lec test-random-start-gates test-random-start-gates-bad

ci-base2-lec:
	$(MAKE) base2-lec-place
	$(MAKE) base2-lec-place-bad

ci-base2-early:
	signoff run signoff/mgw_base2.toml --early $(BASE2)/3_place.def --out build/signoff/ci-base2-early

ci-base2-placed:
	$(MAKE) base2-check-floorplan base2-check-floorplan-bad
	$(MAKE) base2-check-spares base2-check-spares-bad base2-check-gates base2-check-gates-second-bad \
	  CHECK_DEF=$(BASE2)/3_place.def

ci-base2-bench:
	$(MAKE) eco-src
	signoff run signoff/mgw_base2.toml -j $(CI_SIGNOFF_CORES) --only design,bench,coverage --out build/signoff/ci-base2-bench

ci-base2-mutants:
	$(MAKE) eco-src
	signoff run signoff/mgw_base2.toml -j $(CI_SIGNOFF_CORES) --only mutants --out build/signoff/ci-base2-mutants

# release 2.2: revision 4 under its configuration's design, bench, coverage and
# fault, beside its new cases failing on revision 3
ci-rev4:
	$(MAKE) rev4-src rev4-rev3-src
	$(MAKE) -j2 ci-rev4-bench rev4-bench-rev3

ci-rev4-bench:
	signoff run signoff/mgw_rev4.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,faults --out build/signoff/ci-rev4-bench

ci-rev4-mutants:
	$(MAKE) rev4-src
	signoff run signoff/mgw_rev4.toml -j $(CI_SIGNOFF_CORES) --only mutants --out build/signoff/ci-rev4-mutants

# release 2.2's flow through placement: the early sign-off, the equivalence check of
# the placed netlist, and the floorplan and spare checks with their failing cases; the
# equivalence check's failing case, which release 2.0.1's line runs on the same flow,
# and the routed layout are made and checked only by make signoff
ci-rev4-flow:
	$(MAKE) rev4-place
	$(MAKE) -k -j3 ci-rev4-early ci-rev4-placed rev4-lec-place

ci-rev4-early:
	signoff run signoff/mgw_rev4.toml --early $(REV4)/3_place.def --out build/signoff/ci-rev4-early

ci-rev4-placed:
	$(MAKE) rev4-check-floorplan rev4-check-floorplan-bad
	$(MAKE) rev4-check-spares rev4-check-spares-bad CHECK_DEF=$(REV4)/3_place.def

ci-flow:
	$(MAKE) place
	$(MAKE) lec-place
	signoff run signoff/mgw.toml --early $(BUILD)/3_place.def
	$(MAKE) check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)

FORCE:

# revision 2, made as an ECO on the release
-include eco/eco.mk
-include eco/bench.mk
-include eco/rev3/rev3.mk
-include eco/rev3/bench.mk
-include eco/rev4/rev4.mk
-include eco/rev4/bench.mk

# release 2.0, a new layout of revision 2
-include flow/base2/base2.mk

# release 2.1, revision 3 made in metal on release 2.0.1
-include flow/rev3/rev3.mk

# release 2.2, revision 4 laid out anew with release 2.0.1's settings
-include flow/rev4/rev4.mk
