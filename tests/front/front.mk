FRONT_BUILD ?= build/front
FRONT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FRONT_SOURCES = rtl/mgw_pkg.sv rtl/mgw_sync.sv rtl/mgw_clock_gate.sv rtl/mgw_ram_256x128.sv \
  tb/models/fakeram_256x128.sv rtl/mgw_hub.sv rtl/mgw_stage.sv rtl/mgw_wake.sv rtl/mgw_apb.sv \
  rtl/mgw_cfg_cdc.sv tests/front/tb_front.sv

.PHONY: front-test
front-test:
	mkdir -p $(FRONT_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_front \
	  -Mdir $(FRONT_BUILD)/obj $(FRONT_SOURCES) $(FRONT_CELLS) > $(FRONT_BUILD)/build.log 2>&1 || (tail -30 $(FRONT_BUILD)/build.log; false)
	$(FRONT_BUILD)/obj/Vtb_front | tee $(FRONT_BUILD)/front.log
	grep -q '^PASS tb_front' $(FRONT_BUILD)/front.log
