set started [clock seconds]
source flow/scripts/setup.tcl
source flow/scripts/corners.tcl
source flow/scripts/hooks.tcl

read_db $build_dir/9_finish.odb
set ::clock_tree_built 1
source flow/scripts/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/eco/rt_queue.tcl

# placement and masters of every cell, fill included, before the change
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

# Bus bits are stored with escaped brackets, the table writes them plain.
proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc net_name {net} {
    expr {$net eq "NULL" ? "" : [string map {\\ {}} [$net getName]]}
}

proc find_iterm {block name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal eco: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal eco: $name has no pin $pin"
    }
    return $iterm
}

# The base is read again from its stage, so each entry first checks that its pin is where the table
# says: a changed base stops the stage rather than patch the wrong gate.
set places_before [cell_places $block]
foreach name $eco_new_nets {
    if {[find_net $block $name] ne "NULL"} {
        error "metal eco: net $name exists in the base"
    }
}
foreach {name pin was net reason} $eco_edits {
    set iterm [find_iterm $block $name $pin]
    set now_name [net_name [$iterm getNet]]
    if {$now_name ne $was} {
        error "metal eco: $name/$pin is on '$now_name', the table has '$was'"
    }
}

global_route -start_incremental

foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}
# Spares and their tie nets are dont_touch, so that repair leaves them alone, and keep it once
# joined.
set held {}
foreach name $eco_cells {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
foreach {name pin was net reason} $eco_edits {
    foreach net_name [list $was $net] {
        set net [find_net $block $net_name]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
}
set held [lsort -unique $held]
set touched {}
set table {}
foreach {name pin was net reason} $eco_edits {
    set iterm [find_iterm $block $name $pin]
    set target [find_net $block $net]
    if {$target eq "NULL"} {
        error "metal eco: no net $net"
    }
    if {$was ne ""} {
        $iterm disconnect
        lappend touched $was
    }
    $iterm connect $target
    lappend touched $net
    lappend table [list $name $pin $was $net $reason]
}
foreach inst $held {
    $inst setDoNotTouch 1
}
set touched [lsort -unique $touched]

# only the touched nets lose their wires
foreach name $touched {
    set net [find_net $block $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/10_metal_eco_drc.rpt

# no cell may have moved, changed or gone, fill included
set places_after [cell_places $block]
set moved {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved] || [dict size $places_after] != [dict size $places_before]} {
    error "metal eco: cells moved, changed or added: [lrange $moved 0 19]"
}

# each touched net has one driver and at least one load, unless it is a tie branch left open
foreach name $touched {
    set net [find_net $block $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || ($loads == 0 && ![string match spare_* $name])} {
        error "metal eco: net $name has $drivers drivers and $loads loads"
    }
}

# checks
drt::check_drc -output_file $build_dir/reports/10_metal_eco_check.rpt
set in [open $build_dir/reports/10_metal_eco_check.rpt]
set router_violations [regexp -all -line {^violation type:} [read $in]]
close $in
set antenna_nets [check_antennas -report_file $build_dir/reports/10_metal_eco_antenna.rpt]
set routed [design_is_routed -verbose]
set out [open $build_dir/reports/10_metal_eco_route.rpt w]
puts $out "router violations $router_violations, antenna nets $antenna_nets, all nets routed [expr {$routed ? "yes" : "no"}]"
close $out
stage_hook route_checks 10_metal_eco

global_connect
save_stage 10_metal_eco
write_verilog -remove_cells [get_lib_cells $fill_cells] $build_dir/10_metal_eco.v

# the change's table
set out [open $build_dir/reports/10_metal_eco_table.txt w]
puts $out "cell\tpin\tbase net\tnew net\treason"
foreach row $table {
    puts $out [join $row "\t"]
}
close $out
set out [open $build_dir/reports/10_metal_eco_nets.txt w]
puts $out [join $touched "\n"]
close $out

# timing on extracted wires, and every path through the changed nets
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/10_metal_eco.spef
read_spef $build_dir/10_metal_eco.spef
stage_report 10_metal_eco $started
corner_report 10_metal_eco
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/10_metal_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build_dir/reports/10_metal_eco_hold.rpt
set out [open $build_dir/reports/10_metal_eco_paths.txt w]
puts $out "worst path through each changed net (net, corner, setup slack ns, hold slack ns)"
foreach name $touched {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {![llength $pins]} continue
    foreach corner {slow fast} {
        set line [list $name $corner]
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner -through $pins -sort_by_slack] 0]
            lappend line [expr {$path eq "" ? "none" : [format "%.3f" [get_property $path slack]]}]
        }
        puts $out [join $line "\t"]
    }
}
close $out
