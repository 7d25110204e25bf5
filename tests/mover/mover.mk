MOVER_RTL := rtl/mgw_pkg.sv rtl/mgw_mv_skid.sv rtl/mgw_walker.sv rtl/mgw_xform.sv rtl/mgw_xform_e4m3.sv rtl/mgw_mv_queue.sv rtl/mgw_mv_source.sv rtl/mgw_mv_sink.sv rtl/mgw_mover.sv
MOVER_BUILD := build/mover

.PHONY: mover-test mover-lint

mover-test:
	mkdir -p $(MOVER_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module mover_tb -Mdir $(MOVER_BUILD)/obj $(MOVER_RTL) tests/mover/mover_tb.sv \
	  > $(MOVER_BUILD)/build.log 2>&1 || (tail -30 $(MOVER_BUILD)/build.log; false)
	timeout 300 $(MOVER_BUILD)/obj/Vmover_tb | tee $(MOVER_BUILD)/mover-test.log
	grep -q '^PASS mover_tb' $(MOVER_BUILD)/mover-test.log

mover-lint:
	verilator --lint-only -Wall --top-module mgw_mover $(MOVER_RTL)
