include = "signoff/mgw.limits.toml"
name = "mgw-rev4"
design = "build/rev4/src/design.json"
# The clock audit times each of the 1,351 ports before and after the exceptions,
# which took more than 60 minutes a mode on 92,000 cells (run 007)
patience = 6

[[mode]]
name = "func"
sdc = ["constraints/mgw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgw_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL only declares the ports"

# ports that the interface specification leaves unused or fixed
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst"]
reason = "the AXI master issues only INCR bursts of 32-byte beats (interface specification: AxSIZE = 5, AxBURST = 1)"

[[allow]]
what = "constant_output"
names = ["apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a field above bit 20, and these bits of the ID value 0x4D475704 are zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word-aligned offsets (interface specification, registers)"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "PPROT is ignored (interface specification, registers)"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field lies above bit 15, and a write to a counter clears it whatever its data"

# clock-domain crossings, as the plan's crossing table has them
[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "mem_rst_n", "apb_rst_n"]
reason = "each reset pin is asynchronous and enters only its two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.noc_acknowledge", "u_cfg_cdc.unloaded", "u_reset_ctrl.mem_state", "u_reset_ctrl.noc_rst_q", "u_reset_ctrl.noc_state", "u_apb.request", "u_apb_reset_sync.reset_stage2"]
gated_by = ["u_reset_ctrl.noc_rst_q"]
reason = "handshake requests and acknowledges and reset states are levels held until the other side has seen them; the noc side's internal reset, itself from a reset synchronizer, clears its stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_write.u_free_fifo.u_ptr.rd_gray", "u_write.u_free_fifo.u_ptr.wr_gray", "u_write.u_cmd_fifo.u_ptr.rd_gray", "u_write.u_cmd_fifo.u_ptr.wr_gray", "u_write.u_bresp_fifo.u_ptr.rd_gray", "u_write.u_bresp_fifo.u_ptr.wr_gray", "u_read.u_buffer_ptr.rd_gray", "u_read.u_buffer_ptr.wr_gray", "u_read.u_ar_fifo.u_ptr.rd_gray", "u_read.u_ar_fifo.u_ptr.wr_gray"]
gated_by = ["u_reset_ctrl.noc_state", "u_reset_ctrl.mem_state"]
reason = "Gray pointers of the crossing FIFOs, one bit changing per step; the reset controller clears the stages only once both sides have stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.gate_force"]
to = ["u_cfg_cdc.u_mem_force_sync.sync_stage1"]
gated_by = ["u_reset_ctrl.mem_rst_q"]
reason = "gate override bits for the mem regions, static levels from the APB registers; the mem side's internal reset clears the stages"

[[crossing]]
scheme = "synchroniser"
from = ["mem_busy_status"]
to = ["u_cfg_cdc.u_busy_sync.sync_stage1"]
gated_by = ["u_reset_ctrl.noc_rst_q"]
reason = "mem-side busy status, one register per bit ahead of the synchronizer, read by software as a level; the noc side's internal reset clears the stages"

[[crossing]]
scheme = "qualified"
from = ["u_write.u_free_fifo.entry", "u_write.u_bresp_fifo.entry", "u_write.u_cmd_fifo.entry", "u_read.u_side.entry", "u_read.u_ar_fifo.entry"]
reason = "FIFO words are read only after their write pointer has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.clear_err", "u_apb.clear_drop", "u_apb.node_id", "u_apb.gate_force", "u_apb.aper_enable", "u_apb.aper_upper"]
to = ["u_cfg_cdc.err_clear", "u_cfg_cdc.drop_clear", "u_cfg_cdc.cfg_node_id", "u_cfg_cdc.cfg_gate_force", "u_cfg_cdc.cfg_apertures"]
reason = "configuration words are held by the APB side until the acknowledge returns and loaded once the request has passed the synchronizer; a request that stays up through a noc reset is acknowledged without a load (u_cfg_cdc.stale) and made again with the current words"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snap_busy", "u_cfg_cdc.snap_count", "u_cfg_cdc.snap_drop", "u_cfg_cdc.snap_err", "u_cfg_cdc.snap_full", "u_cfg_cdc.snap_mem_down"]
to = ["u_apb.read_data"]
reason = "status snapshots are taken before the acknowledge and read by the APB side after it has passed the synchronizer"

# IR drop fed where the top's M8 straps, every 20 um per rail pair, cross the block's
# M7 straps; the points are printed by flow/power_sources.tcl from the final layout
[power]
sources.VDD = [["M7", 148.880, 5.000], ["M7", 148.880, 25.000], ["M7", 148.880, 45.000], ["M7", 148.880, 65.000], ["M7", 148.880, 85.000], ["M7", 148.880, 105.000], ["M7", 148.880, 125.000], ["M7", 148.880, 145.000], ["M7", 148.880, 165.000], ["M7", 148.880, 185.000], ["M7", 148.880, 205.000], ["M7", 138.080, 5.000], ["M7", 138.080, 25.000], ["M7", 138.080, 45.000], ["M7", 138.080, 65.000], ["M7", 138.080, 85.000], ["M7", 138.080, 105.000], ["M7", 138.080, 125.000], ["M7", 138.080, 145.000], ["M7", 138.080, 165.000], ["M7", 138.080, 185.000], ["M7", 138.080, 205.000], ["M7", 127.280, 5.000], ["M7", 127.280, 25.000], ["M7", 127.280, 45.000], ["M7", 127.280, 65.000], ["M7", 127.280, 85.000], ["M7", 127.280, 105.000], ["M7", 127.280, 125.000], ["M7", 127.280, 145.000], ["M7", 127.280, 165.000], ["M7", 127.280, 185.000], ["M7", 127.280, 205.000], ["M7", 116.480, 5.000], ["M7", 116.480, 25.000], ["M7", 116.480, 45.000], ["M7", 116.480, 65.000], ["M7", 116.480, 85.000], ["M7", 116.480, 105.000], ["M7", 116.480, 125.000], ["M7", 116.480, 145.000], ["M7", 116.480, 165.000], ["M7", 116.480, 185.000], ["M7", 116.480, 205.000], ["M7", 105.680, 5.000], ["M7", 105.680, 25.000], ["M7", 105.680, 45.000], ["M7", 105.680, 65.000], ["M7", 105.680, 85.000], ["M7", 105.680, 105.000], ["M7", 105.680, 125.000], ["M7", 105.680, 145.000], ["M7", 105.680, 165.000], ["M7", 105.680, 185.000], ["M7", 105.680, 205.000], ["M7", 94.880, 5.000], ["M7", 94.880, 25.000], ["M7", 94.880, 45.000], ["M7", 94.880, 65.000], ["M7", 94.880, 85.000], ["M7", 94.880, 105.000], ["M7", 94.880, 125.000], ["M7", 94.880, 145.000], ["M7", 94.880, 165.000], ["M7", 94.880, 185.000], ["M7", 94.880, 205.000], ["M7", 84.080, 5.000], ["M7", 84.080, 25.000], ["M7", 84.080, 45.000], ["M7", 84.080, 65.000], ["M7", 84.080, 85.000], ["M7", 84.080, 105.000], ["M7", 84.080, 125.000], ["M7", 84.080, 145.000], ["M7", 84.080, 165.000], ["M7", 84.080, 185.000], ["M7", 84.080, 205.000], ["M7", 73.280, 5.000], ["M7", 73.280, 25.000], ["M7", 73.280, 45.000], ["M7", 73.280, 65.000], ["M7", 73.280, 85.000], ["M7", 73.280, 105.000], ["M7", 73.280, 125.000], ["M7", 73.280, 145.000], ["M7", 73.280, 165.000], ["M7", 73.280, 185.000], ["M7", 73.280, 205.000], ["M7", 62.480, 5.000], ["M7", 62.480, 25.000], ["M7", 62.480, 45.000], ["M7", 62.480, 65.000], ["M7", 62.480, 85.000], ["M7", 62.480, 105.000], ["M7", 62.480, 125.000], ["M7", 62.480, 145.000], ["M7", 62.480, 165.000], ["M7", 62.480, 185.000], ["M7", 62.480, 205.000], ["M7", 51.680, 5.000], ["M7", 51.680, 25.000], ["M7", 51.680, 45.000], ["M7", 51.680, 65.000], ["M7", 51.680, 85.000], ["M7", 51.680, 105.000], ["M7", 51.680, 125.000], ["M7", 51.680, 145.000], ["M7", 51.680, 165.000], ["M7", 51.680, 185.000], ["M7", 51.680, 205.000], ["M7", 40.880, 5.000], ["M7", 40.880, 25.000], ["M7", 40.880, 45.000], ["M7", 40.880, 65.000], ["M7", 40.880, 85.000], ["M7", 40.880, 105.000], ["M7", 40.880, 125.000], ["M7", 40.880, 145.000], ["M7", 40.880, 165.000], ["M7", 40.880, 185.000], ["M7", 40.880, 205.000], ["M7", 30.080, 5.000], ["M7", 30.080, 25.000], ["M7", 30.080, 45.000], ["M7", 30.080, 65.000], ["M7", 30.080, 85.000], ["M7", 30.080, 105.000], ["M7", 30.080, 125.000], ["M7", 30.080, 145.000], ["M7", 30.080, 165.000], ["M7", 30.080, 185.000], ["M7", 30.080, 205.000], ["M7", 19.280, 5.000], ["M7", 19.280, 25.000], ["M7", 19.280, 45.000], ["M7", 19.280, 65.000], ["M7", 19.280, 85.000], ["M7", 19.280, 105.000], ["M7", 19.280, 125.000], ["M7", 19.280, 145.000], ["M7", 19.280, 165.000], ["M7", 19.280, 185.000], ["M7", 19.280, 205.000], ["M7", 8.480, 5.000], ["M7", 8.480, 25.000], ["M7", 8.480, 45.000], ["M7", 8.480, 65.000], ["M7", 8.480, 85.000], ["M7", 8.480, 105.000], ["M7", 8.480, 125.000], ["M7", 8.480, 145.000], ["M7", 8.480, 165.000], ["M7", 8.480, 185.000], ["M7", 8.480, 205.000]]
sources.VSS = [["M7", 143.480, 15.000], ["M7", 143.480, 35.000], ["M7", 143.480, 55.000], ["M7", 143.480, 75.000], ["M7", 143.480, 95.000], ["M7", 143.480, 115.000], ["M7", 143.480, 135.000], ["M7", 143.480, 155.000], ["M7", 143.480, 175.000], ["M7", 143.480, 195.000], ["M7", 143.480, 215.000], ["M7", 132.680, 15.000], ["M7", 132.680, 35.000], ["M7", 132.680, 55.000], ["M7", 132.680, 75.000], ["M7", 132.680, 95.000], ["M7", 132.680, 115.000], ["M7", 132.680, 135.000], ["M7", 132.680, 155.000], ["M7", 132.680, 175.000], ["M7", 132.680, 195.000], ["M7", 132.680, 215.000], ["M7", 121.880, 15.000], ["M7", 121.880, 35.000], ["M7", 121.880, 55.000], ["M7", 121.880, 75.000], ["M7", 121.880, 95.000], ["M7", 121.880, 115.000], ["M7", 121.880, 135.000], ["M7", 121.880, 155.000], ["M7", 121.880, 175.000], ["M7", 121.880, 195.000], ["M7", 121.880, 215.000], ["M7", 111.080, 15.000], ["M7", 111.080, 35.000], ["M7", 111.080, 55.000], ["M7", 111.080, 75.000], ["M7", 111.080, 95.000], ["M7", 111.080, 115.000], ["M7", 111.080, 135.000], ["M7", 111.080, 155.000], ["M7", 111.080, 175.000], ["M7", 111.080, 195.000], ["M7", 111.080, 215.000], ["M7", 100.280, 15.000], ["M7", 100.280, 35.000], ["M7", 100.280, 55.000], ["M7", 100.280, 75.000], ["M7", 100.280, 95.000], ["M7", 100.280, 115.000], ["M7", 100.280, 135.000], ["M7", 100.280, 155.000], ["M7", 100.280, 175.000], ["M7", 100.280, 195.000], ["M7", 100.280, 215.000], ["M7", 89.480, 15.000], ["M7", 89.480, 35.000], ["M7", 89.480, 55.000], ["M7", 89.480, 75.000], ["M7", 89.480, 95.000], ["M7", 89.480, 115.000], ["M7", 89.480, 135.000], ["M7", 89.480, 155.000], ["M7", 89.480, 175.000], ["M7", 89.480, 195.000], ["M7", 89.480, 215.000], ["M7", 78.680, 15.000], ["M7", 78.680, 35.000], ["M7", 78.680, 55.000], ["M7", 78.680, 75.000], ["M7", 78.680, 95.000], ["M7", 78.680, 115.000], ["M7", 78.680, 135.000], ["M7", 78.680, 155.000], ["M7", 78.680, 175.000], ["M7", 78.680, 195.000], ["M7", 78.680, 215.000], ["M7", 67.880, 15.000], ["M7", 67.880, 35.000], ["M7", 67.880, 55.000], ["M7", 67.880, 75.000], ["M7", 67.880, 95.000], ["M7", 67.880, 115.000], ["M7", 67.880, 135.000], ["M7", 67.880, 155.000], ["M7", 67.880, 175.000], ["M7", 67.880, 195.000], ["M7", 67.880, 215.000], ["M7", 57.080, 15.000], ["M7", 57.080, 35.000], ["M7", 57.080, 55.000], ["M7", 57.080, 75.000], ["M7", 57.080, 95.000], ["M7", 57.080, 115.000], ["M7", 57.080, 135.000], ["M7", 57.080, 155.000], ["M7", 57.080, 175.000], ["M7", 57.080, 195.000], ["M7", 57.080, 215.000], ["M7", 46.280, 15.000], ["M7", 46.280, 35.000], ["M7", 46.280, 55.000], ["M7", 46.280, 75.000], ["M7", 46.280, 95.000], ["M7", 46.280, 115.000], ["M7", 46.280, 135.000], ["M7", 46.280, 155.000], ["M7", 46.280, 175.000], ["M7", 46.280, 195.000], ["M7", 46.280, 215.000], ["M7", 35.480, 15.000], ["M7", 35.480, 35.000], ["M7", 35.480, 55.000], ["M7", 35.480, 75.000], ["M7", 35.480, 95.000], ["M7", 35.480, 115.000], ["M7", 35.480, 135.000], ["M7", 35.480, 155.000], ["M7", 35.480, 175.000], ["M7", 35.480, 195.000], ["M7", 35.480, 215.000], ["M7", 24.680, 15.000], ["M7", 24.680, 35.000], ["M7", 24.680, 55.000], ["M7", 24.680, 75.000], ["M7", 24.680, 95.000], ["M7", 24.680, 115.000], ["M7", 24.680, 135.000], ["M7", 24.680, 155.000], ["M7", 24.680, 175.000], ["M7", 24.680, 195.000], ["M7", 24.680, 215.000], ["M7", 13.880, 15.000], ["M7", 13.880, 35.000], ["M7", 13.880, 55.000], ["M7", 13.880, 75.000], ["M7", 13.880, 95.000], ["M7", 13.880, 115.000], ["M7", 13.880, 135.000], ["M7", 13.880, 155.000], ["M7", 13.880, 175.000], ["M7", 13.880, 195.000], ["M7", 13.880, 215.000], ["M7", 3.080, 15.000], ["M7", 3.080, 35.000], ["M7", 3.080, 55.000], ["M7", 3.080, 75.000], ["M7", 3.080, 95.000], ["M7", 3.080, 115.000], ["M7", 3.080, 135.000], ["M7", 3.080, 155.000], ["M7", 3.080, 175.000], ["M7", 3.080, 195.000], ["M7", 3.080, 215.000]]

[files]
synth = "build/rev4/1_synth.v"
def = "build/rev4/6_final.def"
gds = "build/rev4/6_final.gds"

# static drop per rail at most 3% of the SS supply, 0.63 V (18.9 mV); the drop check's
# own bar is a share of the typical corner's 0.70 V, so the plan's limit stands here in mV
[[goal]]
figure = "ir_drop_mv"
max = 18.9

# release 2.2 keeps release 2.0.1's outline and pins, which are release 1.0's, so that it
# replaces both in the top; release 2.0.1's routed layout, which make rebuilds byte for
# byte, carries them
[frozen]
start = "build/base2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a drop-in replacement for releases 2.0.1 and 1.x: the abutting router meets the same pins on the same outline"

# the transform's scale byte of a pair with a read error: the mover bench of revision 4
# must fail on a copy whose revision 3 patch, under revision 4's, keeps the byte at 0x00
[[fault]]
name = "xform_error_scale_zero"
patch = "tests/faults/rev3_error_scale_zero.patch"
command = "make rev4-mover-test"
says = "scale byte 1 of the failed pair is 00, expected ff"

# read and transform latency as release 1.0 measured them
[[goal]]
figure = "bench_read_latency_cycles"
min = 9
max = 9

[[goal]]
figure = "bench_transform_latency_cycles"
min = 13
max = 13

# standard-cell power at the workload at most 20.5 mW, 15% below release 1.0's 24.15 mW;
# both are read from the power check's instance table (TT), to which the ten macros add
# 51.0 mW in either release (their Liberty power and the specification's 20 mW)
[[goal]]
figure = "power_mw"
max = 71.5

# hand-off views of release 2.2: the small text views are committed in views/rev4/,
# and make rev4-views writes them afresh into the build. The abstract must equal
# release 1.0's committed one.
[vars]
views = "build/rev4/views"

[[rebuilt]]
committed = "views/rev4/mgw_func.sdc"
built = "$views/mgw_func.sdc"

[[rebuilt]]
committed = "views/rev4/mgw_shift.sdc"
built = "$views/mgw_shift.sdc"

[[rebuilt]]
committed = "views/mgw.lef"
built = "$views/mgw.lef"

[[rebuilt]]
committed = "views/rev4/mgw_func_ss.lib"
built = "$views/mgw_func_ss.lib"

[[rebuilt]]
committed = "views/rev4/mgw_func_tt.lib"
built = "$views/mgw_func_tt.lib"

[[rebuilt]]
committed = "views/rev4/mgw_func_ff.lib"
built = "$views/mgw_func_ff.lib"

[[rebuilt]]
committed = "views/rev4/mgw_shift_ss.lib"
built = "$views/mgw_shift_ss.lib"

[[rebuilt]]
committed = "views/rev4/mgw_shift_ff.lib"
built = "$views/mgw_shift_ff.lib"

[[rebuilt]]
committed = "views/rev4/mgw_clock_tree.rpt"
built = "$views/mgw_clock_tree.rpt"
