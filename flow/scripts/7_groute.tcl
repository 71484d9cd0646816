set started [clock seconds]
source flow/scripts/setup.tcl
source flow/scripts/hooks.tcl
source flow/scripts/corners.tcl

read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Each input of a hardened block or an SRAM gets a diode beside its pin. The router's check counts
# less of the lower wire into such a pin than sign-off's does (129 against 223 on one SRAM address
# net, R7), and at a block the block's own wire behind the pin takes much of the ratio already.
# Nets from tie cells are left out.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set block_diodes 0
foreach inst [block_instances $block] {
    if {[[$inst getMaster] getName] ni $antenna_blocks} continue
    lassign [rect_um $block [$inst getBBox]] x0 y0 x1 y1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
        set pin [$iterm getBBox]
        set pin_y [to_um $block [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        if {$pin_y - $y0 < $y1 - $pin_y} {
            set y [expr {[[$inst getBBox] yMin] - [$diode_master getHeight]}]
        } else {
            set y [[$inst getBBox] yMax]
        }
        set diode [odb::dbInst_create $block $diode_master block_diode_$block_diodes]
        $diode setLocation [$pin xMin] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr block_diodes
    }
}
if {$block_diodes} {
    detailed_placement
    global_connect
    puts "block inputs: $block_diodes diodes"
}

# capacity
source flow/scripts/route_capacity.tcl

# first route, judged before any repair
global_route -congestion_report_file $build_dir/reports/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
set out [open $build_dir/reports/7_groute_first.rpt w]
puts $out [format "first global route: setup WNS %.3f ns, hold WNS %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
close $out

# Repair ends here, since the routed stages only check. Hold repair keeps the setup margin, which
# detailed routing and extraction have to leave to the eco stage's own margin.
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_setup $setup_margin_groute 7_groute
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin_groute
restore_port_buffers
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
check_antennas -report_file $build_dir/reports/7_groute_antenna.rpt

estimate_parasitics -global_routing
save_stage 7_groute
stage_report 7_groute $started
corner_report 7_groute
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/7_groute_setup.rpt
