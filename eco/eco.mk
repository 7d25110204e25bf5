# revision 2: the RTL, reference model and bench changes of eco/*.patch, applied
# to copies under build/eco; rtl/ and tb/ stay at revision 1

ECO := build/eco
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: eco-src eco-rev1-src eco-synth eco-final eco-views eco-views-update eco-check-views eco-check-views-bad \
        eco-lec eco-checks-layout eco-check-hold-inside signoff-eco-run

# $(call eco_copy,folder,patches): the sources of release 1.0 with the patches applied
define eco_copy
rm -rf $(1); mkdir -p $(1)
tar -cf - $(ECO_SOURCES) | tar -xf - -C $(1)
for patch in $(2); do patch -p1 -s --no-backup-if-mismatch --forward -d $(1) < $$patch || exit 1; done
python3 eco/design_copy.py --design design.json --copy $(1) --out $(1)/design.json
endef

$(ECO)/src.sum: $(ECO_PATCHES) $(ECO_SOURCES) design.json eco/design_copy.py FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# revision 2
$(ECO)/src/design.json: $(ECO)/src.sum
	$(call eco_copy,$(ECO)/src,$(ECO_PATCHES))
eco-src: $(ECO)/src/design.json

# revision 1 RTL under the revision 2 bench, on which the new checks must fail
$(ECO)/rev1/design.json: $(ECO)/src.sum
	$(call eco_copy,$(ECO)/rev1,eco/tb.patch)
eco-rev1-src: $(ECO)/rev1/design.json

# The ECO stages are defined only where the build folder is the release's, so that
# a make of the views with BUILD=$(ECO), or of another base, sees the generic rules alone.
ifeq ($(BUILD),build/mgw)

# $(call eco_inputs,name,files): a file of checksums, rewritten only when they differ
define eco_inputs
$(ECO)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@new=$$@.new.$$$$$$$$; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

ECO_RTL := $(addprefix $(ECO)/src/,$(RTL))
$(ECO_RTL): $(ECO)/src/design.json ;
ECO_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeram_256x128.lef)

# synthesis of revision 2, with the release's script and constraints
$(eval $(call eco_inputs,synth,$(ECO)/src/design.json $(ECO_RTL) $(FUNC_SDC) $(SYNTH_FILES) tools/tools.mk))
$(ECO)/1_synth.v: $(ECO)/synth.sum
	@mkdir -p $(ECO)/synth
	@printf '%s\n' $(ECO_RTL) > $(ECO)/synth/rtl.f
	@echo "synthesis of revision 2"
	@SYNTH_OUT=$(ECO)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL_LIST=$(ECO)/synth/rtl.f \
	SYNTH_TOP=mgw SYNTH_SDC=$(FUNC_SDC) BUILD=$(ECO) $(call synthesize,$(ECO)/logs/1_synth.log) \
	  || { tail -20 $(ECO)/logs/1_synth.log; exit 1; }
	cp $(ECO)/synth/mgw.v $@
eco-synth: $(ECO)/1_synth.v

# the new netlist in the form of the layout: the release's scan flops and chains
$(eval $(call eco_inputs,netlist,$(ECO)/1_synth.v $(BUILD)/6_final.v flow/eco_target.py flow/eco_netlist.py))
$(ECO)/eco_netlist.v: $(ECO)/netlist.sum
	python3 flow/eco_target.py --new $(ECO)/1_synth.v --layout $(BUILD)/6_final.v --lef $(ECO_LEF) --out $@

# the change on the release's routed database, its routing and fill
$(eval $(call eco_inputs,change,$(BUILD)/6_final.odb $(ECO)/eco_netlist.v $(FLOW_COMMON) flow/eco_change.tcl \
  $(ECO_NETLIST_HOOK)))
$(ECO)/6_1_eco.odb: $(ECO)/change.sum
	@echo "eco: revision 2 on the routed layout of the release"
	@start=$$(date +%s); \
	ECO_BASE=$(BUILD) ECO_BUILD=$(ECO) ECO_NETLIST=$(ECO)/eco_netlist.v ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) \
	  $(call pnr,flow/eco_change.tcl,$(ECO)/logs/6_1_eco.log) || { tail -20 $(ECO)/logs/6_1_eco.log; exit 1; }; \
	echo "eco change took $$(( $$(date +%s) - start )) s" | tee $(ECO)/logs/6_1_eco.time
	@grep '^eco:' $(ECO)/logs/6_1_eco.log
$(ECO)/6_1_eco.spef $(ECO)/eco_cells_start.txt $(ECO)/eco_nets_rerouted.txt: $(ECO)/6_1_eco.odb

# setup of the paths through the new cells, the sign-off files and the merged GDS
$(eval $(call eco_inputs,timing,$(ECO)/6_1_eco.odb $(ECO)/6_1_eco.spef $(ECO)/eco_cells_start.txt $(FLOW_COMMON) \
  flow/eco_timing.tcl flow/merge_gds.py))
$(ECO)/6_final.odb: $(ECO)/timing.sum
	@echo "eco: timing of the new paths"
	@start=$$(date +%s); \
	ECO_BUILD=$(ECO) $(call pnr,flow/eco_timing.tcl,$(ECO)/logs/6_2_eco_timing.log) \
	  || { tail -20 $(ECO)/logs/6_2_eco_timing.log; exit 1; }; \
	echo "eco timing took $$(( $$(date +%s) - start )) s" | tee $(ECO)/logs/6_2_eco_timing.time
	@grep '^eco:' $(ECO)/logs/6_2_eco_timing.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/merge_gds.py \
	  -rd def_path=$(ECO)/6_final.def -rd out=$(ECO)/6_final.gds -rd platform=$(PLATFORM_DIR) \
	  > $(ECO)/logs/6_merge.log 2>&1
$(ECO)/6_final.def $(ECO)/6_final.gds $(ECO)/6_final.v: $(ECO)/6_final.odb

$(eval $(call eco_inputs,picture,$(ECO)/6_final.def flow/picture.tcl flow/picture.py))
$(ECO)/6_final.png: $(ECO)/picture.sum
	PICTURE_DEF=$(ECO)/6_final.def PICTURE_PNG=$(ECO)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO)/logs/6_picture.log 2>&1 \
	  || { tail -5 $(ECO)/logs/6_picture.log; exit 1; }
eco-final: $(ECO)/6_final.odb $(ECO)/6_final.png

# hand-off views of revision 2, by the release's rules in a make of their own
# VIEW_DATABASE is named, since a make of the release's views exports its own
ECO_VIEW_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) VIEW_DATABASE=$(ECO) -o $(ECO)/6_final.odb \
  -o $(ECO)/6_final.def -o $(ECO)/6_final.gds -o $(ECO)/6_final.v
eco-views: eco-final
	$(ECO_VIEW_MAKE) views
views: eco-views
eco-views-update: eco-views
	mkdir -p views/rev2
	$(ECO_VIEW_MAKE) views-update VIEWS_COMMITTED_DIR=views/rev2
eco-check-views: eco-views
	$(ECO_VIEW_MAKE) check-views
eco-check-views-bad: eco-views
	$(ECO_VIEW_MAKE) check-views-bad

# equivalence of the routed netlist of revision 2 with its RTL
eco-lec: $(ECO)/6_final.odb
	@mkdir -p $(ECO)/lec
	LEC_DATABASE=$(ECO)/6_final.odb LEC_NETLIST=$(ECO)/lec/final.v \
	  $(call pnr,flow/lec_netlist.tcl,$(ECO)/lec/final_netlist.log)
	SYNTH_OUT=$(ECO)/synth $(call lec,$(ECO)/lec/final.v,$(ECO)/lec/final)

# the project's own checks on the layout of revision 2, with its bench
eco-checks-layout: eco-final
	$(MAKE) --no-print-directory CHECKS=$(ECO)/checks CHECK_DEF=$(ECO)/6_final.def CHECK_NETLIST=$(ECO)/6_final.v \
	  CHECK_DESIGN=$(ECO)/src/design.json checks-layout
eco-check-hold-inside:
	$(MAKE) --no-print-directory CHECKS=$(ECO)/checks SIGNOFF_RUN=build/signoff/mgw-rev2 check-hold-inside

signoff-eco-run:
	signoff run signoff/mgw_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

endif
