# the revision 3 bench: its transform, errors and apb runs in Verilator and in the simulator and the
# unit benches of the mover and the descriptor queue, on revision 3 (rev3-bench, which must pass) and on
# revision 2 (rev3-bench-rev2, on which every new case must fail with its line of eco/rev3/rev2_failures.txt)

REV3_BENCH := $(REV3)/bench
REV3_BENCH_RUNS := transform errors apb
REV3_FAILURES := eco/rev3/rev2_failures.txt

.PHONY: rev3-bench rev3-bench-rev2

rev3_bench_logs = $(foreach run,$(REV3_BENCH_RUNS),$(REV3_BENCH)/$(1)/$(2)/$(run).log)

# $(call rev3_bench_run,name,copy): sources, Verilator build and the runs of one copy
define rev3_bench_run
$(REV3_BENCH)/$(1)/sources.f: $(2)/design.json eco/rev3/bench.mk tb/tb.mk
	@mkdir -p $$(@D)
	@printf '%s\n' $$$$(python3 -c "import json; print(' '.join(json.load(open('$(2)/design.json'))['files']))") \
	  $(addprefix $(2)/,$(TB_MACRO_MODELS)) $(TB_KIT_MODELS) $(addprefix $(2)/,$(TB_FILES)) > $$@

$(REV3_BENCH)/$(1)/verilator/obj/$(TB_TOP): $(REV3_BENCH)/$(1)/sources.f
	@mkdir -p $(REV3_BENCH)/$(1)/verilator
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -CFLAGS $(TB_OPT) -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-SPECIFYIGN --top-module $(TB_TOP) -Mdir $(REV3_BENCH)/$(1)/verilator/obj -o $(TB_TOP) \
	  -f $(REV3_BENCH)/$(1)/sources.f > $(REV3_BENCH)/$(1)/verilator/build.log 2>&1 \
	  || (tail -20 $(REV3_BENCH)/$(1)/verilator/build.log; false)

.PHONY: rev3-bench-$(1)-runs
rev3-bench-$(1)-runs: $(REV3_BENCH)/$(1)/verilator/obj/$(TB_TOP) $(REV3_BENCH)/$(1)/sources.f tb-simulator
	@mkdir -p $(REV3_BENCH)/$(1)/sim
	@rm -f $(call rev3_bench_logs,$(1),verilator) $(call rev3_bench_logs,$(1),sim)
	@for run in $(REV3_BENCH_RUNS); do \
	  start=$$$$(date +%s%N); \
	  timeout $(TB_TIMEOUT) $(REV3_BENCH)/$(1)/verilator/obj/$(TB_TOP) +test=$$$$run +period_ns=$(TB_PERIOD) \
	    > $(REV3_BENCH)/$(1)/verilator/$$$$run.log 2>&1; \
	  printf 'verilator    %-22s %6d ms\n' $$$$run $$$$(( ($$$$(date +%s%N) - start) / 1000000 )); \
	done
	$(foreach run,$(REV3_BENCH_RUNS),$(call simulate,$(TB_TOP),-f $(REV3_BENCH)/$(1)/sources.f $(call tb_plusargs,$(run)),$(REV3_BENCH)/$(1)/sim/$(run).log) ; ) true
endef

$(eval $(call rev3_bench_run,rev3,$(REV3)/src))
$(eval $(call rev3_bench_run,rev2,$(REV3)/rev2))

$(REV3_BENCH)/rev3/sources.f: $(REV3)/src/design.json
$(REV3_BENCH)/rev2/sources.f: $(REV3)/rev2/design.json

rev3-bench: rev3-src
	@status=0; $(MAKE) --no-print-directory rev3-bench-rev3-runs || status=1; \
	$(call tb_judge,verilator,$(call rev3_bench_logs,rev3,verilator)) || status=1; \
	$(call tb_judge,simulator,$(call rev3_bench_logs,rev3,sim)) || status=1; \
	$(MAKE) --no-print-directory rev3-mover-test || status=1; \
	$(MAKE) --no-print-directory rev3-queue-test || status=1; \
	exit $$status

# Each line of the failures file names a log and a line that the log must hold; a run must also end in
# BENCH FAIL, and a unit bench in its FAIL line.
rev3-bench-rev2: rev3-rev2-src
	@$(MAKE) --no-print-directory rev3-bench-rev2-runs rev3-mover-test-on-rev2 rev3-queue-test-on-rev2 || true
	@failed=0; cases=0; \
	for run in $(REV3_BENCH_RUNS); do for tool in verilator sim; do \
	  log=$(REV3_BENCH)/rev2/$$tool/$$run.log; \
	  if [ ! -f $$log ]; then failed=$$((failed + 1)); printf '%-12s %-10s NO LOG\n' $$tool $$run; \
	  elif [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] || ! grep -q '^BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); printf '%-12s %-10s PASSED, but must fail on revision 2\n' $$tool $$run; fi; \
	done; done; \
	for bench in mover queue; do \
	  log=$(MOVER_BUILD)/rev3-rev2/mover-test.log; [ $$bench = queue ] && log=$(QUEUE_BUILD)/rev3-rev2/queue-test.log; \
	  if [ ! -f $$log ]; then failed=$$((failed + 1)); printf '%-12s NO LOG\n' $$bench; \
	  elif grep -q '^PASS' $$log || ! grep -q "^FAIL $${bench}_tb" $$log; then \
	    failed=$$((failed + 1)); printf '%-12s PASSED, but must fail on revision 2\n' $$bench; fi; \
	done; \
	while IFS='	' read -r key message; do \
	  case "$$key" in ''|'#'*) continue ;; esac; \
	  case $$key in \
	    mover) logs=$(MOVER_BUILD)/rev3-rev2/mover-test.log ;; \
	    queue) logs=$(QUEUE_BUILD)/rev3-rev2/queue-test.log ;; \
	    *) logs="$(REV3_BENCH)/rev2/verilator/$$key.log $(REV3_BENCH)/rev2/sim/$$key.log" ;; \
	  esac; \
	  for log in $$logs; do \
	    cases=$$((cases + 1)); where=$$(basename $$(dirname $$log))/$$(basename $$log .log); \
	    if grep -q -F -- "$$message" $$log 2>/dev/null; then \
	      printf '%-22s FAIL as it must: %s\n' $$where "$$message"; \
	    else \
	      failed=$$((failed + 1)); printf '%-22s MISSING: %s\n' $$where "$$message"; \
	    fi; \
	  done; \
	done < $(REV3_FAILURES); \
	echo "revision 2 under the revision 3 benches: $$cases expected lines, $$failed missing or runs that passed"; \
	[ $$cases -gt 0 ] && [ $$failed -eq 0 ]
