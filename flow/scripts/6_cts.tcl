set started [clock seconds]
source flow/scripts/setup.tcl
source flow/scripts/corners.tcl

read_db $build_dir/5s_scan.odb
source flow/scripts/timing.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# tree
set cts_buffers [lmap cell $tech_cts_buffers { if {$cell in $cts_root_only} continue; set cell }]
clock_tree_synthesis -root_buf $tech_cts_root_buffer -buf_list $cts_buffers \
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
# Read data leaves a macro 5.3 to 5.5 ns after its clock at the slow corner, while address and data
# into it have several ns to spare, so each macro clock pin is moved up the tree by up to
# sram_clock_levels buffers, onto a net with room under the fanout limit.
set advanced {}
foreach inst [block_instances $block] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        set target $net
        for {set step 0} {$step < $sram_clock_levels} {incr step} {
            set driver [net_driver $target]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set parent [[[$driver getInst] findITerm A] getNet]
            if {[llength [$parent getITerms]] > $cts_cluster_size} break
            set target $parent
        }
        if {$target eq $net} continue
        $iterm disconnect
        $iterm connect $target
        lappend advanced "[$inst getName]/[[$iterm getMTerm] getName] [$net getName] -> [$target getName]"

        # a leaf buffer left without loads goes too
        if {[llength [$net getITerms]] == 1} {
            set buffer [[net_driver $net] getInst]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
}
puts "SRAM clocks: [llength $advanced] pins moved up the tree"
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
repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
# hold repair may spend setup slack down to zero (the buffers it adds sit on
# paths with little setup slack); a second setup pass brings the margin back
# before global route, so that routing starts from a tree that meets it
repair_timing -setup -setup_margin $setup_margin_cts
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
