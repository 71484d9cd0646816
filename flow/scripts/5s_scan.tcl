set started [clock seconds]
source flow/scripts/setup.tcl

read_db $build_dir/5_place.odb
source flow/scripts/timing.tcl
if {$::env(BLOCK_LEFS) ne ""} {
    source flow/scripts/block_antenna.tcl
}
set block [ord::get_db_block]
set scan_dir $build_dir/scan
file mkdir $scan_dir

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    global block
    lassign [center $a] ax ay
    lassign [center $b] bx by
    to_um $block [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# clock port behind a register, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set iterm NULL
        foreach pin {A CLK} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq "NULL"} {
            return none
        }
    }
    return none
}

# scan flops by clock, spares left out
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict lappend flops [clock_port [$inst findITerm CLK]] $inst
    }
}
set flop_count [tcl::mathop::+ {*}[lmap {clock insts} $flops {llength $insts}]]
if {$flop_count == 0} {
    error "no scan flops found"
}
if {[dict exists $flops none]} {
    error "[llength [dict get $flops none]] scan flops have no clock port"
}

# equal-count slices of a list
proc slices {items count} {
    set size [expr {double([llength $items]) / $count}]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        lappend result [lrange $items [expr {round($index * $size)}] [expr {round(($index + 1) * $size) - 1}]]
    }
    return $result
}

# order by location
# Each clock's flops are cut into strips of equal count along x, one strip a chain. A strip is
# walked in an even number of columns, north and south in turn, so both ends of a chain lie at
# the south edge where the scan ports are.
set order {}
foreach clock [lsort [dict keys $flops]] {
    set members [dict get $flops $clock]
    set strips [expr {max(1, round(double($scan_chains) * [llength $members] / $flop_count))}]
    set by_x [lsort -integer -index 1 [lmap inst $members {list $inst {*}[center $inst]}]]
    foreach strip [slices $by_x $strips] {
        set width [to_um $block [expr {[lindex $strip end 1] - [lindex $strip 0 1]}]]
        set columns [expr {2 * max(1, round($width / (2 * $scan_column_width)))}]
        set column_index 0
        foreach column [slices $strip $columns] {
            set direction [expr {$column_index % 2 ? "-decreasing" : "-increasing"}]
            foreach entry [lsort -integer $direction -index 2 $column] {
                lappend order [list [lindex $entry 0] $clock]
            }
            incr column_index
        }
    }
}

# cut into chains of equal length
set chains {}
set per_chain [expr {double($flop_count) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains [lrange $order [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
}

# A synchronizer's first stage must not drive a scan output, so such a flop at the end of a chain
# trades places with the nearest flop before it that is none.
set sync_moved 0
set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    set other $last
    while {$other > 0 && [regexp $scan_sync_first [[lindex $chain $other 0] getName]]} {
        incr other -1
    }
    if {$other != $last} {
        set chain [lreplace [lreplace $chain $last $last [lindex $chain $other]] $other $other [lindex $chain $last]]
        incr sync_moved
    }
    set chain
}]

# stitch
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set tie_high [[ord::get_db] findMaster [lindex $tech_tie_high 0]]
set lockups 0
set hop_buffers 0
set record [open $scan_dir/chains.txt w]
puts $record "# chain, position or lockup, instance, clock"
set old_drivers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan port pair $chain is missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set previous_clock ""
    set position 0
    foreach entry [lindex $chains $chain] {
        lassign $entry flop clock
        if {$position > 0 && [distance $previous_flop $flop] > $scan_hop_length} {
            # A long hop gets its own buffer next to the driver, so that the functional net sees one small load.
            set hop [odb::dbInst_create $block $buffer_master scan_hop_${chain}_$position]
            $hop setLocation {*}[center $previous_flop]
            $hop setPlacementStatus PLACED
            [$hop findITerm A] connect $net
            set net [odb::dbNet_create $block scan_hop_${chain}_${position}_x]
            [$hop findITerm X] connect $net
            incr hop_buffers
        }
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            # A lockup latch, open while the launching clock is low, stands next to the capturing
            # flop, so that the long wire before it can borrow from the latch's open phase.
            set name "scan_lockup_${chain}_$position"
            set latch [odb::dbInst_create $block $lockup_master $name]
            $latch setLocation {*}[center $flop]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
            set tie [odb::dbInst_create $block $tie_high ${name}_tie]
            $tie setLocation {*}[center $flop]
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block ${name}_reset_b]
            [$tie findITerm [lindex $tech_tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            puts $record "$chain lockup $name $previous_clock"
            incr lockups
        }
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $net
        puts $record "$chain $position [$flop getName] $clock"
        set net [[$flop findITerm Q] getNet]
        set previous_clock $clock
        set previous_flop $flop
        incr position
    }

    # The port keeps its output buffer, whose input moves from the tie-off to the end of the chain.
    set port_net [$scan_out getNet]
    set driver [net_driver $port_net]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        lappend old_drivers [[$input getNet] getName]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
        $buffer setLocation {*}[center $previous_flop]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
    }
}
close $record

# the tie-off logic that fed the scan outputs
# Nets are held by name, since a net met twice on the way back may already be gone.
set removed 0
while {[llength $old_drivers]} {
    set next {}
    foreach name [lsort -unique $old_drivers] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
        if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    lappend next [[$iterm getNet] getName]
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set old_drivers $next
}

# input buffers on the scan inputs
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    insert_buffer -buffer_cell $port_buffer -net "scan_in\[$chain\]" -buffer_name scan_in_buffer_$chain
}

set lengths [lmap chain $chains {llength $chain}]
puts "scan: $flop_count flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], $lockups lockup latches, $hop_buffers hop buffers, $sync_moved synchronizer ends moved,\
    $removed tie-off cells removed"

global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 5s_scan
stage_report 5s_scan $started
