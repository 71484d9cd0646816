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

# a level whose settings name no skew_depth takes no useful skew
if {![info exists skew_depth]} {
    set skew_depth 0
}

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

# Fill comes out around the edits, the touched nets lose their wires, and incremental routing then
# routes only those. Each call is one round: the edits run between the opening of incremental
# routing and the legalization of what they changed.
proc route_round {label edits} {
    global block build_dir antenna_rounds antenna_diode antenna_margin fill_cells
    remove_fillers
    global_route -start_incremental
    set places [placements $block]
    set pins [connections $block]

    uplevel #0 $edits
    restore_port_buffers
    legalize $block $places

    set touched [touched_nets $block $places $pins]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$label: [llength $touched] nets routed again"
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
}

# Useful skew. A register that ends a setup path under the margin at the slow corner is clocked
# later through buffers of the cell skew_buffer ahead of its clock pin, at most skew_depth of them
# in series, added one at a time while its end stays under the margin. A buffer stays only where,
# timed with it in place, the paths that the register starts keep the setup margin at the slow
# corner and its data pins keep the hold margin at the fast corner; otherwise it is taken out again.
proc worst_slack {side corner args} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        return 1e30
    }
    get_property $path slack
}

proc skew_ends {} {
    global setup_margin_eco
    set registers {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack -slack_max $setup_margin_eco] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        set clock_pins [get_pins -quiet -of_objects $inst -filter "is_register_clock"]
        if {[llength $clock_pins] != 1 || [dict exists $registers [get_full_name $inst]]} continue
        dict set registers [get_full_name $inst] [list [get_full_name [lindex $clock_pins 0]] [get_property $end slack]]
    }
    return $registers
}

proc add_skew {} {
    global setup_margin_eco hold_margin_eco skew_buffer skew_depth block
    set added {}
    dict for {name found} [skew_ends] {
        lassign $found clock_pin slack
        set data_pins [get_pins -of_objects [get_cells $name] -filter "direction == input && !is_register_clock"]
        set location [[$block findInst $name] getLocation]
        set place [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
        for {set depth 1} {$depth <= $skew_depth} {incr depth} {
            set buffer [get_full_name [insert_buffer -buffer_cell $skew_buffer -load_pins [list $clock_pin] \
                -buffer_name skew_buffer -net_name skew_net -location $place]]
            if {$buffer eq ""} {
                error "useful skew: no buffer was inserted at $clock_pin"
            }
            set end_slack [worst_slack max slow -to $data_pins]
            set out_slack [worst_slack max slow -from [get_pins $clock_pin]]
            set hold_slack [worst_slack min fast -to $data_pins]
            puts [format "useful skew: %s with %d buffers: its end %.3f ns (was %.3f), its paths %.3f ns, hold %.3f ns" \
                $name $depth $end_slack $slack $out_slack $hold_slack]
            if {$out_slack < $setup_margin_eco || $hold_slack < $hold_margin_eco} {
                remove_buffers [list $buffer]
                break
            }
            lappend added [list $name $buffer $end_slack $out_slack $hold_slack]
            if {$end_slack >= $setup_margin_eco} {
                break
            }
        }
    }
    set ::skew_added $added
}

# before
extract_and_read
set before [violations]
set ends_before [worst_ends]
set paths_before [report_paths $ends_before]
set found $before
set changed 0
set skew_added {}

# Each round repairs the limits first, since delays beyond the cells' tables mean little, then
# setup, then hold, which may spend setup slack down to zero because a hold miss is not cured by a
# slower clock.
for {set round 1} {$round <= $eco_rounds && [all_failing $found] > 0} {incr round} {
    puts "eco round $round: [violation_line $found]"
    route_round "eco round $round" {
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
    }
    set found [violations]
    set changed 1
}
set rounds [expr {$round - 1}]

# the setup ends that the rounds leave at the slow corner, by useful skew
if {$skew_depth > 0 && [failing $found {slow_setup}] > 0} {
    puts "eco skew: [violation_line $found]"
    route_round "eco skew" add_skew
    set found [violations]
    set changed 1
}
if {[all_failing $found] > 0} {
    puts "eco: violations left after $rounds rounds ([violation_line $found])"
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
    puts $out "repaired in $rounds rounds"
    foreach skew $skew_added {
        lassign $skew name buffer end_slack out_slack hold_slack
        puts $out [format "useful skew: %s clocked through %s (%s); timed before routing: its end %.3f ns, its paths %.3f ns, hold %.3f ns" \
            $name $buffer $skew_buffer $end_slack $out_slack $hold_slack]
    }
    puts $out "\nworst paths before\n$paths_before"
    puts $out "the same ends and the worst after\n[report_paths [concat $ends_before [worst_ends]]]"
} else {
    puts $out "eco: nothing to repair"
}
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/8_eco_hold.rpt
