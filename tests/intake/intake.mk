INTAKE_BUILD ?= build/intake
INTAKE_RTL := rtl/mgw_pkg.sv rtl/mgw_clock_gate.sv rtl/mgw_hub.sv rtl/mgw_rd_intake.sv
INTAKE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: rev4-intake-test rev4-intake-test-on-rev3

# $(call intake_bench,folder,copy,defines): the hub and the read intake of one copy, built and run once
define intake_bench
mkdir -p $(1)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module intake_tb $(3) -Mdir $(1)/obj \
  $(addprefix $(2)/,$(INTAKE_RTL)) $(INTAKE_CELLS) tests/intake/intake_tb.sv > $(1)/build.log 2>&1 \
  || (tail -30 $(1)/build.log; false)
timeout 60 $(1)/obj/Vintake_tb > $(1)/intake-test.log 2>&1; true
grep -E '^(PASS|FAIL)' $(1)/intake-test.log
endef

# revision 4, on which every case passes
rev4-intake-test: rev4-src
	$(call intake_bench,$(INTAKE_BUILD)/rev4,$(REV4)/src,)
	grep -q '^PASS intake_tb' $(INTAKE_BUILD)/rev4/intake-test.log

# revision 3, which has no hold from the read intake, on which cases a, b and c must fail
rev4-intake-test-on-rev3: rev4-rev3-src
	$(call intake_bench,$(INTAKE_BUILD)/rev3,$(REV4)/rev3,+define+NO_HOLD)
	grep -q '^FAIL intake_tb' $(INTAKE_BUILD)/rev3/intake-test.log
