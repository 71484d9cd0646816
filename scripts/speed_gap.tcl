set stage $::env(GAP_STAGE)
file mkdir [file dirname $::env(GAP_OUT)]

foreach lib $::env(GAP_LIBS) {
    read_liberty $lib
}

# Global routes are timed by the layer values alone, as the flow times them after repair.
# Sign-off's database is timed on sign-off's extraction.
proc load_parasitics {} {
    global stage
    if {$stage eq "groute"} {
        estimate_parasitics -global_routing
    } else {
        read_spef $::env(GAP_SPEF)
    }
}
if {$stage ni {groute final}} {
    error "unknown stage $stage, give groute or final"
}
read_db $::env(GAP_DB)
if {$stage eq "groute"} {
    source $::env(GAP_RC)
}
load_parasitics

# Port budgets count from the register that sign-off took as each clock's reference, as its
# facts file records it, so that a port's slack at global route differs from sign-off's by the
# parasitics alone and not by the register that the SDC's procedure would pick from other arrivals.
set references {}
set facts [open $::env(GAP_REFERENCE)]
foreach line [split [read $facts] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "reference"} continue
    if {[llength $fields] != 4} {
        error "$::env(GAP_REFERENCE): unparsed line '$line'"
    }
    dict set references [lindex $fields 1] [lindex $fields 2]
}
close $facts
if {![dict size $references]} {
    error "$::env(GAP_REFERENCE) records no reference register"
}

proc recorded_reference {clock} {
    set clock [get_name [lindex [get_clocks $clock] 0]]
    if {![dict exists $::references $clock]} {
        error "$::env(GAP_REFERENCE) records no reference register of $clock"
    }
    set name [dict get $::references $clock]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || ![get_property $pin is_register_clock]} {
        error "$name, the reference of $clock at sign-off, is no register clock pin here"
    }
    list -clock $clock -reference_pin $pin
}

# once the SDC has sourced sign-off's procedures
proc take_references {args} {
    if {[info procs ::at_mean_arrival] eq "" || [info procs ::own_reference] ne ""} return
    rename ::at_mean_arrival ::own_reference
    interp alias {} ::at_mean_arrival {} recorded_reference
}

# mode constraints and checks as sign-off applies them
set ::clock_tree_built 1
trace add execution source leave take_references
source $::env(GAP_SDC)
trace remove execution source leave take_references
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The timer keeps the nets it reduced for the SDC's clock arrival queries, so the parasitics
# are loaded again, as sign-off does.
load_parasitics

proc name {object} {
    if {$object in {NULL {}}} {
        return -
    }
    get_full_name $object
}

proc cell_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
        return -
    }
    $cell name
}

# The data path's cells and wires, the launching arc aside, and the clock pin ahead of the
# startpoint. Everything is read from the path end before its points, since this timer may
# free a path end once its points or any pin's arrival have been asked for.
proc path_detail {end side} {
    set start [get_property $end startpoint]
    set pins [[$end path] pins]
    set at [lsearch -exact $pins $start]
    set clock_pin {}
    if {$at >= 0 && $at + 1 < [llength $pins]} {
        set clock_pin [lindex $pins $at+1]
    }
    set capture -
    if {![[$end pin] is_top_level_port] && [$end target_clk] ne "NULL"} {
        set capture [format %.6f [expr {[$end target_clk_delay] * 1e9}]]
    }
    set fields [list [name [get_property $end startpoint_clock]] [name [$end target_clk]] [cell_of $start] \
        [cell_of [$end pin]]]

    set points [get_property $end points]
    set first [lindex $points 0]
    set start_arrival [get_property $first arrival]
    set depth 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous_pin [get_property $first pin]
    set previous_arrival $start_arrival
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous_arrival}]
        if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
                && [$pin instance] eq [$previous_pin instance]} {
            incr depth
            set cell_delay [expr {$cell_delay + $delay}]
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
        }
        set previous_pin $pin
        set previous_arrival $arrival
    }
    list $fields $depth $cell_delay $wire_delay $clock_pin $side $start_arrival $capture
}

# the clock edge on which the startpoint's cell launches from this clock pin
proc launch_edge {clock_pin} {
    set view [[$clock_pin instance] liberty_cell]
    set port [lindex [split [get_full_name $clock_pin] /] end]
    if {$view ne "NULL"} {
        foreach arcs [$view timing_arc_sets] {
            if {[$arcs from] eq "NULL" || [$arcs role] ni {{Reg Clk to Q} {Latch En to Q}}} continue
            if {[[$arcs from] bus_name] ne $port} continue
            return [[lindex [$arcs timing_arcs] 0] from_edge_name]
        }
    }
    return rise
}

# Once the launching clock's arrival is known, the launching arc counts with the cells.
proc finish_detail {detail} {
    lassign $detail fields depth cell_delay wire_delay clock_pin side start_arrival capture
    set launch -
    if {$clock_pin ne "" && ![$clock_pin is_top_level_port] && [llength [get_property $clock_pin clocks]]} {
        set launch [get_property $clock_pin arrival_${side}_[launch_edge $clock_pin]]
    }
    if {$launch ne "-" && $launch ne ""} {
        set cell_delay [expr {$cell_delay + $start_arrival - $launch}]
        set launch [format %.6f $launch]
    } else {
        set launch -
    }
    concat $fields $depth [format %.6f $cell_delay] [format %.6f $wire_delay] $launch $capture
}

# each endpoint's worst path, with the path itself where it fails
set records {}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [expr {[$end slack] * 1e9}]
        set record [list endpoint $side [$end check_role] [[$end pin] is_top_level_port] [format %.6f $slack] \
            [name [$end pin]] [name [get_property $end startpoint]]]
        set detail {}
        if {$slack < 0} {
            set detail [path_detail $end $side]
        }
        lappend records [list $record $detail]
    }
    set worst($side) [expr {[sta::worst_slack_cmd $side] * 1e9}]
}

set out [open $::env(GAP_OUT).part w]
puts $out [join [list run $::env(GAP_LEVEL) $stage $::env(GAP_MODE) $::env(GAP_CORNER) $::env(CORE_PERIOD)] \t]
foreach item $records {
    lassign $item record detail
    if {[llength $detail]} {
        lappend record {*}[finish_detail $detail]
    }
    puts $out [join $record \t]
}
foreach side {max min} {
    puts $out [format "worst\t%s\t%.6f" $side $worst($side)]
}

# minimum period checks, such as a partition view's own
with_output_to_variable text { report_check_types -min_period -violators -digits 6 }
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} [string trim $line] -> pin period minimum slack]} {
        puts $out [join [list min_period $pin $period $minimum $slack] \t]
    }
}

puts $out end
close $out
file rename -force $::env(GAP_OUT).part $::env(GAP_OUT)
