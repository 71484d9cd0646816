# supplies, SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, chip power on TopMetal2 straps across the whole die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 45.6 -offset 10.0 -spacing 20.6
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 20.0 -spacing 40.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: the straps land on their TopMetal1 pins
define_pdn_grid -macro -name partitions -cells hopacq_corr
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs, upright: Metal5 stripes cross their Metal4 pins
define_pdn_grid -macro -name srams -cells {RM_IHPSG13_.*} -grid_over_pg_pins
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.0 -spacing 7.88
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
