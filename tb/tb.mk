# block testbench: twelve runs in Verilator and in the simulator
# the simulator is started only through the macros of the tools make include:
# $(call simulate,top,arguments,log) and $(call simulate_random_start,top,arguments,log,seed,module)

TB_BUILD := build/tb
TB_TOP := mgw_tb
TB_PERIOD := 0.888
TB_THREADS := 2
TB_OPT ?= -O0
TB_TIMEOUT := 600

TB_FILES := tb/mgw_ref.sv tb/mgw_tb_scoreboard.sv tb/mgw_tb_router.sv tb/mgw_tb_axi.sv tb/mgw_tb_apb.sv tb/mgw_tb.sv
TB_MACRO_MODELS := tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x128.sv
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_KIT_MODELS := $(TB_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(TB_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v

# the RTL in the order of design.json, else packages first
TB_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(TB_RTL)),)
TB_RTL := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
TB_SOURCES := $(TB_RTL) $(TB_MACRO_MODELS) $(TB_KIT_MODELS) $(TB_FILES)

# runs: a comma separates the plusargs of one run
TB_RUNS := workload idle latency random,seed=1 random,seed=2 noc_reset mem_reset apb_reset errors backpressure apb \
           transform
TB_RESET_RUNS := noc_reset mem_reset apb_reset
TB_RANDOM_STARTS := 1 2 3
TB_XCHECK_RUN := idle,idle_cycles=500,xcheck

tb_comma := ,
tb_plusargs = $(patsubst %,+%,$(subst $(tb_comma), ,test=$(1))) +period_ns=$(TB_PERIOD)
tb_name = $(subst $(tb_comma),_,$(subst =,_,$(1)))
tb_logs = $(foreach run,$(2),$(TB_BUILD)/$(1)/$(call tb_name,$(run)).log)

# a run passes when the bench's last verdict is BENCH PASS and nothing failed or crashed
tb_judge = pass=0; failed=0; \
  for log in $(2); do \
    name=$$(basename $$log .log); \
    figures=$$(grep -h '^FIGURE' $$log 2>/dev/null | cut -d' ' -f2- | tr '\n' ' '); \
    if [ -f $$log ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
       && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|Segmentation|^ERROR' $$log; then \
      pass=$$((pass + 1)); printf '%-12s %-22s PASS  %s\n' $(1) $$name "$$figures"; \
    else \
      failed=$$((failed + 1)); \
      printf '%-12s %-22s FAIL  %s\n' $(1) $$name "$$(grep -m1 -h -E 'BENCH FAIL|%Error|^ERROR' $$log 2>/dev/null | cut -c1-100)"; \
    fi; \
  done; \
  echo "$(1): $$pass passed, $$failed failed"; \
  [ $$failed -eq 0 ]

.PHONY: test test-verilator test-sim test-random-start xcheck tb-build tb-run-verilator tb-run-sim tb-simulator

test: tb-run-verilator tb-run-sim
	@$(call tb_judge,verilator,$(call tb_logs,verilator,$(TB_RUNS))); verilator=$$?; \
	$(call tb_judge,simulator,$(call tb_logs,sim,$(TB_RUNS))); simulator=$$?; \
	[ $$verilator -eq 0 ] && [ $$simulator -eq 0 ]

test-verilator: tb-run-verilator
	@$(call tb_judge,verilator,$(call tb_logs,verilator,$(TB_RUNS)))

test-sim: tb-run-sim
	@$(call tb_judge,simulator,$(call tb_logs,sim,$(TB_RUNS)))

# Verilator
$(TB_BUILD)/verilator/obj/$(TB_TOP): $(TB_SOURCES) tb/tb.mk
	@mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -j $(TB_THREADS) --timescale 1ns/1ps -CFLAGS $(TB_OPT) -Wno-fatal -Wno-lint \
	  -Wno-style -Wno-SPECIFYIGN --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator/obj -o $(TB_TOP) \
	  $(TB_SOURCES) > $(TB_BUILD)/verilator/build.log 2>&1 || (tail -20 $(TB_BUILD)/verilator/build.log; false)

tb-build: $(TB_BUILD)/verilator/obj/$(TB_TOP)

tb-run-verilator: $(TB_BUILD)/verilator/obj/$(TB_TOP)
	@total=0; for run in $(TB_RUNS); do \
	  name=$$(echo $$run | tr '=,' '__'); \
	  args="+test=$$(echo $$run | sed 's/,/ +/g') +period_ns=$(TB_PERIOD)"; \
	  start=$$(date +%s%N); \
	  timeout $(TB_TIMEOUT) $(TB_BUILD)/verilator/obj/$(TB_TOP) $$args > $(TB_BUILD)/verilator/$$name.log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + took)); \
	  printf 'verilator    %-22s %6d ms\n' $$name $$took; \
	done; echo "verilator: twelve runs took $$total ms together"

# simulator, four states
tb-simulator:
	$(if $(value simulate),,$(error the tools make include defines no simulate macro))

$(TB_BUILD)/sources.f: $(TB_SOURCES) tb/tb.mk
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_SOURCES) > $@

tb-run-sim: tb-simulator $(TB_BUILD)/sources.f
	@mkdir -p $(TB_BUILD)/sim
	$(foreach run,$(TB_RUNS),$(call simulate,$(TB_TOP),-f $(TB_BUILD)/sources.f $(call tb_plusargs,$(run)),$(TB_BUILD)/sim/$(call tb_name,$(run)).log) ; ) true

# reset runs from random start states of the design
test-random-start: $(TB_BUILD)/sources.f
	$(if $(value simulate_random_start),,$(error the tools make include defines no simulate_random_start macro))
	@mkdir -p $(TB_BUILD)/random_start
	$(foreach run,$(TB_RESET_RUNS),$(foreach start,$(TB_RANDOM_STARTS),$(call simulate_random_start,$(TB_TOP),-f $(TB_BUILD)/sources.f $(call tb_plusargs,$(run)),$(TB_BUILD)/random_start/$(run)_$(start).log,$(start),mgw) ; )) true
	@$(call tb_judge,start,$(foreach run,$(TB_RESET_RUNS),$(foreach start,$(TB_RANDOM_STARTS),$(TB_BUILD)/random_start/$(run)_$(start).log)))

# a short four-state run: no control output may be unknown once the resets are over
xcheck: tb-simulator $(TB_BUILD)/sources.f
	@mkdir -p $(TB_BUILD)/xcheck
	$(call simulate,$(TB_TOP),-f $(TB_BUILD)/sources.f $(call tb_plusargs,$(TB_XCHECK_RUN)),$(TB_BUILD)/xcheck/xcheck.log) ; true
	@grep -m5 'unknown' $(TB_BUILD)/xcheck/xcheck.log || true
	@$(call tb_judge,xcheck,$(TB_BUILD)/xcheck/xcheck.log)
