source flow/scripts/setup.tcl
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $build_dir/9_finish.odb

# The timing view counts the driving cell of the clock port into every arc, so it is written
# from a copy of the constraints without set_driving_cell.
set in [open $::env(FLOW_SDC)]
set text [read $in]
close $in
regsub -all {\\\n} $text { } text
set sdc $views_dir/${level}_$corner.sdc
set out [open $sdc w]
puts $out [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
close $out

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/9_finish.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
