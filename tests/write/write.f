rtl/mgw_pkg.sv
rtl/mgw_wr_pkg.sv
rtl/mgw_sync.sv
rtl/mgw_reset_sync.sv
rtl/mgw_cdc_ptr.sv
rtl/mgw_cdc_fifo.sv
rtl/mgw_reset_ctrl.sv
rtl/mgw_ram_2clk_64x64.sv
tb/models/fakeregfile_64x64.sv
rtl/mgw_wr_slots.sv
rtl/mgw_wr_axi.sv
rtl/mgw_wr_unit.sv
tests/write/tb_write.sv
