# reset runs of the revision 2 bench on a netlist, from random two-state start states

GATE_NETLIST ?= build/base2/1_synth.v
GATES_BUILD := build/gates-start
GATES_OUT = $(GATES_BUILD)/$(basename $(notdir $(GATE_NETLIST)))
GATES_RUNS = $(TB_RESET_RUNS)
GATES_SEEDS := 1 2 3

# bad case: region write gets no edge while noc_clk's domain is in reset. No register behind
# an inferred gate has a reset (no inferred enable depends on the reset flops), so the
# regional gate of the write slots is taken instead.
GATES_BAD_GATE := u_write_gate.u_icg
GATES_BAD_RESET := u_reset_ctrl.noc_rst_q
GATES_BAD_OUT = $(GATES_BUILD)/unreset_$(basename $(notdir $(GATE_NETLIST)))

gates_logs = $(foreach run,$(GATES_RUNS),$(foreach seed,$(GATES_SEEDS),$(1)/$(run)_$(seed).log))

# $(call gates_prepare,netlist,folder): netlist without physical cells, cell models, source list
define gates_prepare
@test -f $(1) || { echo "no netlist $(1)"; exit 1; }
@mkdir -p $(2)
@bench=$$(python3 -c "import json; print(' '.join(json.load(open('$(ECO)/src/design.json'))['bench']['files']))") \
  && python3 tests/gates/prepare_netlist.py --netlist $(1) --kit $(TB_CELLS) --models $$bench --out $(2) \
  && { echo $(2)/netlist.v; cat $(2)/models.f; printf '%s\n' $$bench tests/gates/start_probe.sv; } > $(2)/sources.f
endef

# $(call gates_run,folder,run,seed): one run, ended a little after the bench's first failure
gates_run = { log=$(1)/$(2)_$(3).log; \
  timeout $(TB_TIMEOUT) $(call simulate_gates_random_start,$(TB_TOP),-f $(1)/sources.f $(call tb_plusargs,$(2)),$$log,$(3),mgw) & \
  pid=$$!; \
  while kill -0 $$pid 2> /dev/null; do \
    if grep -q '^BENCH FAIL' $$log 2> /dev/null; then sleep 1; kill $$pid 2> /dev/null; fi; \
    sleep 2; \
  done; \
  wait $$pid || echo "ERROR: the simulator ended with status $$?" >> $$log; }

# $(call gates_simulate,folder): the seeds of one run side by side, one thread each
define gates_simulate
$(if $(value simulate_gates_random_start),,$(error the tools make include defines no simulate_gates_random_start macro))
@rm -f $(call gates_logs,$(1))
@$(foreach run,$(GATES_RUNS),start=$$(date +%s); \
  $(foreach seed,$(GATES_SEEDS),$(call gates_run,$(1),$(run),$(seed)) & ) wait; \
  echo "gates        $(run): $(words $(GATES_SEEDS)) seeds took $$(( $$(date +%s) - start )) s"; )
endef

# every run shows a start state of known values at the ports, and no two seeds of a run show the same one
gates_starts = failed=0; \
  for run in $(GATES_RUNS); do \
    states=$$(for seed in $(GATES_SEEDS); do grep -h -m1 '^START' $(1)/$${run}_$$seed.log 2>/dev/null || echo none; done); \
    if echo "$$states" | grep -q -v -E '^START( [0-9a-f]+)+$$'; then \
      failed=$$((failed + 1)); echo "start        $$run: a start state is missing or unknown"; \
    elif [ $$(echo "$$states" | sort -u | wc -l) -ne $(words $(GATES_SEEDS)) ]; then \
      failed=$$((failed + 1)); echo "start        $$run: two seeds started from the same state"; \
    else \
      echo "start        $$run: $(words $(GATES_SEEDS)) different start states, $$(echo "$$states" | cut -c7-30 | tr '\n' ' ')"; \
    fi; \
  done; \
  [ $$failed -eq 0 ]

.PHONY: test-random-start-gates test-random-start-gates-bad

test-random-start-gates: eco-src
	$(call gates_prepare,$(GATE_NETLIST),$(GATES_OUT))
	$(call gates_simulate,$(GATES_OUT))
	@$(call gates_starts,$(GATES_OUT)); starts=$$?; \
	$(call tb_judge,gates,$(call gates_logs,$(GATES_OUT))); judged=$$?; \
	[ $$starts -eq 0 ] && [ $$judged -eq 0 ]

# The runs must start from random states, and the bench must report a failure in
# at least one of them; a run that never started does not count as a failure.
test-random-start-gates-bad: eco-src
	@test -f $(GATE_NETLIST) || { echo "no netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(GATES_BAD_OUT)
	python3 tests/cases/gates_unreset_bank.py --netlist $(GATE_NETLIST) --gate '$(GATES_BAD_GATE)' \
	  --reset '$(GATES_BAD_RESET)' --out $(GATES_BAD_OUT)/unreset.v
	$(call gates_prepare,$(GATES_BAD_OUT)/unreset.v,$(GATES_BAD_OUT))
	$(call gates_simulate,$(GATES_BAD_OUT))
	@$(call gates_starts,$(GATES_BAD_OUT)) || { echo "gates bad: the runs did not all start"; exit 1; }
	@if ($(call tb_judge,gates-bad,$(call gates_logs,$(GATES_BAD_OUT)))); then \
	  echo 'gates bad: every run passed with $(GATES_BAD_GATE) off during reset'; exit 1; \
	elif ! grep -q '^BENCH FAIL' $(call gates_logs,$(GATES_BAD_OUT)); then \
	  echo "gates bad: the runs ended without a failure reported by the bench"; exit 1; \
	else \
	  echo "gates bad: the bench failed in $$(grep -l '^BENCH FAIL' $(call gates_logs,$(GATES_BAD_OUT)) | wc -l) of \
	$(words $(call gates_logs,$(GATES_BAD_OUT))) runs with $(GATES_BAD_GATE) off during reset, as it must"; \
	fi
