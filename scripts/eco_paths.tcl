# worst setup and hold path through each net that the top's metal-only change touched, on
# sign-off's netlist and extraction
foreach name {ECO_LIBS ECO_NETLIST ECO_SPEF ECO_SDC ECO_NETS ECO_CORNER ECO_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco paths: $name is not set"
    }
}
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
if {![link_design -no_black_boxes hopacq]} {
    error "eco paths: hopacq does not link from $::env(ECO_NETLIST)"
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(ECO_SPEF)

set in [open $::env(ECO_NETS)]
set names [split [string trim [read $in]] \n]
close $in
if {![llength $names]} {
    error "eco paths: $::env(ECO_NETS) lists no net"
}

set out [open $::env(ECO_OUT) w]
puts $out "net\tsetup slack (ns)\thold slack (ns)\tworst setup endpoint"
foreach name $names {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $net]} {
        close $out
        error "eco paths: no net $name in $::env(ECO_NETLIST)"
    }
    set pins [get_pins -quiet -of_objects $net]
    set line [list $name]
    set endpoint "-"
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -through $pins -sort_by_slack] 0]
        if {$path eq ""} {
            lappend line "none"
        } else {
            lappend line [format "%.3f" [get_property $path slack]]
            if {$side eq "max"} {
                set endpoint [get_full_name [$path pin]]
            }
        }
    }
    lappend line $endpoint
    puts $out [join $line \t]
}
close $out
puts "eco paths: [llength $names] nets at $::env(ECO_CORNER), written to $::env(ECO_OUT)"
