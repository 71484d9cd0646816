source flow/scripts/setup.tcl
set corner $::env(CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

read_db $build_dir/5_place.odb

# The timing view counts the driving cell of the clock port into every arc, so it is written
# from a copy of the constraints without set_driving_cell.
set in [open $::env(FLOW_SDC)]
set text [read $in]
close $in
regsub -all {\\\n} $text { } text
set sdc $abstract_dir/hopacq_corr_$corner.sdc
set out [open $sdc w]
puts $out [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
close $out

read_sdc $sdc
source $::env(RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name hopacq_corr_$corner -cell_name hopacq_corr $abstract_dir/hopacq_corr_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/hopacq_corr.lef
}
