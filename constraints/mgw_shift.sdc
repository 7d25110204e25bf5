# times in ps, capacitances in fF

# clock
# scan_clk reaches every register through the three root muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode: root muxes take scan_clk and every gate is forced on
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files and the staging store have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

# ports
set noc_inputs [get_ports {noc_in_flit* noc_in_valid noc_out_credit}]
set noc_outputs [get_ports {noc_in_credit noc_out_flit* noc_out_valid}]
set other_inputs [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot* scan_in*}]
set other_outputs [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready apb_prdata* apb_pready apb_pslverr scan_out*}]
set clock_ports [get_ports {noc_clk mem_clk apb_clk scan_clk}]
set reset_ports [get_ports {noc_rst_n mem_rst_n apb_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $noc_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $other_inputs $clock_ports $reset_ports [get_ports {scan_mode scan_en}]]
set_load 4 $noc_outputs
set_load 10 $other_outputs

# every timed port has the scan budget
source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 4000 [concat $noc_inputs $other_inputs]
set_input_delay {*}$scan_edge -min 0 [concat $noc_inputs $other_inputs]
set_output_delay {*}$scan_edge -max 4000 [concat $noc_outputs $other_outputs]
set_output_delay {*}$scan_edge -min 0 [concat $noc_outputs $other_outputs]

# reset pins
# The resets are asynchronous at the pins and each enters only a two-stage reset
# synchronizer, whose output scan_mode holds inactive, so the pin is bounded instead
# of timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# no hold check on an asynchronous pin
set_false_path -hold -from $reset_ports
