# release 2.0: revision 2 with second-level clock gates, on release 1.0's outline
FLOW_HOOK := flow/base2/hook.tcl

# Synthesis runs twice: first with free gating, whose banks flow/base2/gate_rules.py
# judges by the plan's rules, then with the refused banks' registers excepted.
BASE2_GATES = SYNTH_GATE_CELL=ICGx2_ASAP7_75t_R SYNTH_GATE_MIN_BITS=8 SYNTH_GATE_MAX_BITS=32
BASE2_GATE_LEF = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeram_256x128.lef)
SYNTH_EXTRA := flow/base2/settings.mk flow/base2/gate_rules.py flow/eco_netlist.py flow/base2/release1_slack.tsv
SYNTH_ENV = $(BASE2_GATES) SYNTH_GATE_EXCEPT=$(BUILD)/synth_free/except.txt
SYNTH_PREPARE = @echo "synthesis with free gating"; mkdir -p $(BUILD)/synth_free; \
  SYNTH_OUT=$(BUILD)/synth_free SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL_LIST=$(BUILD)/synth/rtl.f \
  SYNTH_TOP=mgw SYNTH_SDC=$(FUNC_SDC) $(BASE2_GATES) $(call synthesize,$(BUILD)/logs/1_0_synth_free.log) \
    || { tail -20 $(BUILD)/logs/1_0_synth_free.log; exit 1; }; \
  $(PYTHON) flow/base2/gate_rules.py rules --netlist $(BUILD)/synth_free/mgw.v \
    --registers $(BUILD)/synth_free/registers.tsv --lef $(BASE2_GATE_LEF) --slack flow/base2/release1_slack.tsv \
    --out $(BUILD)/synth_free/except.txt --report $(BUILD)/reports/1_gate_rules.txt
SYNTH_FINISH = @$(PYTHON) flow/base2/gate_rules.py summary --netlist $(BUILD)/synth/mgw.v \
  --registers $(BUILD)/synth/registers.tsv --lef $(BASE2_GATE_LEF) --report $(BUILD)/reports/1_gates.txt

# hand-off views: the small text views are committed in views/base2, but for the
# abstract, which equals release 1.0's views/mgw.lef
VIEWS_COMMITTED_DIR := views/base2

# the placed design on release 1.0's outline starts near 50%
export CHECK_UTILIZATION := 0.45 0.64
