set started [clock seconds]
source flow/scripts/setup.tcl
source flow/scripts/corners.tcl

read_db $build_dir/8_eco.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

global_connect
save_stage 9_finish

# hand-off netlist, without fill
write_verilog -remove_cells [get_lib_cells $fill_cells] $build_dir/9_finish.v

# parasitics and final timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/9_finish.spef
read_corner_spefs $build_dir/9_finish.spef
stage_report 9_finish $started
corner_report 9_finish
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/9_finish_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/9_finish_hold.rpt
report_clock_skew -setup > $build_dir/reports/9_finish_skew.rpt
report_clock_skew -hold >> $build_dir/reports/9_finish_skew.rpt
