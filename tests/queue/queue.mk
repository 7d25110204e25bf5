QUEUE_RTL := rtl/mgw_pkg.sv rtl/mgw_mv_queue.sv
QUEUE_BUILD ?= build/queue

.PHONY: rev3-queue-test queue-test-rev2 rev3-queue-test-on-rev2

# $(call queue_bench,folder,patches,plusargs): a copy of rtl/ with the patches, the bench built and run once
define queue_bench
rm -rf $(1)
mkdir -p $(1)
cp -r rtl $(1)/rtl
for patch in $(2); do patch -p1 -s --no-backup-if-mismatch --forward -d $(1) < $$patch || exit 1; done
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module queue_tb -Mdir $(1)/obj \
  $(addprefix $(1)/,$(QUEUE_RTL)) tests/queue/queue_tb.sv > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; false)
timeout 120 $(1)/obj/Vqueue_tb $(3) > $(1)/queue-test.log 2>&1; true
endef

# revision 3, which counts a taken part 0 that a newer part 0 replaces
rev3-queue-test:
	$(call queue_bench,$(QUEUE_BUILD)/rev3,eco/rtl.patch eco/rev3/rtl.patch,+revision=3)
	grep -E '^(PASS|FAIL)' $(QUEUE_BUILD)/rev3/queue-test.log
	grep -q '^PASS queue_tb' $(QUEUE_BUILD)/rev3/queue-test.log

# revision 2 under its own rule
queue-test-rev2:
	$(call queue_bench,$(QUEUE_BUILD)/rev2,eco/rtl.patch,+revision=2)
	grep -E '^(PASS|FAIL)' $(QUEUE_BUILD)/rev2/queue-test.log
	grep -q '^PASS queue_tb' $(QUEUE_BUILD)/rev2/queue-test.log

# revision 2's RTL under revision 3's rule, judged by rev3-bench-rev2
rev3-queue-test-on-rev2:
	$(call queue_bench,$(QUEUE_BUILD)/rev3-rev2,eco/rtl.patch,+revision=3)
