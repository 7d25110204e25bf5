set design_top mgw

# floorplan
set core_utilization 0.54
set core_aspect 1.5
set core_margin 1.08
set tap_distance 25
set macro_row_halo 1.08
set pin_face_track 0.048
set hold_buffer_room 2.0
set buffer_row_gap 4.32
set mem_side_width 12.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# scan
set scan_chains 16
set scan_balance 0.10
