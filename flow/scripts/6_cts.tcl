set started [clock seconds]
source flow/scripts/setup.tcl
source flow/scripts/hooks.tcl
source flow/scripts/corners.tcl

read_db $build_dir/5s_scan.odb
source flow/scripts/timing.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# tree
set cts_buffers [lmap cell $tech_cts_buffers { if {$cell in $cts_root_only} continue; set cell }]
if {![info exists cts_root_buffer]} { set cts_root_buffer $tech_cts_root_buffer }
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# The tree can leave a small gated net without a buffer, which sign-off counts as a missing tree.
set gated 0
foreach inst [instances_of $block sg13g2_slgcp_*] {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        insert_buffer -buffer_cell [lindex $tech_cts_buffers 0] -net [$net getName] -buffer_name clock_gate_buffer
        incr gated
    }
}
puts "clock tree: $gated gated nets buffered"

# SRAM clocks
# Read data leaves a macro up to 5.6 ns after its clock at the slow corner, while address and data
# into it have time to spare, so each macro clock pin is hung higher up the tree, one buffer level a
# round, until it arrives the schedule's lead ahead of its wrapper's registers and the read data
# that it launches meet the setup margin. A level is taken only where it keeps the lead within the
# schedule's bound and its net has room under the fanout limit. Where the way up is full up to a
# net that leads too far, the pin goes to the nearest net of the ungated tree that has room and
# arrives at least macro_clock_step earlier, within the schedule.
set schedule {}
set channel [open flow/$level/macro_clocks.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line pattern pin lead_min lead_max
    lappend schedule $pattern $pin $lead_min $lead_max
}
close $channel
set macro_clock_pins {}
foreach inst [block_instances $block] {
    foreach {pattern pin lead_min lead_max} $schedule {
        if {[string match $pattern [$inst getName]] && [$inst findITerm $pin] ne "NULL"} {
            lappend macro_clock_pins [$inst findITerm $pin] [expr {$lead_min + $macro_clock_aim}] $lead_max
        }
    }
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} { return "" }
    expr {$total / $count}
}

# worst setup slack at the slow corner of the read data that a macro clock pin launches
proc read_slack {pin_name} {
    set paths [find_timing_paths -from [get_pins $pin_name] -path_delay max -scenes slow -sort_by_slack]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

# the net of the clock tree that a buffer drives, with room under the fanout limit, no clock gate
# between it and the root and an arrival from earliest to latest, whose driver stands nearest to
# the pin; NULL where there is none
proc nearest_tree_net {block iterm earliest latest current} {
    set box [$iterm getBBox]
    set best NULL
    set best_distance 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $current} continue
        if {[llength [$net getITerms]] > $::cts_cluster_size} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set up $driver
        set gated 0
        while {$up ne "NULL"} {
            if {![string match sg13g2_buf_* [[[$up getInst] getMaster] getName]]} {
                set gated 1
                break
            }
            set up [net_driver [[[$up getInst] findITerm A] getNet]]
        }
        if {$gated} continue
        set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < $earliest || $arrival > $latest} continue
        set place [[$driver getInst] getBBox]
        set distance [expr {abs([$place xCenter] - [$box xCenter]) + abs([$place yCenter] - [$box yCenter])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

set_propagated_clock [all_clocks]
set advanced {}
for {set round 0} {$round < $macro_clock_rounds} {incr round} {
    estimate_parasitics -placement
    set moves 0
    foreach {iterm aim lead_max} $macro_clock_pins {
        set inst_name [[$iterm getInst] getName]
        set pin_name $inst_name/[[$iterm getMTerm] getName]
        set registers [mean_arrival [get_pins -quiet [string range $inst_name 0 [string last . $inst_name]]*/CLK]]
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        if {$registers eq ""} continue
        if {$registers - $arrival >= $aim && [read_slack $pin_name] >= $setup_margin_cts} continue

        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        # the next level up with room under the fanout limit, past full nets
        set parent [[[$driver getInst] findITerm A] getNet]
        set parent_arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
        while {[llength [$parent getITerms]] > $cts_cluster_size} {
            set upper [net_driver $parent]
            if {$upper eq "NULL" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} break
            set parent [[[$upper getInst] findITerm A] getNet]
            set parent_arrival [get_property [get_pins [[$upper getInst] getName]/A] arrival_max_rise]
        }
        if {[llength [$parent getITerms]] > $cts_cluster_size || $registers - $parent_arrival > $lead_max} {
            set parent [nearest_tree_net $block $iterm [expr {$registers - $lead_max}] \
                [expr {min($registers - $aim, $arrival - $macro_clock_step)}] $net]
            if {$parent eq "NULL"} continue
        }

        $iterm disconnect
        $iterm connect $parent
        lappend advanced "$pin_name [$net getName] -> [$parent getName]"
        incr moves

        # a leaf buffer left without loads goes too
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
    if {!$moves} break
}
puts "SRAM clocks: [llength $advanced] moves up the tree in $round rounds"
puts [join $advanced \n]

# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup > $build_dir/reports/6_cts_skew.rpt
report_clock_skew -hold >> $build_dir/reports/6_cts_skew.rpt

# repair at both corners
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_setup $setup_margin_cts 6_cts
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
# hold repair may spend setup slack down to zero (the buffers it adds sit on
# paths with little setup slack); a second setup pass brings the margin back
# before global route, so that routing starts from a tree that meets it
repair_setup $setup_margin_cts 6_cts
restore_port_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 6_cts
stage_report 6_cts $started
corner_report 6_cts
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/6_cts_hold.rpt

# SRAM paths: read data out of each macro, and address and data into it
set out [open $build_dir/reports/6_cts_sram.rpt w]
puts $out "macro, worst setup slack out and in (slow), worst hold slack in (fast), ns"
foreach inst [block_instances $block] {
    set name [$inst getName]
    set read [find_timing_paths -from [get_cells $name] -path_delay max -scenes slow -sort_by_slack]
    set write [find_timing_paths -to [get_cells $name] -path_delay max -scenes slow -sort_by_slack]
    set hold [find_timing_paths -to [get_cells $name] -path_delay min -scenes fast -sort_by_slack]
    puts $out [format "%-32s %7.3f %7.3f %7.3f" $name [get_property [lindex $read 0] slack] \
        [get_property [lindex $write 0] slack] [get_property [lindex $hold 0] slack]]
}
close $out
