# release 2.1 against release 2.0.1's routed layout, with the judge and refuse macros
# of scripts/checks.mk

REV3_START_DEF ?= build/base2/6_final.def
REV3_DEF ?= build/rev3/6_final.def
REV3_START_GDS ?= build/base2/6_final.gds
REV3_GDS ?= build/rev3/6_final.gds
REV3_CHECKS := build/rev3/checks
REV3_CASES := $(REV3_CHECKS)/cases
REV3_LAYERS := M2 M3 M4 V1 V2 V3
SPARES_USED ?= flow/rev3/spares_used.tsv
DEAD_CELLS ?= flow/rev3/dead_cells.tsv

REV3_CHECK_TARGETS := check-layer-changes check-layer-changes-bad check-spares-rev3 check-spares-rev3-bad \
  spare-inventory spare-inventory-bad check-mask-layers check-mask-layers-bad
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

# the free spares as in release 2.0.1, the used ones as design cells, the dead cells open
SPARES_REV3 = $(CHECK_PYTHON) scripts/spares_rev3.py --start $(REV3_START_DEF)
check-spares-rev3:
	@$(call judge,spares_rev3,$(SPARES_REV3) --def $(REV3_DEF) --used $(SPARES_USED) --dead $(DEAD_CELLS))

# a used spare with its output open, a free spare off its tie, a listed spare still free, a cell
# replaced without its entry in the dead list, a wrong master, an input left on its tie that the
# list does not name, a missing list and an unreadable DEF; the replacements as listed must pass
NO_DEAD := --dead tests/cases/spares_rev3_none_dead.tsv
check-spares-rev3-bad:
	@mkdir -p $(REV3_CASES)
	@for edit in used_open free_untied wired half_tied; do \
	  $(PYTHON) tests/cases/spares_rev3_edit.py $$edit $(REV3_START_DEF) $(REV3_CASES)/spares_$$edit.def || exit 1; \
	done
	@$(call refuse,spares_rev3,spares_used_open,$(SPARES_REV3) --def $(REV3_CASES)/spares_used_open.def \
	  --used tests/cases/spares_rev3_used_open.tsv $(NO_DEAD),spare_xform_inv_1 Y is open)
	@$(call refuse,spares_rev3,spares_free_untied,$(SPARES_REV3) --def $(REV3_CASES)/spares_free_untied.def \
	  --used tests/cases/spares_rev3_none_used.tsv $(NO_DEAD),spare_xform_inv_2 A is not on a tie net of its cluster)
	@$(call refuse,spares_rev3,spares_still_free,$(SPARES_REV3) --def $(REV3_START_DEF) \
	  --used tests/cases/spares_rev3_still_free.tsv $(NO_DEAD),spare_xform_and2_1 is in the used list but still free)
	@$(call refuse,spares_rev3,spares_dead_unlisted,$(SPARES_REV3) --def $(REV3_CASES)/spares_wired.def \
	  --used tests/cases/spares_rev3_wired_used.tsv $(NO_DEAD),outputs outside the spares and the dead list.*_069921_ Y)
	@$(call refuse,spares_rev3,spares_wrong_master,$(SPARES_REV3) --def $(REV3_CASES)/spares_wired.def \
	  --used tests/cases/spares_rev3_wrong_master.tsv --dead tests/cases/spares_rev3_wired_dead.tsv,the used list says INVx2)
	@$(call refuse,spares_rev3,spares_tie_unlisted,$(SPARES_REV3) --def $(REV3_CASES)/spares_half_tied.def \
	  --used tests/cases/spares_rev3_tie_unlisted.tsv --dead tests/cases/spares_rev3_wired_dead.tsv,B is still on the tie net)
	@$(call refuse,spares_rev3,spares_used_absent,$(SPARES_REV3) --def $(REV3_START_DEF) \
	  --used $(REV3_CASES)/absent.tsv $(NO_DEAD),absent.tsv is missing)
	@$(call refuse,spares_rev3,spares_unparsable,$(SPARES_REV3) --def tests/cases/checks_unparsable.def \
	  --used tests/cases/spares_rev3_none_used.tsv $(NO_DEAD),)
	@for case in wired half_tied; do \
	  $(SPARES_REV3) --def $(REV3_CASES)/spares_$$case.def --used tests/cases/spares_rev3_$${case}_used.tsv \
	    --dead tests/cases/spares_rev3_wired_dead.tsv > $(REV3_CASES)/spares_$$case.log 2>&1 \
	    && grep -q '^PASS spares_rev3:' $(REV3_CASES)/spares_$$case.log \
	    || { tail -3 $(REV3_CASES)/spares_$$case.log; echo "spares_rev3 did not pass on spares_$$case"; exit 1; }; \
	  echo "spares_rev3 passes on spares_$$case: $$(grep '^PASS spares_rev3:' $(REV3_CASES)/spares_$$case.log | cut -c1-120)"; \
	done

# used and free spares by cluster and kind, and the largest change each cluster still takes
SPARE_INVENTORY = $(CHECK_PYTHON) scripts/spare_inventory.py --start $(REV3_START_DEF)
spare-inventory:
	@mkdir -p $(REV3_CHECKS)
	@$(SPARE_INVENTORY) --def $(REV3_DEF) --used $(SPARES_USED) --out $(REV3_CHECKS)/spare_inventory.txt

spare-inventory-bad:
	@mkdir -p $(REV3_CASES)
	@$(call refuse,spare_inventory,inventory_used_absent,$(SPARE_INVENTORY) --def $(REV3_START_DEF) \
	  --used $(REV3_CASES)/absent.tsv --out $(REV3_CASES)/spare_inventory.txt,absent.tsv is missing)
	@$(call refuse,spare_inventory,inventory_not_spare,$(SPARE_INVENTORY) --def $(REV3_START_DEF) \
	  --used tests/cases/spares_rev3_not_spare.tsv --out $(REV3_CASES)/spare_inventory.txt,names _069921_. which is no spare)

# The masks by layer: the merged GDS of 2.1 against 2.0.1's, layer by layer after
# flattening. A via's metal enclosure inside a cell's pin leaves the metal's mask as
# it was; the sign-off's frozen check counts it as a change of that metal.
MASK_COMPARE = QT_QPA_PLATFORM=offscreen timeout 1800 klayout -zz -r scripts/mask_compare.py -rd top=mgw \
  -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd allowed="$(REV3_LAYERS)" -rd start=$(REV3_START_GDS)
GDS_EDIT = QT_QPA_PLATFORM=offscreen klayout -zz -r tests/cases/gds_edit.py -rd top=mgw -rd source=$(REV3_GDS)
check-mask-layers:
	@$(call judge,mask_compare,$(MASK_COMPARE) -rd final=$(REV3_GDS))

# an M1 box beside the cells' M1 and an M5 box must fail, the same M1 box within a
# cell's M1 pin must pass; a missing and an unreadable GDS fail
check-mask-layers-bad:
	@mkdir -p $(REV3_CASES)
	@for case in m1_inside m1_outside m5; do \
	  $(GDS_EDIT) -rd case=$$case -rd out=$(REV3_CASES)/mask_$$case.gds || exit 1; \
	done
	@$(call refuse,mask_compare,mask_m1_outside,$(MASK_COMPARE) -rd final=$(REV3_CASES)/mask_m1_outside.gds,masks outside .* changed: M1 drawing .1 polygons)
	@$(call refuse,mask_compare,mask_m5,$(MASK_COMPARE) -rd final=$(REV3_CASES)/mask_m5.gds,masks outside .* changed: M5 drawing .1 polygons)
	@$(call refuse,mask_compare,mask_absent,$(MASK_COMPARE) -rd final=$(REV3_CASES)/absent.gds,absent.gds is missing)
	@$(call refuse,mask_compare,mask_unreadable,$(MASK_COMPARE) -rd final=tests/cases/checks_unparsable.def,cannot be read)
	@$(MASK_COMPARE) -rd final=$(REV3_CASES)/mask_m1_inside.gds > $(REV3_CASES)/mask_m1_inside.log 2>&1 \
	  && grep -q '^PASS mask_compare:' $(REV3_CASES)/mask_m1_inside.log \
	  || { tail -3 $(REV3_CASES)/mask_m1_inside.log; echo "mask_compare did not pass on mask_m1_inside"; exit 1; }
	@echo "mask_compare passes on mask_m1_inside: an M1 box within a cell's M1 pin leaves the mask as it was"
