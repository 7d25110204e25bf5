# times in ps, capacitances in fF

# clocks
create_clock -name noc_clk -period 888 [get_ports noc_clk]
create_clock -name mem_clk -period 1000 [get_ports mem_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

set_clock_uncertainty -setup 27 [get_clocks noc_clk]
set_clock_uncertainty -setup 30 [get_clocks mem_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks {noc_clk mem_clk apb_clk}]

# functional mode: root muxes take the functional clocks and every gate follows its enable
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files and the staging store have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

# ports by interface
set noc_inputs [get_ports {noc_in_flit* noc_in_valid noc_out_credit}]
set noc_outputs [get_ports {noc_in_credit noc_out_flit* noc_out_valid}]
set axi_inputs [get_ports {axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set clock_ports [get_ports {noc_clk mem_clk apb_clk scan_clk}]
set reset_ports [get_ports {noc_rst_n mem_rst_n apb_rst_n}]
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $noc_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $axi_inputs $apb_inputs $clock_ports $reset_ports $scan_inputs]
set_load 4 $noc_outputs
set_load 10 [concat $axi_outputs $apb_outputs [get_ports scan_out*]]

# first synchronizer stages of one capturing clock, so that a bound on a crossing
# leaves the clock's own paths into the stage (its clear) timed
proc captured_by {clock pins} {
  set domain {}
  foreach pin [all_registers -clock $clock -data_pins] { dict set domain [get_full_name $pin] 1 }
  set found {}
  foreach pin $pins {
    if {[dict exists $domain [get_full_name $pin]]} { lappend found $pin }
  }
  return $found
}

# registers of one launching clock, by their clock pins
proc launched_by {clock pins} {
  set domain {}
  foreach pin [all_registers -clock $clock -clock_pins] { dict set domain [get_full_name $pin] 1 }
  set found {}
  foreach pin $pins {
    if {[dict exists $domain [get_full_name $pin]]} { lappend found $pin }
  }
  return $found
}

# budgets from the clock's mean arrival at the registers
source /opt/signoff/sdc.tcl

set noc_edge [at_mean_arrival noc_clk]
set_input_delay {*}$noc_edge -max 360 $noc_inputs
set_input_delay {*}$noc_edge -min 0 $noc_inputs
set_output_delay {*}$noc_edge -max 360 $noc_outputs
set_output_delay {*}$noc_edge -min 0 $noc_outputs

set mem_edge [at_mean_arrival mem_clk]
set_input_delay {*}$mem_edge -max 500 $axi_inputs
set_input_delay {*}$mem_edge -min 0 $axi_inputs
set_output_delay {*}$mem_edge -max 500 $axi_outputs
set_output_delay {*}$mem_edge -min 0 $axi_outputs

set apb_edge [at_mean_arrival apb_clk]
set_input_delay {*}$apb_edge -max 2500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# each scan port takes the clock of the chain that it serves
foreach port [get_ports scan_in*] {
  set ends [get_fanout -from $port -endpoints_only -flat]
  foreach clock {noc_clk mem_clk apb_clk} {
    if {[llength [captured_by $clock $ends]]} {
      set_input_delay {*}[at_mean_arrival $clock] -max 360 $port
      set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
    }
  }
}
foreach port [get_ports scan_out*] {
  set starts [get_fanin -to $port -startpoints_only -flat]
  foreach clock {noc_clk mem_clk apb_clk} {
    if {[llength [launched_by $clock $starts]]} {
      set_output_delay {*}[at_mean_arrival $clock] -max 360 $port
      set_output_delay {*}[at_mean_arrival $clock] -min 0 $port
    }
  }
}

# scan chains carry data only in shift mode, which mgw_shift.sdc times at scan_clk
set_false_path -from [get_ports scan_in*]
# scan outputs likewise
set_false_path -to [get_ports scan_out*]

# reset pins
# The resets are asynchronous at the pins and each enters only a two-stage reset
# synchronizer, so the pin is bounded instead of timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# no hold check on an asynchronous pin
set_false_path -hold -from $reset_ports

# gray pointers
# A pointer changes one bit per step, so a skew below one period of the capturing
# clock leaves the synchronized value either old or new.
set gray_stages [get_pins {*u_wr_sync.sync_stage1*/D *u_rd_sync.sync_stage1*/D}]
# mem to noc pointers, one noc_clk period
set_max_delay 888 -ignore_clock_latency -from [get_clocks mem_clk] -to [captured_by noc_clk $gray_stages]
# no hold check into a synchronizer
set_false_path -hold -from [get_clocks mem_clk] -to [captured_by noc_clk $gray_stages]
# noc to mem pointers, one mem_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks noc_clk] -to [captured_by mem_clk $gray_stages]
# no hold check into a synchronizer
set_false_path -hold -from [get_clocks noc_clk] -to [captured_by mem_clk $gray_stages]

# other synchronizers
# Levels and handshake toggles settle in a two-stage synchronizer, so each is only
# bounded to keep its wire short.
set level_stages [get_pins *sync_stage1*/D -filter "full_name !~ *u_wr_sync.* && full_name !~ *u_rd_sync.*"]
# noc to mem levels
set_max_delay 1000 -ignore_clock_latency -from [get_clocks noc_clk] -to [captured_by mem_clk $level_stages]
# no hold check into a synchronizer
set_false_path -hold -from [get_clocks noc_clk] -to [captured_by mem_clk $level_stages]
# mem to noc levels
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mem_clk] -to [captured_by noc_clk $level_stages]
# no hold check into a synchronizer
set_false_path -hold -from [get_clocks mem_clk] -to [captured_by noc_clk $level_stages]
# apb to noc levels
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [captured_by noc_clk $level_stages]
# no hold check into a synchronizer
set_false_path -hold -from [get_clocks apb_clk] -to [captured_by noc_clk $level_stages]
# apb to mem levels
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [captured_by mem_clk $level_stages]
# no hold check into a synchronizer
set_false_path -hold -from [get_clocks apb_clk] -to [captured_by mem_clk $level_stages]
# noc to apb levels
set_max_delay 1000 -ignore_clock_latency -from [get_clocks noc_clk] -to [captured_by apb_clk $level_stages]
# no hold check into a synchronizer
set_false_path -hold -from [get_clocks noc_clk] -to [captured_by apb_clk $level_stages]

# fifo words
# A word is read only after its write pointer has passed a synchronizer, so it has
# been stable for two capturing clocks; the bound keeps the read mux near the store.
set fifo_words [get_pins *.entry*/CLK]
# noc to mem words
set_max_delay 1000 -ignore_clock_latency -from [launched_by noc_clk $fifo_words] -to [get_clocks mem_clk]
# no hold check on a word that is held
set_false_path -hold -from [launched_by noc_clk $fifo_words] -to [get_clocks mem_clk]
# mem to noc words
set_max_delay 1000 -ignore_clock_latency -from [launched_by mem_clk $fifo_words] -to [get_clocks noc_clk]
# no hold check on a word that is held
set_false_path -hold -from [launched_by mem_clk $fifo_words] -to [get_clocks noc_clk]

# configuration words
# The noc copies load only once the request has passed a synchronizer, and the apb
# side holds the words until the acknowledge returns, so each word has been stable
# for two noc_clk periods; the bound keeps its wire short.
set config_words [get_pins {u_cfg_cdc.cfg_node_id*/D u_cfg_cdc.cfg_gate_force*/D u_cfg_cdc.cfg_apertures*/D u_cfg_cdc.drop_clear*/D u_cfg_cdc.err_clear*/D}]
# apb to noc words
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [captured_by noc_clk $config_words]
# no hold check on a word that is held
set_false_path -hold -from [get_clocks apb_clk] -to [captured_by noc_clk $config_words]

# status snapshots
# The snapshot is taken before the acknowledge is sent and read by the apb side only
# after the acknowledge has passed a synchronizer.
set status_words [get_pins u_cfg_cdc.snap_*/CLK]
# noc to apb words
set_max_delay 1000 -ignore_clock_latency -from [launched_by noc_clk $status_words] -to [get_clocks apb_clk]
# no hold check on a word that is held
set_false_path -hold -from [launched_by noc_clk $status_words] -to [get_clocks apb_clk]
