# the revision 2 bench: its transform and apb runs in Verilator and in the simulator,
# on the revision 2 RTL (eco-bench, which must pass) and on release 1.0's RTL (eco-bench-rev1,
# which must fail for the new checks)

ECO_BENCH := $(ECO)/bench
ECO_BENCH_RUNS := transform apb

# a line that each run prints on release 1.0's RTL, and only there
ECO_REV1_MESSAGE_transform := transform code of infinity
ECO_REV1_MESSAGE_apb := ID reads 4d475701, expected 4d475702

.PHONY: eco-bench eco-bench-rev1

eco_bench_logs = $(foreach run,$(ECO_BENCH_RUNS),$(ECO_BENCH)/$(1)/$(2)/$(run).log)

# $(call eco_bench_run,name,copy): sources, Verilator build and the runs of one copy
define eco_bench_run
$(ECO_BENCH)/$(1)/sources.f: $(2)/design.json eco/bench.mk tb/tb.mk
	@mkdir -p $$(@D)
	@printf '%s\n' $$$$(python3 -c "import json; print(' '.join(json.load(open('$(2)/design.json'))['files']))") \
	  $(addprefix $(2)/,$(TB_MACRO_MODELS)) $(TB_KIT_MODELS) $(addprefix $(2)/,$(TB_FILES)) > $$@

$(ECO_BENCH)/$(1)/verilator/obj/$(TB_TOP): $(ECO_BENCH)/$(1)/sources.f
	@mkdir -p $(ECO_BENCH)/$(1)/verilator
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -CFLAGS $(TB_OPT) -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-SPECIFYIGN --top-module $(TB_TOP) -Mdir $(ECO_BENCH)/$(1)/verilator/obj -o $(TB_TOP) \
	  -f $(ECO_BENCH)/$(1)/sources.f > $(ECO_BENCH)/$(1)/verilator/build.log 2>&1 \
	  || (tail -20 $(ECO_BENCH)/$(1)/verilator/build.log; false)

.PHONY: eco-bench-$(1)-runs
eco-bench-$(1)-runs: $(ECO_BENCH)/$(1)/verilator/obj/$(TB_TOP) $(ECO_BENCH)/$(1)/sources.f tb-simulator
	@mkdir -p $(ECO_BENCH)/$(1)/sim
	@rm -f $(call eco_bench_logs,$(1),verilator) $(call eco_bench_logs,$(1),sim)
	@for run in $(ECO_BENCH_RUNS); do \
	  start=$$$$(date +%s%N); \
	  timeout $(TB_TIMEOUT) $(ECO_BENCH)/$(1)/verilator/obj/$(TB_TOP) +test=$$$$run +period_ns=$(TB_PERIOD) \
	    > $(ECO_BENCH)/$(1)/verilator/$$$$run.log 2>&1; \
	  printf 'verilator    %-22s %6d ms\n' $$$$run $$$$(( ($$$$(date +%s%N) - start) / 1000000 )); \
	done
	$(foreach run,$(ECO_BENCH_RUNS),$(call simulate,$(TB_TOP),-f $(ECO_BENCH)/$(1)/sources.f $(call tb_plusargs,$(run)),$(ECO_BENCH)/$(1)/sim/$(run).log) ; ) true
endef

$(eval $(call eco_bench_run,rev2,$(ECO)/src))
$(eval $(call eco_bench_run,rev1,$(ECO)/rev1))

# $(call eco_bench_refuted,simulator,log,message): the run must end in BENCH FAIL and print the message
eco_bench_refuted = \
  if [ ! -f $(2) ]; then \
    failed=$$((failed + 1)); printf '%-12s %-22s NO LOG\n' $(1) $(basename $(notdir $(2))); \
  elif [ "$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -1)" = "BENCH PASS" ] || ! grep -q 'BENCH FAIL' $(2); then \
    failed=$$((failed + 1)); printf '%-12s %-22s PASSED, but must fail on revision 1\n' $(1) $(basename $(notdir $(2))); \
  elif ! grep -q '$(3)' $(2); then \
    failed=$$((failed + 1)); printf '%-12s %-22s FAIL without "%s"\n' $(1) $(basename $(notdir $(2))) '$(3)'; \
  else \
    printf '%-12s %-22s FAIL as it must: %s\n' $(1) $(basename $(notdir $(2))) "$$(grep -m1 '$(3)' $(2) | cut -c1-110)"; \
  fi;

eco-bench: eco-src eco-bench-rev2-runs
	@$(call tb_judge,verilator,$(call eco_bench_logs,rev2,verilator)); verilator=$$?; \
	$(call tb_judge,simulator,$(call eco_bench_logs,rev2,sim)); simulator=$$?; \
	[ $$verilator -eq 0 ] && [ $$simulator -eq 0 ]

eco-bench-rev1: eco-rev1-src eco-bench-rev1-runs
	@failed=0; \
	$(foreach run,$(ECO_BENCH_RUNS),$(foreach tool,verilator sim,\
	  $(call eco_bench_refuted,$(tool),$(ECO_BENCH)/rev1/$(tool)/$(run).log,$(ECO_REV1_MESSAGE_$(run))))) \
	echo "revision 1 under the revision 2 bench: $$failed of 4 runs did not fail as they must"; \
	[ $$failed -eq 0 ]
