rtl/mgw_sync.sv
rtl/mgw_reset_sync.sv
rtl/mgw_clock_gate.sv
rtl/mgw_clock_mux.sv
rtl/mgw_cdc_ptr.sv
rtl/mgw_cdc_fifo.sv
rtl/mgw_reset_ctrl.sv
rtl/mgw_ram_2clk_64x64.sv
tb/models/fakeregfile_64x64.sv
tests/infra/infra_clear_check.sv
tests/infra/tb_infra.sv
