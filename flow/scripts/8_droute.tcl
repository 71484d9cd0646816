set started [clock seconds]
source flow/scripts/setup.tcl
source flow/scripts/corners.tcl

read_db $build_dir/7_groute.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill goes in before routing. Decap cells are left out because they break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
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

# repair on extracted wires, which routes and extracts again after each round
repair_routed_timing -rounds 3 -setup_margin $setup_margin_route -hold_margin $hold_margin_route \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -cap_margin $cap_margin -slew_margin $slew_margin]
global_connect

detailed_route -check_only -output_drc $build_dir/reports/8_droute_check.rpt
set in [open $build_dir/reports/8_droute_check.rpt]
set violations [regexp -all -line {^violation type:} [read $in]]
close $in
check_antennas -report_file $build_dir/reports/8_droute_antenna.rpt
set faults [check_wiring]
set out [open $build_dir/reports/8_droute_route.rpt w]
puts $out "router violations $violations, wiring faults $faults"
close $out

save_stage 8_droute

# timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
stage_report 8_droute $started
corner_report 8_droute
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/8_droute_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/8_droute_hold.rpt
