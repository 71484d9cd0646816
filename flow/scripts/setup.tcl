set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)/$level
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

source $::env(TECH_DIR)/cells.tcl
source flow/$level/settings.tcl
source flow/scripts/measure.tcl
source flow/scripts/report.tcl

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
