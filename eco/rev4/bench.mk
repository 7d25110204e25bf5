# the revision 4 bench: the runs that hold the new cases, in Verilator and in the simulator, on revision 4
# (rev4-bench, which must pass) and on revision 3 (rev4-bench-rev3, on which every new case must fail with
# its line of eco/rev4/rev3_failures.txt); rev4-bench-all-verilator runs all twelve runs on revision 4

REV4_BENCH := $(REV4)/bench
REV4_BENCH_RUNS := errors noc_reset mem_reset
REV4_FAILURES := eco/rev4/rev3_failures.txt

.PHONY: rev4-bench rev4-bench-rev3 rev4-bench-all-verilator

rev4_bench_logs = $(foreach run,$(3),$(REV4_BENCH)/$(1)/$(2)/$(call tb_name,$(run)).log)

# $(call rev4_bench_run,name,copy): sources, Verilator build and the runs of one copy
define rev4_bench_run
$(REV4_BENCH)/$(1)/sources.f: $(2)/design.json eco/rev4/bench.mk tb/tb.mk
	@mkdir -p $$(@D)
	@printf '%s\n' $$$$(python3 -c "import json; print(' '.join(json.load(open('$(2)/design.json'))['files']))") \
	  $(addprefix $(2)/,$(TB_MACRO_MODELS)) $(TB_KIT_MODELS) $(addprefix $(2)/,$(TB_FILES)) > $$@

$(REV4_BENCH)/$(1)/verilator/obj/$(TB_TOP): $(REV4_BENCH)/$(1)/sources.f
	@mkdir -p $(REV4_BENCH)/$(1)/verilator
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -CFLAGS $(TB_OPT) -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-SPECIFYIGN --top-module $(TB_TOP) -Mdir $(REV4_BENCH)/$(1)/verilator/obj -o $(TB_TOP) \
	  -f $(REV4_BENCH)/$(1)/sources.f > $(REV4_BENCH)/$(1)/verilator/build.log 2>&1 \
	  || (tail -20 $(REV4_BENCH)/$(1)/verilator/build.log; false)

.PHONY: rev4-bench-$(1)-verilator rev4-bench-$(1)-sim
rev4-bench-$(1)-verilator: $(REV4_BENCH)/$(1)/verilator/obj/$(TB_TOP)
	@rm -f $(call rev4_bench_logs,$(1),verilator,$(REV4_BENCH_RUNS))
	@for run in $(REV4_BENCH_RUNS); do \
	  start=$$$$(date +%s%N); \
	  timeout $(TB_TIMEOUT) $(REV4_BENCH)/$(1)/verilator/obj/$(TB_TOP) +test=$$$$run +period_ns=$(TB_PERIOD) \
	    > $(REV4_BENCH)/$(1)/verilator/$$$$run.log 2>&1; \
	  printf 'verilator    %-22s %6d ms\n' $$$$run $$$$(( ($$$$(date +%s%N) - start) / 1000000 )); \
	done

rev4-bench-$(1)-sim: $(REV4_BENCH)/$(1)/sources.f tb-simulator
	@mkdir -p $(REV4_BENCH)/$(1)/sim
	@rm -f $(call rev4_bench_logs,$(1),sim,$(REV4_BENCH_RUNS))
	$(foreach run,$(REV4_BENCH_RUNS),$(call simulate,$(TB_TOP),-f $(REV4_BENCH)/$(1)/sources.f $(call tb_plusargs,$(run)),$(REV4_BENCH)/$(1)/sim/$(run).log) ; ) true
endef

$(eval $(call rev4_bench_run,rev4,$(REV4)/src))
$(eval $(call rev4_bench_run,rev3,$(REV4)/rev3))

$(REV4_BENCH)/rev4/sources.f: $(REV4)/src/design.json
$(REV4_BENCH)/rev3/sources.f: $(REV4)/rev3/design.json

rev4-bench: rev4-src
	@status=0; $(MAKE) --no-print-directory rev4-bench-rev4-verilator rev4-bench-rev4-sim || status=1; \
	$(call tb_judge,verilator,$(call rev4_bench_logs,rev4,verilator,$(REV4_BENCH_RUNS))) || status=1; \
	$(call tb_judge,simulator,$(call rev4_bench_logs,rev4,sim,$(REV4_BENCH_RUNS))) || status=1; \
	exit $$status

# Each line of the failures file names a run and a line that its log must hold in both simulators; each
# run must also end in BENCH FAIL.
rev4-bench-rev3: rev4-rev3-src
	@$(MAKE) --no-print-directory rev4-bench-rev3-verilator rev4-bench-rev3-sim || true
	@failed=0; cases=0; \
	for run in $(REV4_BENCH_RUNS); do for tool in verilator sim; do \
	  log=$(REV4_BENCH)/rev3/$$tool/$$run.log; \
	  if [ ! -f $$log ]; then failed=$$((failed + 1)); printf '%-12s %-10s NO LOG\n' $$tool $$run; \
	  elif [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] || ! grep -q '^BENCH FAIL' $$log; then \
	    failed=$$((failed + 1)); printf '%-12s %-10s PASSED, but must fail on revision 3\n' $$tool $$run; fi; \
	done; done; \
	while IFS='	' read -r key message; do \
	  case "$$key" in ''|'#'*) continue ;; esac; \
	  for log in $(REV4_BENCH)/rev3/verilator/$$key.log $(REV4_BENCH)/rev3/sim/$$key.log; do \
	    cases=$$((cases + 1)); where=$$(basename $$(dirname $$log))/$$(basename $$log .log); \
	    if grep -q -F -- "$$message" $$log 2>/dev/null; then \
	      printf '%-22s FAIL as it must: %s\n' $$where "$$message"; \
	    else \
	      failed=$$((failed + 1)); printf '%-22s MISSING: %s\n' $$where "$$message"; \
	    fi; \
	  done; \
	done < $(REV4_FAILURES); \
	echo "revision 3 under the revision 4 bench: $$cases expected lines, $$failed missing or runs that passed"; \
	[ $$cases -gt 0 ] && [ $$failed -eq 0 ]

# all twelve runs of the bench in Verilator on revision 4
rev4-bench-all-verilator: rev4-src $(REV4_BENCH)/rev4/verilator/obj/$(TB_TOP)
	@mkdir -p $(REV4_BENCH)/rev4/all
	@for run in $(TB_RUNS); do \
	  name=$$(echo $$run | tr '=,' '__'); \
	  args="+test=$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD)"; \
	  start=$$(date +%s%N); \
	  timeout $(TB_TIMEOUT) $(REV4_BENCH)/rev4/verilator/obj/$(TB_TOP) $$args > $(REV4_BENCH)/rev4/all/$$name.log 2>&1; \
	  printf 'verilator    %-22s %6d ms\n' $$name $$(( ($$(date +%s%N) - start) / 1000000 )); \
	done
	@$(call tb_judge,verilator,$(foreach run,$(TB_RUNS),$(REV4_BENCH)/rev4/all/$(call tb_name,$(run)).log))
