WRITE_BUILD := build/write

.PHONY: write-test write-lint

# flops start from random values, so the bench also shows that reset clears every control register
write-test:
	mkdir -p $(WRITE_BUILD)
	verilator --binary --timing --build-jobs 2 --unroll-count 2 -Wno-fatal \
	  --x-assign unique --x-initial unique --top-module tb_write \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -Mdir $(WRITE_BUILD)/obj -f tests/write/write.f
	$(WRITE_BUILD)/obj/Vtb_write +verilator+rand+reset+2 +verilator+seed+7 | tee $(WRITE_BUILD)/tb_write.log
	grep -q '^PASS tb_write' $(WRITE_BUILD)/tb_write.log
	! grep -q '^FAIL' $(WRITE_BUILD)/tb_write.log

write-lint:
	verilator --lint-only -Wall --top-module mgw_wr_unit \
	  rtl/mgw_pkg.sv rtl/mgw_wr_pkg.sv rtl/mgw_sync.sv rtl/mgw_cdc_ptr.sv rtl/mgw_cdc_fifo.sv \
	  rtl/mgw_ram_2clk_64x64.sv tb/models/fakeregfile_64x64.sv \
	  rtl/mgw_wr_slots.sv rtl/mgw_wr_axi.sv rtl/mgw_wr_unit.sv
