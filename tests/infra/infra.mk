# unit tests of the crossings, the reset control and the memory models
# the four-state simulator runs through $(call simulate,top,arguments,log) from the tools make include

INFRA_BUILD ?= build/infra
INFRA_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
INFRA_KIT_MODELS = $(INFRA_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(INFRA_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v
INFRA_LIST ?= tests/infra/infra.f
INFRA_RAM_LIST ?= tests/infra/infra_ram.f
INFRA_VERILATOR := verilator --binary --timing -j 2 --timescale 1ps/1ps -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: infra-test infra-test-verilator infra-test-sim

infra-test: infra-test-verilator infra-test-sim

infra-test-verilator:
	rm -rf $(INFRA_BUILD)/verilator
	mkdir -p $(INFRA_BUILD)/verilator
	$(INFRA_VERILATOR) --top tb_infra -Mdir $(INFRA_BUILD)/verilator/cdc -o tb_infra -f $(INFRA_LIST) $(INFRA_KIT_MODELS) \
	  > $(INFRA_BUILD)/verilator/cdc_build.log 2>&1 || (tail -30 $(INFRA_BUILD)/verilator/cdc_build.log; false)
	timeout 300 $(INFRA_BUILD)/verilator/cdc/tb_infra > $(INFRA_BUILD)/verilator/cdc.log 2>&1 || (tail -30 $(INFRA_BUILD)/verilator/cdc.log; false)
	$(INFRA_VERILATOR) --top tb_infra_ram -Mdir $(INFRA_BUILD)/verilator/ram -o tb_infra_ram -f $(INFRA_RAM_LIST) \
	  > $(INFRA_BUILD)/verilator/ram_build.log 2>&1 || (tail -30 $(INFRA_BUILD)/verilator/ram_build.log; false)
	timeout 300 $(INFRA_BUILD)/verilator/ram/tb_infra_ram > $(INFRA_BUILD)/verilator/ram.log 2>&1 || (tail -30 $(INFRA_BUILD)/verilator/ram.log; false)
	grep -h -E '^(FIGURE|PASS|FAIL|ERROR)' $(INFRA_BUILD)/verilator/cdc.log $(INFRA_BUILD)/verilator/ram.log
	grep -q '^PASS tb_infra$$' $(INFRA_BUILD)/verilator/cdc.log
	grep -q '^PASS tb_infra_ram$$' $(INFRA_BUILD)/verilator/ram.log

infra-test-sim:
	$(if $(value simulate),,$(error simulate is not defined, include the tools make file))
	rm -rf $(INFRA_BUILD)/sim
	mkdir -p $(INFRA_BUILD)/sim
	timeout 300 $(call simulate,tb_infra,-f $(INFRA_LIST) $(INFRA_KIT_MODELS),$(INFRA_BUILD)/sim/cdc.log) || (tail -30 $(INFRA_BUILD)/sim/cdc.log; false)
	timeout 300 $(call simulate,tb_infra_ram,-f $(INFRA_RAM_LIST),$(INFRA_BUILD)/sim/ram.log) || (tail -30 $(INFRA_BUILD)/sim/ram.log; false)
	grep -h -E '^(FIGURE|PASS|FAIL|ERROR)' $(INFRA_BUILD)/sim/cdc.log $(INFRA_BUILD)/sim/ram.log
	grep -q '^PASS tb_infra$$' $(INFRA_BUILD)/sim/cdc.log
	grep -q '^PASS tb_infra_ram$$' $(INFRA_BUILD)/sim/ram.log
