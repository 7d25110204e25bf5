# release 2.1: revision 3 made in metal on release 2.0.1's routed layout, in build/rev3

REV3_MAKE = $(MAKE) --no-print-directory FLOW_BASE=base2 BUILD=$(REV3) DESIGN_JSON=$(REV3)/src/design.json
REV3_LAYOUT := $(addprefix $(REV3)/6_final.,odb def gds v spef)

.PHONY: rev3-synth rev3-final rev3-spares-update rev3-check-spares-list rev3-views rev3-views-update \
        rev3-check-views rev3-check-views-bad rev3-gate-names rev3-gate-names-bad rev3-placed-lec rev3-lec rev3-lec-bad rev3-lec-start rev3-checks-layout \
        rev3-lecs rev3-checks-bad rev3-check-hold-inside rev3-enable-slack signoff-rev3-run

# synthesis of revision 3 with release 2.0.1's settings: sign-off's equivalence
# check compares the edited layout with it
rev3-synth: rev3-src
	$(REV3_MAKE) synth

# The stages are defined only where the build folder is the release's, so that a
# make of the views with BUILD=$(REV3) sees the generic rules alone.
ifeq ($(BUILD),build/mgw)

define rev3_inputs
$(REV3)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

REV3_SCRIPTS := flow/rev3/edit.tcl flow/rev3/query.tcl $(REV3_ROUTE_HOOK)
REV3_ENV = REV3_BASE=$(BASE2) REV3_BUILD=$(REV3) REV3_ROUTE_HOOK=$(REV3_ROUTE_HOOK) BUILD=$(BASE2) FLOW_HOOK=

# the edit on 2.0.1's routed database and the routing of its nets, every other
# net near them held
$(eval $(call rev3_inputs,edit,$(addprefix $(BASE2)/6_final.,odb def spef) $(FLOW_COMMON) $(REV3_SCRIPTS)))
$(REV3)/6_1_route.def: $(REV3)/edit.sum
	@echo "rev3: revision 3 on the routed layout of release 2.0.1"
	@start=$$(date +%s); \
	$(REV3_ENV) $(call pnr,flow/rev3/edit.tcl,$(REV3)/logs/6_1_edit.log) || { tail -20 $(REV3)/logs/6_1_edit.log; exit 1; }; \
	echo "rev3 edit took $$(( $$(date +%s) - start )) s" | tee $(REV3)/logs/6_1_edit.time
	@grep '^rev3:' $(REV3)/logs/6_1_edit.log
$(REV3)/nets_changed.txt $(REV3)/spares_used.tsv $(REV3)/dead_cells.tsv $(REV3)/pins_rewired.txt: $(REV3)/6_1_route.def

# the change's nets spliced into 2.0.1's DEF, read back as the final database
$(eval $(call rev3_inputs,final,$(REV3)/6_1_route.def $(REV3)/nets_changed.txt $(BASE2)/6_final.def $(FLOW_COMMON) \
  flow/rev3/splice.py flow/rev3/read_def.tcl flow/rev3/final.tcl flow/rev3/query.tcl flow/merge_gds.py))
$(REV3)/6_final.odb: $(REV3)/final.sum
	python3 flow/rev3/splice.py --start $(BASE2)/6_final.def --routed $(REV3)/6_1_route.def \
	  --changed $(REV3)/nets_changed.txt --out $(REV3)/6_1_edit.def
	$(REV3_ENV) $(call pnr,flow/rev3/read_def.tcl,$(REV3)/logs/6_2_read_def.log) || { tail -20 $(REV3)/logs/6_2_read_def.log; exit 1; }
	$(REV3_ENV) $(call pnr,flow/rev3/final.tcl,$(REV3)/logs/6_3_final.log) || { tail -20 $(REV3)/logs/6_3_final.log; exit 1; }
	@cat $(REV3)/reports/rev3_paths_before.rpt $(REV3)/reports/rev3_paths_after.rpt $(REV3)/reports/6_final_slack.rpt
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	  -rd def_path=$(REV3)/6_final.def -rd out=$(REV3)/6_final.gds -rd platform=$(PLATFORM_DIR) \
	  > $(REV3)/logs/6_merge.log 2>&1
$(REV3)/6_final.def $(REV3)/6_final.gds $(REV3)/6_final.v $(REV3)/6_final.spef: $(REV3)/6_final.odb

$(eval $(call rev3_inputs,picture,$(REV3)/6_final.def flow/picture.tcl flow/picture.py))
$(REV3)/6_final.png: $(REV3)/picture.sum
	PICTURE_DEF=$(REV3)/6_final.def PICTURE_PNG=$(REV3)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(REV3)/logs/6_picture.log 2>&1 \
	  || { tail -5 $(REV3)/logs/6_picture.log; exit 1; }

# the change against 2.0.1: wiring added and removed on M2 to M4, and the spares used
$(eval $(call rev3_inputs,change_picture,$(REV3)/6_final.gds $(BASE2)/6_final.gds $(REV3)/6_final.def \
  flow/rev3/spares_used.tsv flow/rev3/change_picture.py))
$(REV3)/6_change.png: $(REV3)/change_picture.sum
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/rev3/change_picture.py -rd start=$(BASE2)/6_final.gds \
	  -rd final=$(REV3)/6_final.gds -rd def_path=$(REV3)/6_final.def -rd used=flow/rev3/spares_used.tsv \
	  -rd platform=$(PLATFORM_DIR) -rd out=$@ > $(REV3)/logs/6_change_picture.log 2>&1 \
	  || { tail -5 $(REV3)/logs/6_change_picture.log; exit 1; }
	@tail -1 $(REV3)/logs/6_change_picture.log

rev3-final: eco-src
	$(BASE2_MAKE) final
	$(MAKE) --no-print-directory $(REV3)/6_final.odb $(REV3)/6_final.png $(REV3)/6_change.png rev3-check-spares-list

# the spares put to use and the dead cells are committed; the edit must give the same lists
rev3-check-spares-list: $(REV3)/6_1_route.def
	@for list in spares_used dead_cells; do \
	  cmp -s flow/rev3/$$list.tsv $(REV3)/$$list.tsv || { diff flow/rev3/$$list.tsv $(REV3)/$$list.tsv; \
	    echo "the edit's $$list.tsv differs from the committed flow/rev3/$$list.tsv"; exit 1; }; \
	done
	@echo "the edit used the committed spares: $$(grep -c '^spare_' flow/rev3/spares_used.tsv) cells"
rev3-spares-update: $(REV3)/6_1_route.def
	cp $(REV3)/spares_used.tsv $(REV3)/dead_cells.tsv flow/rev3/

# hand-off views of 2.1, by the release's rules in a make of their own
REV3_VIEW_MAKE = $(REV3_MAKE) VIEW_DATABASE=$(REV3) $(addprefix -o ,$(REV3_LAYOUT))
rev3-views: rev3-final
	$(REV3_VIEW_MAKE) views
rev3-views-update: rev3-views
	mkdir -p views/rev3
	$(REV3_VIEW_MAKE) views-update VIEWS_COMMITTED_DIR=views/rev3
	@# the abstract of every release is release 1.0's views/mgw.lef
	cmp views/rev3/mgw.lef views/mgw.lef && rm views/rev3/mgw.lef
rev3-check-views: rev3-views
	$(REV3_VIEW_MAKE) check-views
rev3-check-views-bad: rev3-views
	$(REV3_VIEW_MAKE) check-views-bad

# Equivalence of the edited netlist with revision 3's RTL. The netlist keeps release
# 2.0.1's inferred clock gates, and the job takes the hints of revision 3's synthesis,
# which names its gates as 2.0.1's does and puts each before the same registers: the
# comparison of both synthesized netlists must pass first.
GATE_NAMES = $(PYTHON) scripts/gate_names.py --hints $(REV3)/1_synth.v
rev3-gate-names: rev3-synth
	@mkdir -p $(REV3)/lec
	@$(GATE_NAMES) --made $(BASE2)/1_synth.v | tee $(REV3)/lec/gate_names.log; grep -q '^PASS gate_names:' $(REV3)/lec/gate_names.log

# a gate renamed and a register moved to another gate must fail the comparison
rev3-gate-names-bad: rev3-synth
	@mkdir -p $(REV3)/lec
	@for case in renamed moved; do \
	  $(PYTHON) tests/cases/gate_names_edit.py $$case $(BASE2)/1_synth.v $(REV3)/lec/gates_$$case.v || exit 1; \
	  if $(GATE_NAMES) --made $(REV3)/lec/gates_$$case.v > $(REV3)/lec/gates_$$case.log 2>&1 \
	    || ! grep -q '^FAIL gate_names:' $(REV3)/lec/gates_$$case.log; then \
	    cat $(REV3)/lec/gates_$$case.log; echo "gate_names did not fail on the $$case gate"; exit 1; fi; \
	  echo "gate_names fails on the $$case gate: $$(cut -c1-140 $(REV3)/lec/gates_$$case.log)"; \
	done

rev3-lec: $(REV3)/6_final.odb rev3-gate-names
	LEC_DATABASE=$(REV3)/6_final.odb LEC_NETLIST=$(REV3)/lec/final.v \
	  $(call pnr,flow/lec_netlist.tcl,$(REV3)/lec/final_netlist.log)
	SYNTH_OUT=$(REV3)/synth $(call lec,$(REV3)/lec/final.v,$(REV3)/lec/final)

# the same job must refuse release 2.0.1's own netlist, which keeps revision 2
rev3-lec-start: $(BASE2)/6_final.odb rev3-gate-names
	LEC_DATABASE=$(BASE2)/6_final.odb LEC_NETLIST=$(REV3)/lec/start.v \
	  $(call pnr,flow/lec_netlist.tcl,$(REV3)/lec/start_netlist.log)
	@status=0; SYNTH_OUT=$(REV3)/synth $(call lec,$(REV3)/lec/start.v,$(REV3)/lec/start) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 (not equivalent) on release 2.0.1's netlist, got $$status"; exit 1; fi; \
	echo "the equivalence check refused release 2.0.1's netlist against revision 3"

# and a gate changed in the edited netlist
rev3-lec-bad: $(REV3)/6_final.odb rev3-gate-names
	LEC_DATABASE=$(REV3)/6_final.odb LEC_NETLIST=$(REV3)/lec/final_bad.v LEC_CASE=tests/cases/lec_bad_gate.tcl \
	  $(call pnr,flow/lec_netlist.tcl,$(REV3)/lec/final_bad_netlist.log)
	@grep lec_bad_gate: $(REV3)/lec/final_bad_netlist.log
	@status=0; SYNTH_OUT=$(REV3)/synth $(call lec,$(REV3)/lec/final_bad.v,$(REV3)/lec/final_bad) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "expected exit 1 (not equivalent) on the changed gate, got $$status"; exit 1; fi; \
	echo "the equivalence check caught the gate changed by tests/cases/lec_bad_gate.tcl"

# CI: the same netlist edit on release 2.0.1's placed database, without wiring, and
# its equivalence with revision 3 under revision 3's synthesis hints; the job's
# failing cases are those of rev3-lec-bad and rev3-lec-start
REV3_PLACED := $(REV3)/placed
rev3-placed-lec: rev3-gate-names
	@mkdir -p $(REV3_PLACED)
	REV3_PLACED=1 $(REV3_ENV) REV3_BUILD=$(REV3_PLACED) $(call pnr,flow/rev3/edit.tcl,$(REV3_PLACED)/edit.log) \
	  || { tail -20 $(REV3_PLACED)/edit.log; exit 1; }
	@grep '^rev3: netlist edit' $(REV3_PLACED)/edit.log
	LEC_DATABASE=$(REV3_PLACED)/3_place_edit.odb LEC_NETLIST=$(REV3_PLACED)/place_edit.v \
	  $(call pnr,flow/lec_netlist.tcl,$(REV3_PLACED)/netlist.log)
	SYNTH_OUT=$(REV3)/synth $(call lec,$(REV3_PLACED)/place_edit.v,$(REV3_PLACED)/lec)

# the three equivalence jobs one after the other: each holds the whole netlist
rev3-lecs: rev3-final
	$(MAKE) --no-print-directory rev3-gate-names-bad
	$(MAKE) --no-print-directory rev3-lec
	$(MAKE) --no-print-directory rev3-lec-bad
	$(MAKE) --no-print-directory rev3-lec-start

# The project's own checks on the layout of 2.1, with release 2.0's settings. The
# spare check of 2.0.1 gives way to the one of 2.1, which reads the committed lists
# of spares used and cells left dead, and the layer comparison with 2.0.1 joins.
REV3_CHECK_MAKE = $(REV3_MAKE) CHECK_DESIGN=$(REV3)/src/design.json SIGNOFF_RUN=build/signoff/mgw-rev3 \
  CHECKS_LAYOUT_EXTRA="check-cell-counts check-spares-rev3 check-layer-changes check-mask-layers spare-inventory" \
  CHECKS_BAD_EXTRA="check-gates-second-bad check-cell-counts-bad check-spares-rev3-bad check-layer-changes-bad check-mask-layers-bad spare-inventory-bad"
rev3-checks-layout: rev3-final
	$(REV3_CHECK_MAKE) checks-layout
rev3-checks-bad: rev3-final
	$(REV3_CHECK_MAKE) checks-bad
rev3-check-hold-inside:
	$(REV3_CHECK_MAKE) check-hold-inside
rev3-enable-slack: rev3-final
	$(REV3_CHECK_MAKE) enable-slack

signoff-rev3-run:
	signoff run signoff/mgw_rev3.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

endif
