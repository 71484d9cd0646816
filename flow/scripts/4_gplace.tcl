set started [clock seconds]
source flow/scripts/setup.tcl

read_db $build_dir/3_pdn.odb
source flow/scripts/timing.tcl

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

save_stage 4_gplace
stage_report 4_gplace $started
