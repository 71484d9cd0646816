set failures 0
set lines {}

# a miss listed in signoff/pending (or SPARE_PENDING) as spares.LEVEL.ITEM stays open, and a
# listed item that passes fails, so the list cannot go stale
set pending {}
set pending_path [expr {[info exists ::env(SPARE_PENDING)] && $::env(SPARE_PENDING) ne ""
    ? $::env(SPARE_PENDING) : "signoff/pending"}]
if {[file readable $pending_path]} {
    set pending_file [open $pending_path]
    foreach line [split [read $pending_file] "\n"] {
        if {[regexp {^(spares\.\S+)} $line -> key]} {
            lappend pending $key
        }
    }
    close $pending_file
}

proc result {ok item figure} {
    global failures lines pending
    set key "spares.$::env(SPARE_LEVEL).[string map {" " _} $item]"
    set listed [expr {$key in $pending}]
    if {$ok && $listed} {
        incr failures
        set line [format "%s %-22s %s" FAIL $item "$figure, but listed as pending ($key)"]
    } elseif {!$ok && $listed} {
        set line [format "%s %-22s %s" OPEN $item "$figure (pending: $key)"]
    } else {
        if {!$ok} {
            incr failures
        }
        set line [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $figure]
    }
    puts $line
    lappend lines $line
}

proc write_result {} {
    global lines
    set out [open $::env(SPARE_RESULT) w]
    puts $out [join $lines \n]
    close $out
}

proc give_up {message} {
    global lines
    set line "FAIL $message"
    puts $line
    lappend lines $line
    if {[info exists ::env(SPARE_RESULT)]} {
        catch write_result
    }
    exit 1
}

proc plain {name} {
    string map {\\ {}} $name
}

# inputs
foreach name {SPARE_LEVEL SPARE_ODB SPARE_CHAINS SPARE_CELLS SPARE_RESULT SPARE_CLUSTERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "environment variable $name is not set"
    }
}
set level $::env(SPARE_LEVEL)
foreach path [list $::env(SPARE_ODB) $::env(SPARE_CHAINS) $::env(SPARE_CELLS)] {
    if {![file readable $path]} {
        give_up "cannot read $path"
    }
}
file delete -force $::env(SPARE_RESULT) $::env(SPARE_CLUSTERS)

# A metal-only change joins some spares: its table (cell, pin, base net, new net, reason, tab
# separated, one header line) names their pins, which are then checked as the table has them.
set change_rows {}
set change_pins {}
if {[info exists ::env(SPARE_CHANGE)] && $::env(SPARE_CHANGE) ne ""} {
    if {![file readable $::env(SPARE_CHANGE)]} {
        give_up "cannot read $::env(SPARE_CHANGE)"
    }
    set change_file [open $::env(SPARE_CHANGE)]
    set change_lines [lrange [split [string trimright [read $change_file] \n] \n] 1 end]
    close $change_file
    foreach line $change_lines {
        set fields [split $line \t]
        if {[llength $fields] != 5 || [lindex $fields 0] eq "" || [lindex $fields 1] eq "" || [lindex $fields 3] eq ""} {
            give_up "cannot parse the change line of $::env(SPARE_CHANGE): $line"
        }
        lappend change_rows $fields
        dict set change_pins "[plain [lindex $fields 0]]/[lindex $fields 1]" [plain [lindex $fields 3]]
    }
    if {![llength $change_rows]} {
        give_up "$::env(SPARE_CHANGE) lists no change"
    }
}

# tie cells of the kit, as the flow lists them
source $::env(SPARE_CELLS)
if {![info exists tech_tie_high] || ![info exists tech_tie_low]} {
    give_up "$::env(SPARE_CELLS) sets no tech_tie_high and tech_tie_low"
}
lassign $tech_tie_high tie_high_master tie_high_pin
lassign $tech_tie_low tie_low_master tie_low_pin

# mix of one cluster, the multiplexer's drive by level
switch -- $level {
    hopacq_corr {set mux sg13g2_mux2_1}
    hopacq {set mux sg13g2_mux2_2}
    default {give_up "SPARE_LEVEL is $level, not hopacq_corr or hopacq"}
}
set mix [dict create sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_inv_4 1 \
    $mux 1 sg13g2_xnor2_1 1 sg13g2_a22oi_1 1 sg13g2_buf_4 1 $tie_low_master 4 $tie_high_master 1]
set distance_limit 150.0
set share_low 0.01
set share_high 0.02
set tie_fanout 8

# scan chain members: chain, position or lockup, instance, clock
set chained {}
set chain_file [open $::env(SPARE_CHAINS)]
foreach line [split [read $chain_file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] < 4 || ![string is integer -strict [lindex $line 0]]} {
        close $chain_file
        give_up "cannot parse the chain line of $::env(SPARE_CHAINS): $line"
    }
    dict set chained [plain [lindex [regexp -inline {^\s*\S+\s+\S+\s+(\S+)} $line] 1]] 1
}
close $chain_file
if {[dict size $chained] == 0} {
    give_up "$::env(SPARE_CHAINS) lists no scan flop"
}

if {[catch {read_db $::env(SPARE_ODB)} message]} {
    give_up "cannot read $::env(SPARE_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    give_up "$::env(SPARE_ODB) holds no block"
}
if {[$block getName] ne $level} {
    give_up "$::env(SPARE_ODB) holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# cells by role
set spares {}
set logic {}
set std_placed 0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {![string match CORE* $type] && ![string match ENDCAP* $type]} continue
    set physical [expr {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]
        || [regexp {^sg13g2_(fill|decap)_|^sg13g2_antennanp$} $master_name]}]
    if {!$physical && [$inst isPlaced]} {
        incr std_placed
    }
    set name [plain [$inst getName]]
    if {[regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index]} {
        dict lappend spares c$cluster $inst
        if {$kind ni {tielo tiehi}} {
            incr spare_cells
        }
        continue
    }
    if {$physical || $master_name in [list $tie_high_master $tie_low_master] || $type ne "CORE"} continue
    lappend logic $inst
}

set cluster_count [dict size $spares]
set used {}
foreach pin [dict keys $change_pins] {
    set cell [lindex [split $pin /] 0]
    if {[regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} $cell -> cluster kind]} {
        if {$kind in {tielo tiehi}} continue
        dict set used $cell c$cluster
    }
}
if {$cluster_count == 0} {
    result 0 "spares found" "no instance named spare_c<NN>_* among [llength $logic] logic cells"
    write_result
    exit 1
}
result 1 "spares found" "$cluster_count clusters, $spare_cells spare cells"

# mix of each cluster, and the name's kind against the master
set wrong {}
dict for {cluster members} $spares {
    set counts {}
    foreach inst $members {
        set master_name [[$inst getMaster] getName]
        dict incr counts $master_name
        regexp {_([a-z0-9]+)_\d+$} [plain [$inst getName]] -> kind
        if {[regsub {^sg13g2_} [regsub {_\d+$} $master_name {}] {}] ne $kind} {
            lappend wrong "[plain [$inst getName]] is $master_name"
        }
    }
    foreach master_name [lsort -unique [concat [dict keys $mix] [dict keys $counts]]] {
        set want [expr {[dict exists $mix $master_name] ? [dict get $mix $master_name] : 0}]
        set have [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
        if {$have != $want} {
            lappend wrong "$cluster has $have $master_name, not $want"
        }
    }
}
set mix_size [tcl::mathop::+ {*}[dict values $mix]]
if {[llength $wrong]} {
    result 0 "cluster mix" "mismatches ([llength $wrong]): [lrange $wrong 0 4]"
} else {
    result 1 "cluster mix" "$cluster_count clusters of $mix_size cells (ties included), $mux"
}

# spare count against the placed cells
if {$std_placed == 0} {
    result 0 "spare count" "no placed standard cell"
} else {
    set share [expr {double($spare_cells) / $std_placed}]
    result [expr {$share >= $share_low && $share <= $share_high}] "spare count" \
        [format "%d spares of %d placed cells, %.2f%% (%.0f%% to %.0f%%)" \
            $spare_cells $std_placed [expr {100 * $share}] [expr {100 * $share_low}] [expr {100 * $share_high}]]
}

# inputs tied, outputs open, spare nets kept to spares
proc is_spare {inst} {
    regexp {^spare_c\d+_[a-z0-9]+_\d+$} [plain [$inst getName]]
}

set untied {}
set loaded {}
set spare_nets {}
set tie_loads {}
set input_count 0
set output_count 0
dict for {cluster members} $spares {
    foreach inst $members {
        set master_name [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set where "[plain [$inst getName]]/$pin"
            if {[dict exists $change_pins $where]} continue
            if {$net ne "NULL" && $net ne ""} {
                dict set spare_nets [$net getName] $net
            }
            switch -- [$iterm getIoType] {
                INPUT {
                    incr input_count
                    if {$master_name eq "sg13g2_sdfrbpq_1" && $pin eq "RESET_B"} {
                        set want [list $tie_high_master $tie_high_pin]
                    } else {
                        set want [list $tie_low_master $tie_low_pin]
                    }
                    if {$net eq "NULL" || $net eq ""} {
                        lappend untied "$where open"
                        continue
                    }
                    set drivers {}
                    foreach other [$net getITerms] {
                        if {[$other getIoType] in {OUTPUT INOUT}} {
                            lappend drivers [list [[$other getInst] getMaster] [$other getMTerm] $other]
                        }
                    }
                    if {[llength [$net getBTerms]]} {
                        lappend untied "$where on a port's net"
                    } elseif {[llength $drivers] != 1} {
                        lappend untied "$where has [llength $drivers] drivers"
                    } else {
                        lassign [lindex $drivers 0] driver_master driver_mterm driver
                        if {[list [$driver_master getName] [$driver_mterm getName]] ne $want} {
                            lappend untied "$where driven by [$driver_master getName]/[$driver_mterm getName], not [join $want /]"
                        }
                    }
                }
                OUTPUT {
                    incr output_count
                    if {$master_name in [list $tie_high_master $tie_low_master]} {
                        if {$net ne "NULL" && $net ne ""} {
                            dict set tie_loads [plain [$inst getName]] $net
                        }
                        continue
                    }
                    if {$net eq "NULL" || $net eq ""} continue
                    set readers [llength [$net getBTerms]]
                    foreach other [$net getITerms] {
                        if {[$other getIoType] in {INPUT INOUT}} {
                            incr readers
                        }
                    }
                    if {$readers} {
                        lappend loaded "$where read by $readers pins on [plain [$net getName]]"
                    }
                }
            }
        }
    }
}
if {[llength $untied]} {
    result 0 "inputs tied" "[llength $untied] of $input_count inputs: [lrange $untied 0 4]"
} else {
    result 1 "inputs tied" "$input_count inputs, RESET_B high and the rest low"
}

set worst_fanout 0
set worst_tie none
set over {}
dict for {tie net} $tie_loads {
    set fanout 0
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "INPUT"} {
            incr fanout
        }
    }
    if {$fanout > $worst_fanout} {
        set worst_fanout $fanout
        set worst_tie $tie
    }
    if {$fanout > $tie_fanout} {
        lappend over "$tie drives $fanout"
    }
}
if {[dict size $tie_loads] == 0} {
    result 0 "tie fanout" "no spare tie cell drives a net"
} elseif {[llength $over]} {
    result 0 "tie fanout" "ties over $tie_fanout inputs ([llength $over]): [lrange $over 0 4]"
} else {
    result 1 "tie fanout" "at most $worst_fanout inputs a tie ($worst_tie), limit $tie_fanout"
}

if {[llength $loaded]} {
    result 0 "outputs open" "[llength $loaded] outputs read: [lrange $loaded 0 4]"
} else {
    result 1 "outputs open" "$output_count outputs unread"
}

set strangers {}
dict for {net_name net} $spare_nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
        if {![is_spare [$other getInst]]
                && ![dict exists $change_pins "[plain [[$other getInst] getName]]/[[$other getMTerm] getName]"]} {
            lappend strangers "[plain [[$other getInst] getName]]/[[$other getMTerm] getName] on [plain $net_name]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend strangers "port [plain [$bterm getName]] on [plain $net_name]"
    }
}
if {[llength $strangers]} {
    result 0 "spare nets" "[llength $strangers] other pins: [lrange $strangers 0 4]"
} else {
    result 1 "spare nets" "[dict size $spare_nets] nets reach spares only"
}

# every pin of the change's table as the layout has it
if {[llength $change_rows]} {
    set change_cells {}
    foreach row $change_rows {
        dict set change_cells [plain [lindex $row 0]] NULL
    }
    foreach inst [$block getInsts] {
        if {[dict exists $change_cells [plain [$inst getName]]]} {
            dict set change_cells [plain [$inst getName]] $inst
        }
    }
    set differ {}
    foreach row $change_rows {
        lassign $row cell pin was net
        set inst [dict get $change_cells [plain $cell]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        set now [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [plain [[$iterm getNet] getName]]}]
        if {$now ne [plain $net]} {
            lappend differ "$cell/$pin on '$now', the table has '$net'"
        }
    }
    if {[llength $differ]} {
        result 0 "change" "[llength $differ] of [llength $change_rows] pins differ: [lrange $differ 0 4]"
    } else {
        result 1 "change" [format "%d pins as the table has them, %d spares used (%s), %d of %d left" \
            [llength $change_rows] [dict size $used] [join [lsort [dict keys $used]] " "] \
            [expr {$spare_cells - [dict size $used]}] $spare_cells]
    }
}

# placement and scan
set loose {}
set chained_spares {}
set fixed 0
set all_spares [concat {*}[dict values $spares]]
foreach inst $all_spares {
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED PLACED}} {
        lappend loose "[plain [$inst getName]] $status"
    } elseif {$status ne "PLACED"} {
        incr fixed
    }
    if {[dict exists $chained [plain [$inst getName]]]} {
        lappend chained_spares [plain [$inst getName]]
    }
}
if {[llength $loose]} {
    result 0 "placed" "[llength $loose] not placed: [lrange $loose 0 4]"
} else {
    result 1 "placed" "[llength $all_spares] cells placed, $fixed of them fixed"
}
if {[llength $chained_spares]} {
    result 0 "off scan chains" "[llength $chained_spares] on a chain: [lrange $chained_spares 0 4]"
} else {
    result 1 "off scan chains" "none of [dict size $chained] chain members is a spare"
}

# cluster centres, and each logic cell to the nearest
set centres {}
dict for {cluster members} $spares {
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach inst $members {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres $cluster [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
}

proc nearest {x y} {
    global centres
    set best 1e18
    set best_cluster none
    foreach {cluster cx cy} $centres {
        set square [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$square < $best} {
            set best $square
            set best_cluster $cluster
        }
    }
    list $best_cluster [expr {sqrt($best)}]
}

set worst -1.0
set worst_cell none
set worst_cluster none
set served {}
set reach {}
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [nearest $x $y] cluster distance
    dict incr served $cluster
    if {![dict exists $reach $cluster] || [dict get $reach $cluster] < $distance} {
        dict set reach $cluster $distance
    }
    if {$distance > $worst} {
        set worst $distance
        set worst_cell [plain [$inst getName]]
        set worst_cluster $cluster
        set worst_at [format "%.1f %.1f" $x $y]
    }
}
if {[llength $logic] == 0} {
    result 0 "logic to cluster" "no logic cell"
} else {
    result [expr {$worst <= $distance_limit}] "logic to cluster" [format "%.1f um at most (limit %.0f), %s at (%s) to %s, %d logic cells" \
        $worst $distance_limit $worst_cell $worst_at $worst_cluster [llength $logic]]
}

# cluster table
set out [open $::env(SPARE_CLUSTERS) w]
puts $out "# level $level: cluster, centre x and y (um), spares, ties, logic cells nearest to it, farthest of them (um), spares used by a change"
foreach {cluster cx cy} [lsort -stride 3 -dictionary $centres] {
    set ties 0
    foreach inst [dict get $spares $cluster] {
        if {[[$inst getMaster] getName] in [list $tie_high_master $tie_low_master]} {
            incr ties
        }
    }
    set count [expr {[dict exists $served $cluster] ? [dict get $served $cluster] : 0}]
    set far [expr {[dict exists $reach $cluster] ? [dict get $reach $cluster] : 0.0}]
    set taken [llength [lsearch -all -exact [dict values $used] $cluster]]
    puts $out [format "%s %.1f %.1f %d %d %d %.1f %d" $cluster $cx $cy \
        [expr {[llength [dict get $spares $cluster]] - $ties}] $ties $count $far $taken]
}
close $out

write_result
if {$failures} {
    exit 1
}
