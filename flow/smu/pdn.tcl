# smu power grid: M1/M2 rails, straps on M5 to M9, supply pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.216 -pitch 10.8 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 10.8 -offset 1.08
# M8 and M9 carry only power, so they are covered to 59%: with straps 43.2 um apart, the spread of
# current from each bump over them alone cost more than the whole 3% budget (17.2% in run r05, an
# average drop of 11%). M7 straps every 10.8 um keep the path from M6 short, at 17% of M7's tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.6 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros are strapped over on M5, down to their M4 supply rails, at twice the core's density: each
# SRAM draws 3 to 4 mW through its own 17 to 33 um of width
define_pdn_grid -name macros -macro -cells $macro_cells -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.216 -pitch 2.7 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
