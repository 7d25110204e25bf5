READ_BUILD ?= build/read
READ_SOURCES = rtl/mgw_pkg.sv rtl/mgw_sync.sv rtl/mgw_reset_sync.sv rtl/mgw_reset_ctrl.sv \
  rtl/mgw_cdc_ptr.sv rtl/mgw_cdc_fifo.sv rtl/mgw_ram_2clk_64x64.sv tb/models/fakeregfile_64x64.sv \
  rtl/mgw_rd_side.sv rtl/mgw_rd_intake.sv rtl/mgw_rd_tags.sv rtl/mgw_rd_axi.sv rtl/mgw_rd_return.sv \
  rtl/mgw_rd_engine.sv tests/read/tb_read.sv

.PHONY: read-test
read-test:
	mkdir -p $(READ_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ps/1ps --top-module tb_read \
	  -Mdir $(READ_BUILD)/obj $(READ_SOURCES) > $(READ_BUILD)/build.log 2>&1 || (tail -30 $(READ_BUILD)/build.log; false)
	timeout 300 $(READ_BUILD)/obj/Vtb_read | tee $(READ_BUILD)/read.log
	grep -q '^PASS tb_read' $(READ_BUILD)/read.log
