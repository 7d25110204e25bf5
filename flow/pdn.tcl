# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, M7 straps as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, against pdngen's 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M5 M7}

# macros: their M4 supply stripes join the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Every M6 strap pair stays over the register files: M5 and M7 both run north to
# south, so M6 is the macros' only way from their M5 straps to the M7 pins. With
# every other pair taken out there, sign-off read 3.2% static drop on VDD and 3.6%
# on VSS at a return-buffer register file (run 007, against 3%); with every pair,
# the macros' own drop at the floorplan fell by about 40% (analyze_power_grid at SS
# with Liberty's default activity, run 008).
