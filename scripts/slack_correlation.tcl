set stage $::env(CORRELATION_STAGE)
file mkdir [file dirname $::env(CORRELATION_OUT)]

foreach lib $::env(CORRELATION_LIBS) {
    read_liberty $lib
}

# Global routes are timed as the flow times them after repair, by the layer values alone. The
# final netlist is timed on sign-off's extraction instead.
proc load_parasitics {} {
    global stage
    if {$stage eq "groute"} {
        estimate_parasitics -global_routing
    } else {
        read_spef $::env(CORRELATION_SPEF)
    }
}
if {$stage eq "groute"} {
    read_db $::env(CORRELATION_DB)
    source $::env(CORRELATION_RC)
} elseif {$stage eq "final"} {
    read_verilog $::env(CORRELATION_NETLIST)
    if {![link_design -no_black_boxes $::env(LEVEL)]} {
        error "$::env(LEVEL) does not link from $::env(CORRELATION_NETLIST) and the Liberty given"
    }
} else {
    error "unknown stage $stage, give groute or final"
}
load_parasitics

# both stages under the same mode constraints, as sign-off applies them
set ::clock_tree_built 1
source $::env(CORRELATION_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
load_parasitics

# Each endpoint's worst path also gives where its time goes, in ns: the launch clock's arrival at
# the startpoint (- for a port that no clock path reaches), the data's arrival at the end and the
# capture clock's arrival, so that a difference between the stages can be split among them.
proc ns_or_none {seconds} {
    if {$seconds eq ""} {
        return "-"
    }
    format "%.6f" [expr {$seconds * 1e9}]
}

set out [open $::env(CORRELATION_OUT) w]
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [$end pin]]
    puts $out [format "slack\tmax\t%s\t%d\t%.6f\t%s\t%s" [$end check_role] [[$end pin] is_top_level_port] \
        [get_property $end slack] $pin [get_full_name [get_property $end startpoint]]]
    set clock_path [[$end path] start_path]
    set launch [expr {$clock_path eq "NULL" || $clock_path eq "" ? "" : [$clock_path arrival]}]
    puts $out [format "split\t%s\t%s\t%s\t%s" $pin [ns_or_none $launch] \
        [ns_or_none [$end data_arrival_time]] [ns_or_none [$end target_clk_arrival]]]
}
puts $out "end"
close $out
