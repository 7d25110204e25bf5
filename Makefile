FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include scripts/checks.mk
-include tests/front/front.mk
-include tests/write/write.mk
-include tests/read/read.mk
-include tests/mover/mover.mk
-include tests/infra/infra.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD := build/mgw
export PNR_THREADS
export FLOW_HOOK ?=

PYTHON ?= python3
DESIGN_JSON ?= design.json
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FUNC_SDC := constraints/mgw_func.sdc
SHIFT_SDC := constraints/mgw_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/query.tcl $(FUNC_SDC) $(FLOW_HOOK)

.PHONY: ci-bench ci-coverage ci-mutants ci-sim ci-flow
.PHONY: all synth floorplan place cts hold-buffers route eco final picture views signoff signoff-run model test unit-test ci lec-place lec-place-bad \
        check-floorplan check-floorplan-bad clean FORCE
.DELETE_ON_ERROR:

all: final

# A stage runs again only when the content of one of its inputs changes: each
# stage depends on a file of checksums that is rewritten only when they differ.
define inputs
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(eval $(call inputs,synth,$(DESIGN_JSON) $(RTL) $(FUNC_SDC) $(SYNTH_FILES) tools/tools.mk))
$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/synth
	@printf '%s\n' $(RTL) > $(BUILD)/synth/rtl.f
	@echo "synthesis"
	@start=$$(date +%s); \
	SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL_LIST=$(BUILD)/synth/rtl.f \
	SYNTH_TOP=mgw SYNTH_SDC=$(FUNC_SDC) $(call synthesize,$(BUILD)/logs/1_synth.log); \
	echo "synthesis took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/1_synth.time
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

# hand-off views, one session per corner
$(eval $(call inputs,views,$(BUILD)/6_final.odb $(FLOW_COMMON) $(SHIFT_SDC) flow/views.tcl))
$(BUILD)/views/mgw.lef: $(BUILD)/views.sum
	@mkdir -p $(BUILD)/views
	for corner in ss ff tt; do \
	  VIEW_CORNER=$$corner $(call pnr,flow/views.tcl,$(BUILD)/logs/7_views_$$corner.log) || exit 1; \
	done
views: $(BUILD)/views/mgw.lef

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

# the whole sign-off runs beside the layout checks; the hold check reads its timing
SIGNOFF_ARGS ?=
signoff:
	rm -rf $(BUILD)
	$(MAKE) final views
	$(MAKE) lec-place check-floorplan
	$(MAKE) -k -j3 signoff-run checks-layout checks-bad
	$(MAKE) check-hold-inside

signoff-run:
	signoff run signoff/mgw.toml $(SIGNOFF_ARGS)

model:

test:

# unit benches
unit-test: front-test write-test read-test mover-test infra-test

# the checks of a landing, in five parallel lines; each sign-off run has its own folder
ci:
	$(MAKE) -j5 ci-bench ci-coverage ci-mutants ci-sim ci-flow

ci-bench:
	signoff run signoff/mgw.toml --only lock,design,bench --out build/signoff/ci-bench

ci-coverage:
	signoff run signoff/mgw.toml --only coverage --out build/signoff/ci-coverage

ci-mutants:
	signoff run signoff/mgw.toml --only mutants --out build/signoff/ci-mutants

ci-sim:
	$(MAKE) xcheck test-random-start unit-test

ci-flow:
	$(MAKE) place
	$(MAKE) lec-place
	signoff run signoff/mgw.toml --early $(BUILD)/3_place.def
	$(MAKE) check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)

FORCE:
