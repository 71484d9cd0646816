# supplies, SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, pins on TopMetal1 for the top's TopMetal2 straps
# The rails drop straight from TopMetal1. Core stripes on Metal5 would run parallel to the
# rails, which the grid generator rejects as unconnected channels, and Metal5 is the only
# signal layer over the banks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 45.6 -offset 10.0 -spacing 20.6 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# history banks, turned: TopMetal1 crosses their east-west Metal4 pins with stacked vias
define_pdn_grid -macro -name banks -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_pg_pins
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}

# dwell RAM, upright: Metal5 stripes cross its Metal4 pins
define_pdn_grid -macro -name dwell -cells RM_IHPSG13_1P_256x16_c2_bm_bist -grid_over_pg_pins
add_pdn_stripe -grid dwell -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.0 -spacing 7.88
add_pdn_connect -grid dwell -layers {Metal4 Metal5}
add_pdn_connect -grid dwell -layers {Metal5 TopMetal1}
