# release 2.2: revision 4 laid out anew with release 2.0.1's settings, in build/rev4
# The sources stay in build/rev4/src, and every check of release 2.0.1 runs on the
# new layout with the same bounds. The equivalence jobs get a folder of their own,
# so that they can run beside release 2.0.1's in build/lec.
REV4_MAKE = $(MAKE) --no-print-directory FLOW_BASE=base2 BUILD=$(REV4) DESIGN_JSON=$(REV4)/src/design.json \
  FLOW_HOOK=flow/rev4/hook.tcl FLOW_HOOK_INPUTS="flow/base2/hook.tcl $(HOLD_REPAIR_HOOK)" \
  VIEWS_COMMITTED_DIR=views/rev4 LEC_BUILD=$(REV4)/lec CHECK_DESIGN=$(REV4)/src/design.json \
  SIGNOFF_RUN=build/signoff/mgw-rev4
REV4_TARGETS := synth floorplan place cts route eco final picture views check-views check-views-bad \
  lec-place lec-place-bad checks checks-layout checks-bad check-floorplan check-floorplan-bad hold-buffers \
  check-drop-in check-drop-in-bad check-spares check-spares-bad spare-mapping check-cell-counts check-gates \
  check-gates-second-bad check-hold-inside check-clock-tree check-scan-shift check-scan-shift-interrupted enable-slack

.PHONY: $(addprefix rev4-,$(REV4_TARGETS)) rev4-views-update rev4-lecs signoff-rev4-run
$(addprefix rev4-,$(REV4_TARGETS)): rev4-src
	$(REV4_MAKE) $(patsubst rev4-%,%,$@)

# the small text views go to views/rev4; the abstract of every release is views/mgw.lef
rev4-views-update: rev4-src
	mkdir -p views/rev4
	$(REV4_MAKE) views-update
	cmp views/rev4/mgw.lef views/mgw.lef && rm views/rev4/mgw.lef

# the equivalence job and its failing case one after the other: each holds the whole netlist
rev4-lecs: rev4-src
	$(REV4_MAKE) lec-place
	$(REV4_MAKE) lec-place-bad

signoff-rev4-run:
	signoff run signoff/mgw_rev4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)
