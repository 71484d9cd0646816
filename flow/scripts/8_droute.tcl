set started [clock seconds]
source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/hooks.tcl

read_db $build_dir/7_groute.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill goes in before routing. Decap cells are left out because they break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

source flow/scripts/route_capacity.tcl
global_route
detailed_route -output_drc $build_dir/reports/8_droute_drc.rpt

# The router's own cure leaves some long wires on TopMetal1 over their antenna ratio. Each round
# takes the fill out, adds diodes, puts the fill back and routes the changed nets again.
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build_dir/reports/8_droute_drc.rpt
}

# checks
drt::check_drc -output_file $build_dir/reports/8_droute_check.rpt
set in [open $build_dir/reports/8_droute_check.rpt]
set violations [regexp -all -line {^violation type:} [read $in]]
close $in
set antenna_nets [check_antennas -report_file $build_dir/reports/8_droute_antenna.rpt]
set routed [design_is_routed -verbose]
set out [open $build_dir/reports/8_droute_route.rpt w]
puts $out "router violations $violations, antenna nets $antenna_nets, all nets routed [expr {$routed ? "yes" : "no"}]"
close $out
stage_hook route_checks 8_droute

save_stage 8_droute

# timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/8_droute.spef
read_spef $build_dir/8_droute.spef
stage_report 8_droute $started
corner_report 8_droute
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/8_droute_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/8_droute_hold.rpt
