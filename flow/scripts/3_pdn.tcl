set started [clock seconds]
source flow/scripts/setup.tcl

read_db $build_dir/2_floorplan.odb
source flow/scripts/timing.tcl

source flow/$level/pdn.tcl
pdngen
foreach net {VDD VSS} {
    file delete $build_dir/reports/3_pdn_$net.rpt
    check_power_grid -net $net -floorplanning -error_file $build_dir/reports/3_pdn_$net.rpt
}

save_stage 3_pdn
stage_report 3_pdn $started
