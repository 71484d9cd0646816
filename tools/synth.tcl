# settings come from the environment that tools/tools.mk sets
set start [clock milliseconds]
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

proc read_words {path} {
    set channel [open $path]
    set words [regexp -all -inline {\S+} [read $channel]]
    close $channel
    return $words
}

# libraries: slow standard cells first, since the first sets the units, macros last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
source $::env(LAYER_RC)

# cells
set_dont_use [read_words $::env(DONT_USE_FILE)]
lassign [read_words $::env(TIE_FILE)] high_cell high_pin low_cell low_pin
set_tie_cells -high [list $high_cell $high_pin] -low [list $low_cell $low_pin]

# registers stay as the RTL names them and never hold a complement, so that equivalence and the
# sign-off rtl check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
foreach module $::env(BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

synthesize -stages $out_dir/1_synth.stages
write_netlist $out_dir/1_synth.v
report_results > $out_dir/logs/1_synth.results
report_cell_usage > $out_dir/logs/1_synth.cells
report_checks -path_count 20 > $out_dir/logs/1_synth.timing

# cell count and mean cell area of the standard cells, macros and boxes apart
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {$area eq ""} { set area 0.0 }
    if {[string match sg13g2_* [get_property $cell ref_name]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    }
}
set registers [llength [all_registers -cells]]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set channel [open $out_dir/1_synth.stats w]
puts $channel "level $level"
puts $channel "cells $cells"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "mean_cell_area_um2 %.2f" [expr {$cells ? $cell_area / $cells : 0}]]
puts $channel "registers $registers"
puts $channel "macros $macros"
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "runtime_s %.0f" $seconds]
close $channel
