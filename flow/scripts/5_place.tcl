set started [clock seconds]
source flow/scripts/setup.tcl

read_db $build_dir/4_gplace.odb
source flow/scripts/timing.tcl
estimate_parasitics -placement

# one tie cell a load, next to it
repair_tie_fanout [join $tech_tie_low /]
repair_tie_fanout [join $tech_tie_high /]

buffer_ports

# the level's own moves after global placement
if {[file exists flow/$level/placement.tcl]} {
    source flow/$level/placement.tcl
}

# spares go in among legal cells, so that each cell is within reach where it will stand
detailed_placement
source flow/scripts/spares.tcl

repair_design
source flow/scripts/ties.tcl
share_macro_ties [ord::get_db_block] $macro_tie_fanout

# A setup repair on ideal clocks replaces the slew-driven buffer chains of long nets, so the
# worst paths left are those of logic depth and distance that the RTL has to mend.
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 5_place
stage_report 5_place $started

# worst paths for the RTL
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 > $build_dir/reports/5_place_setup.rpt
report_logic_depth_histogram -exclude_buffers -exclude_inverters > $build_dir/reports/5_place_depth.rpt
