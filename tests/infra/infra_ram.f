rtl/mgw_ram_2clk_64x64.sv
rtl/mgw_ram_256x128.sv
tb/models/fakeregfile_64x64.sv
tb/models/fakeram_256x128.sv
tests/infra/tb_infra_ram.sv
