set started [clock seconds]
source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/hooks.tcl

read_db $build_dir/8_droute.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/scripts/route_capacity.tcl

proc extract_and_read {} {
    global build_dir
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $build_dir/8_eco.spef
    read_corner_spefs $build_dir/8_eco.spef
}

# What the stage repairs, under the flow constraints, which time both modes: setup and hold ends
# under their margins at each corner, and pins over their slew, capacitance and fanout limits.
proc violations {} {
    global setup_margin_eco hold_margin_eco
    set found [dict create]
    foreach corner {slow fast} {
        foreach {side check margin} [list max setup $setup_margin_eco min hold $hold_margin_eco] {
            set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
            set under 0
            foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -sort_by_slack -slack_max $margin] {
                if {[get_property $end slack] < $margin} {
                    incr under
                }
            }
            dict set found ${corner}_$check [list [get_property [lindex $worst 0] slack] $under]
        }
    }
    dict set found slew [sta::max_slew_violation_count]
    dict set found capacitance [sta::max_capacitance_violation_count]
    dict set found fanout [sta::max_fanout_violation_count]
    return $found
}

proc failing {found keys} {
    set count 0
    foreach key $keys {
        set value [dict get $found $key]
        incr count [lindex $value end]
    }
    return $count
}

proc all_failing {found} {
    failing $found {slow_setup fast_setup slow_hold fast_hold slew capacitance fanout}
}

proc violation_line {found} {
    set parts {}
    foreach corner {slow fast} {
        foreach check {setup hold} {
            lassign [dict get $found ${corner}_$check] worst under
            lappend parts [format "%s %s %.3f ns (%d)" $corner $check $worst $under]
        }
    }
    foreach limit {slew capacitance fanout} {
        lappend parts "$limit [dict get $found $limit]"
    }
    join $parts ", "
}

# the worst setup end at the slow corner and the worst hold end at the fast one
proc worst_ends {} {
    set ends {}
    foreach {side corner} {max slow min fast} {
        set end [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        lappend ends [list $side $corner [get_full_name [$end pin]]]
    }
    return $ends
}

proc report_paths {ends} {
    sta::redirect_string_begin
    foreach end [lsort -unique $ends] {
        lassign $end side corner name
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            puts "$name is gone"
            continue
        }
        report_checks -path_delay $side -scenes $corner -to $pin -fields {slew capacitance fanout} -digits 3
    }
    return [sta::redirect_string_end]
}

# placement and connection of every cell but fill, to find what repair changed
proc placements {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc connections {block} {
    set pins [dict create]
    foreach iterm [$block getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set inst [[$iterm getInst] getName]
        dict set pins "$inst/[[$iterm getMTerm] getName]" [list [$net getName] $inst]
    }
    return $pins
}

# Cells that repair left as they were are locked while the placer legalizes, so that only new and
# resized cells move and the wires of the others stay valid.
proc legalize {block places} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
        set master [$inst getMaster]
        if {[dict get $places $name] eq [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# nets with a pin on a new, removed, moved or resized cell, or a pin that changed nets
proc touched_nets {block places pins} {
    set now_places [placements $block]
    set now_pins [connections $block]
    set nets {}
    dict for {pin now} $now_pins {
        lassign $now net inst
        if {![dict exists $pins $pin] || [dict get $pins $pin] ne $now
                || ![dict exists $places $inst] || [dict get $places $inst] ne [dict get $now_places $inst]} {
            lappend nets $net
        }
    }
    dict for {pin was} $pins {
        if {![dict exists $now_pins $pin] || [dict get $now_pins $pin] ne $was} {
            lappend nets [lindex $was 0]
        }
    }
    set touched {}
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend touched $net
        }
    }
    return $touched
}

# before
extract_and_read
set before [violations]
set ends_before [worst_ends]
set paths_before [report_paths $ends_before]
set found $before
set changed 0

# Each round repairs the limits first, since delays beyond the cells' tables mean little, then
# setup, then hold, which may spend setup slack down to zero because a hold miss is not cured by a
# slower clock. Fill comes out around the edits, the touched nets lose their wires, and
# incremental routing then routes only those.
for {set round 1} {$round <= $eco_rounds && [all_failing $found] > 0} {incr round} {
    puts "eco round $round: [violation_line $found]"
    remove_fillers
    global_route -start_incremental
    set places [placements $block]
    set pins [connections $block]

    if {[failing $found {slew capacitance fanout}] > 0} {
        repair_design -cap_margin $cap_margin -slew_margin $slew_margin
        set found [violations]
    }
    if {[failing $found {slow_setup fast_setup}] > 0} {
        repair_setup $setup_margin_eco 8_eco
        set found [violations]
    }
    if {[failing $found {slow_hold fast_hold}] > 0} {
        repair_timing -hold -hold_margin $hold_margin_eco -setup_margin 0.0
    }
    restore_port_buffers
    legalize $block $places

    set touched [touched_nets $block $places $pins]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco round $round: [llength $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt

    # Nets routed again can break the antenna rule once more.
    for {set pass 1} {$pass <= $antenna_rounds && [check_antennas] > 0} {incr pass} {
        set places [placements $block]
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        legalize $block $places
        detailed_route -output_drc $build_dir/reports/8_eco_drc.rpt
    }

    filler_placement $fill_cells
    global_connect
    save_stage 8_eco
    extract_and_read
    set found [violations]
    set changed 1
}
if {[all_failing $found] > 0} {
    puts "eco: violations left after [expr {$round - 1}] rounds ([violation_line $found])"
}

# checks
drt::check_drc -output_file $build_dir/reports/8_eco_check.rpt
set in [open $build_dir/reports/8_eco_check.rpt]
set router_violations [regexp -all -line {^violation type:} [read $in]]
close $in
set antenna_nets [check_antennas -report_file $build_dir/reports/8_eco_antenna.rpt]
set routed [design_is_routed -verbose]
set out [open $build_dir/reports/8_eco_route.rpt w]
puts $out "router violations $router_violations, antenna nets $antenna_nets, all nets routed [expr {$routed ? "yes" : "no"}]"
close $out
stage_hook route_checks 8_eco

# An untouched database is copied, so that the next stage reads exactly the routed one.
if {!$changed} {
    puts "eco: nothing to repair ([violation_line $before])"
    foreach suffix {odb def} {
        file copy -force $build_dir/8_droute.$suffix $build_dir/8_eco.$suffix
        file mtime $build_dir/8_eco.$suffix [clock seconds]
    }
}

stage_report 8_eco $started
corner_report 8_eco
set out [open $build_dir/reports/8_eco.rpt a]
puts $out [format "worst slack and ends under the margins (setup %.3f ns, hold %.3f ns), pins over limits" \
    $setup_margin_eco $hold_margin_eco]
puts $out "  before  [violation_line $before]"
puts $out "  after   [violation_line $found]"
if {$changed} {
    puts $out "repaired in [expr {$round - 1}] rounds"
    puts $out "\nworst paths before\n$paths_before"
    puts $out "the same ends and the worst after\n[report_paths [concat $ends_before [worst_ends]]]"
} else {
    puts $out "eco: nothing to repair"
}
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/8_eco_hold.rpt
