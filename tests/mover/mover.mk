MOVER_RTL := rtl/mgw_pkg.sv rtl/mgw_mv_skid.sv rtl/mgw_walker.sv rtl/mgw_xform.sv rtl/mgw_xform_e4m3.sv rtl/mgw_mv_queue.sv rtl/mgw_mv_source.sv rtl/mgw_mv_sink.sv rtl/mgw_mover.sv
MOVER_BUILD ?= build/mover

.PHONY: mover-test mover-test-rev2 mover-test-fault mover-lint rev3-mover-test rev3-mover-test-on-rev2 rev4-mover-test

# $(call mover_bench,folder,sources,plusargs): build the bench in the folder and run it once
define mover_bench
mkdir -p $(1)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module mover_tb -Mdir $(1)/obj $(2) tests/mover/mover_tb.sv \
  > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; false)
timeout 300 $(1)/obj/Vmover_tb $(3) > $(1)/mover-test.log 2>&1; true
endef

# $(call mover_copy,folder,patches): a copy of rtl/ with the patches applied
define mover_copy
rm -rf $(1)
mkdir -p $(1)
cp -r rtl $(1)/rtl
for patch in $(2); do patch -p1 -s --no-backup-if-mismatch --forward -d $(1) < $$patch || exit 1; done
endef

mover-test:
	$(call mover_bench,$(MOVER_BUILD),$(MOVER_RTL))
	cat $(MOVER_BUILD)/mover-test.log
	grep -q '^PASS mover_tb' $(MOVER_BUILD)/mover-test.log

# revision 2, whose infinity code differs
mover-test-rev2:
	$(call mover_copy,$(MOVER_BUILD)/rev2,eco/rtl.patch)
	$(call mover_bench,$(MOVER_BUILD)/rev2,$(addprefix $(MOVER_BUILD)/rev2/,$(MOVER_RTL)),+revision=2)
	grep -E '^(PASS|FAIL)' $(MOVER_BUILD)/rev2/mover-test.log
	grep -q '^PASS mover_tb' $(MOVER_BUILD)/rev2/mover-test.log

# revision 3, whose failed pairs give the scale byte 0xFF
rev3-mover-test:
	$(call mover_copy,$(MOVER_BUILD)/rev3,eco/rtl.patch eco/rev3/rtl.patch)
	$(call mover_bench,$(MOVER_BUILD)/rev3,$(addprefix $(MOVER_BUILD)/rev3/,$(MOVER_RTL)),+revision=3)
	grep -E '^(PASS|FAIL)' $(MOVER_BUILD)/rev3/mover-test.log
	grep -q '^PASS mover_tb' $(MOVER_BUILD)/rev3/mover-test.log

# revision 4, which keeps revision 3's transform
rev4-mover-test:
	$(call mover_copy,$(MOVER_BUILD)/rev4,eco/rtl.patch eco/rev3/rtl.patch eco/rev4/rtl.patch)
	$(call mover_bench,$(MOVER_BUILD)/rev4,$(addprefix $(MOVER_BUILD)/rev4/,$(MOVER_RTL)),+revision=4)
	grep -E '^(PASS|FAIL)' $(MOVER_BUILD)/rev4/mover-test.log
	grep -q '^PASS mover_tb' $(MOVER_BUILD)/rev4/mover-test.log

# the revision 3 bench on revision 2's RTL, judged by rev3-bench-rev2
rev3-mover-test-on-rev2:
	$(call mover_copy,$(MOVER_BUILD)/rev3-rev2,eco/rtl.patch)
	$(call mover_bench,$(MOVER_BUILD)/rev3-rev2,$(addprefix $(MOVER_BUILD)/rev3-rev2/,$(MOVER_RTL)),+revision=3)

# a copy whose transform keeps the scale byte of a failed pair; the bench must fail on it,
# with the messages of the read error cases
MOVER_FAULT := tests/faults/xform_error_scale.patch
MOVER_FAULT_MESSAGES := 'error on first beat: scale byte 1 of the failed pair is' \
  'error on second beat: scale byte 2 of the failed pair is'

mover-test-fault:
	$(call mover_copy,$(MOVER_BUILD)/fault,$(MOVER_FAULT))
	$(call mover_bench,$(MOVER_BUILD)/fault,$(addprefix $(MOVER_BUILD)/fault/,$(MOVER_RTL)))
	@if grep -q '^PASS mover_tb' $(MOVER_BUILD)/fault/mover-test.log || ! grep -q '^FAIL mover_tb' $(MOVER_BUILD)/fault/mover-test.log; then \
	  echo "mover bench did not fail on $(MOVER_FAULT)"; tail -5 $(MOVER_BUILD)/fault/mover-test.log; exit 1; \
	fi
	@for message in $(MOVER_FAULT_MESSAGES); do \
	  grep -q "$$message" $(MOVER_BUILD)/fault/mover-test.log \
	    || { echo "mover bench failed without \"$$message\""; grep '^FAIL' $(MOVER_BUILD)/fault/mover-test.log | head -5; exit 1; }; \
	done
	@grep '^FAIL' $(MOVER_BUILD)/fault/mover-test.log
	@echo "mover bench fails on $(MOVER_FAULT) as it must"

mover-lint:
	verilator --lint-only -Wall --top-module mgw_mover $(MOVER_RTL)
