set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# every spare input is tied low but the flops' reset
set high_pins {RESET_B}
set tie_masters [list [lindex $tech_tie_low 0] [lindex $tech_tie_high 0]]

proc box_center {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
}

# free sites of each row position, in sites from the core edge
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [lmap value [rect_um $block [$block getCoreArea]] {expr {round($value * $dbu)}}] core_x0 core_y0 core_x1 core_y1
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {([$box xMin] - $core_x0) / $site_width}]
    set x1 [expr {([$box xMax] - $core_x0) / $site_width}]
    dict lappend row_spans [expr {([$box yMin] - $core_y0) / $row_height}] [list $x0 $x1 [$row getOrient]]
}

# interval lists: sorted, disjoint {from to} pairs in sites
proc cut_intervals {intervals from to} {
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        if {$b <= $from || $a >= $to} {
            lappend result $interval
            continue
        }
        if {$a < $from} { lappend result [list $a $from] }
        if {$b > $to} { lappend result [list $to $b] }
    }
    return $result
}

proc intersect_intervals {left right} {
    set result {}
    foreach first $left {
        lassign $first a b
        foreach second $right {
            lassign $second c d
            set from [expr {max($a, $c)}]
            set to [expr {min($b, $d)}]
            if {$from < $to} { lappend result [list $from $to] }
        }
    }
    return $result
}

set free {}
set open {}
set orients {}
dict for {row_index rows} $row_spans {
    dict set free $row_index [lsort -integer -index 0 [lmap row $rows {lrange $row 0 1}]]
    dict set orients $row_index [lindex $rows 0 2]
}

# take a box (dbu) out of the free sites, and out of those open to clusters
proc occupy {x0 y0 x1 y1 {maps {free open}}} {
    global core_x0 core_y0 site_width row_height
    set from [expr {int(floor(double($x0 - $core_x0) / $site_width))}]
    set to [expr {int(ceil(double($x1 - $core_x0) / $site_width))}]
    set low [expr {int(floor(double($y0 - $core_y0) / $row_height))}]
    set high [expr {int(ceil(double($y1 - $core_y0) / $row_height))}]
    foreach map $maps {
        upvar #0 $map sites
        for {set row_index $low} {$row_index < $high} {incr row_index} {
            if {[dict exists $sites $row_index]} {
                dict set sites $row_index [cut_intervals [dict get $sites $row_index] $from $to]
            }
        }
    }
}

foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# placed logic
# Global placement leaves some cells over halos and macros, where legalization will move them, so
# only cells on free sites have to be within reach of a cluster.
proc on_free_site {x y} {
    global free dbu core_x0 core_y0 site_width row_height
    set row_index [expr {int(floor(($y * $dbu - $core_y0) / $row_height))}]
    set site [expr {int(floor(($x * $dbu - $core_x0) / $site_width))}]
    if {![dict exists $free $row_index]} {
        return 0
    }
    foreach interval [dict get $free $row_index] {
        lassign $interval from to
        if {$site >= $from && $site < $to} {
            return 1
        }
    }
    return 0
}

set logic {}
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"
            || [$master getName] in $tie_masters || [$inst getPlacementStatus] ne "PLACED"} continue
    incr logic_count
    set centre [box_center [$inst getBBox]]
    if {[on_free_site {*}$centre]} {
        lappend logic $centre
    }
}
if {[llength $logic] == 0} {
    error "spares: no placed logic"
}
set logic_on_sites [llength $logic]

# Repair places repeaters later in soft-blocked areas that hold logic: along the top's configuration
# column, and in the feet of its channels under the configuration nets that run along the
# partitions (up to 170 um high in R11's trials). The rows of such an area count as logic from its
# foot to its highest cell, and at least spare_area_foot high.
set area_step 20.0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    lassign [rect_um $block [$blockage getBBox]] bx0 by0 bx1 by1
    set inside [lmap cell $logic {
        lassign $cell cx cy
        expr {$cx >= $bx0 && $cx <= $bx1 && $cy >= $by0 && $cy <= $by1 ? $cy : [continue]}
    }]
    if {![llength $inside]} continue
    set top [expr {min($by1, max([tcl::mathfunc::max {*}$inside], $by0 + $spare_area_foot))}]
    for {set y [expr {$by0 + $area_step / 2}]} {$y < $top} {set y [expr {$y + $area_step}]} {
        for {set x [expr {$bx0 + $area_step / 2}]} {$x < $bx1} {set x [expr {$x + $area_step}]} {
            if {[on_free_site $x $y]} {
                lappend logic [list $x $y]
            }
        }
    }
}

# Clusters stay out of the box around each group of macros in spare_keepouts, unless a cell there
# has no other spot within reach.
set open $free
foreach group $spare_keepouts {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach name $group {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "spares: no macro $name"
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    occupy $x0 $y0 $x1 $y1 open
}

# cluster mix, packed into three rows
set db [ord::get_db]
set members {}
foreach {name count} $spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    if {![regexp {^sg13g2_(\w+?)_\d+$} $name -> kind]} {
        error "spares: no drive suffix on $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $master $kind]
    }
}
set low_inputs 0
set high_inputs 0
foreach member $members {
    foreach mterm [[lindex $member 0] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getName] in $high_pins} { incr high_inputs } else { incr low_inputs }
    }
}
set low_ties [expr {($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {($high_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set low_master [$db findMaster [lindex $tech_tie_low 0]]
set high_master [$db findMaster [lindex $tech_tie_high 0]]
for {set index 0} {$index < $low_ties} {incr index} { lappend members [list $low_master tielo] }
for {set index 0} {$index < $high_ties} {incr index} { lappend members [list $high_master tiehi] }

# cluster shapes: the mix packed into three rows, or into six for narrow areas
proc pack {members row_count} {
    global site_width
    set packed [lrepeat $row_count {}]
    set widths [lrepeat $row_count 0]
    foreach member [lsort -decreasing -integer -command {apply {{a b} {
            expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}}}} $members] {
        set narrow [lindex [lsort -integer -indices $widths] 0]
        lset packed $narrow [concat [lindex $packed $narrow] [list $member]]
        lset widths $narrow [expr {[lindex $widths $narrow] + [[lindex $member 0] getWidth] / $site_width}]
    }
    list $packed [tcl::mathfunc::max {*}$widths]
}
set shapes [list [pack $members 3] [pack $members 6]]

# the spot of a site map for a shape whose centre is nearest a point (um); returns the first site,
# the row and the distance, or {}
proc nearest_spot {x y map shape} {
    global dbu core_x0 core_y0 site_width row_height
    upvar #0 $map free
    lassign $shape packed span
    set row_count [llength $packed]
    set best {}
    set best_distance 1e12
    set target_x [expr {($x * $dbu - $core_x0) / $site_width - $span / 2.0}]
    foreach row_index [lsort -integer [dict keys $free]] {
        set centre_y [expr {($core_y0 + ($row_index + $row_count / 2.0) * $row_height) / double($dbu)}]
        set dy [expr {abs($centre_y - $y)}]
        if {$dy >= $best_distance} continue
        set common [dict get $free $row_index]
        for {set offset 1} {$offset < $row_count && [llength $common]} {incr offset} {
            if {![dict exists $free [expr {$row_index + $offset}]]} {
                set common {}
                break
            }
            set common [intersect_intervals $common [dict get $free [expr {$row_index + $offset}]]]
        }
        foreach interval $common {
            lassign $interval a b
            if {$b - $a < $span} continue
            set start [expr {min(max(round($target_x), $a), $b - $span)}]
            set dx [expr {($start - $target_x) * $site_width / double($dbu)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $start $row_index $distance]
            }
        }
    }
    return $best
}

# one cluster at the spot nearest a point; returns its centre in um
set clusters {}
proc add_cluster {x y {reach 1e12}} {
    global block clusters free orients core_x0 core_y0 site_width row_height tech_tie_low tech_tie_high \
        high_pins spare_tie_fanout shapes
    # the open map before the whole, and three rows before six, while the spot is within reach
    set spot {}
    foreach map {open free} {
        foreach shape $shapes {
            set candidate [nearest_spot $x $y $map $shape]
            if {$candidate eq ""} continue
            if {$spot eq "" || [lindex $candidate 2] < [lindex $spot 2]} {
                set spot $candidate
                set packed [lindex $shape 0]
            }
            if {[lindex $spot 2] <= $reach} break
        }
        if {$spot ne "" && [lindex $spot 2] <= $reach} break
    }
    if {$spot eq ""} {
        error [format "spares: no room for a cluster near %.1f %.1f um" $x $y]
    }
    lassign $spot start row_index
    set prefix [format "spare_c%02d" [llength $clusters]]
    set counts {}
    set cells {}
    set offset 0
    foreach row $packed {
        set row_at [expr {$row_index + $offset}]
        set x [expr {$core_x0 + $start * $site_width}]
        set y [expr {$core_y0 + $row_at * $row_height}]
        foreach member $row {
            lassign $member master kind
            set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            $inst setOrient [dict get $orients $row_at]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend cells $inst
            set x [expr {$x + [$master getWidth]}]
        }
        occupy [expr {$core_x0 + $start * $site_width}] $y $x [expr {$y + $row_height}]
        incr offset
    }

    # tie-offs
    set low_pin [lindex $tech_tie_low 1]
    set high_pin [lindex $tech_tie_high 1]
    set high_net [odb::dbNet_create $block ${prefix}_hi]
    [[$block findInst ${prefix}_tiehi_0] findITerm $high_pin] connect $high_net
    set low_nets {}
    for {set index 0} {[$block findInst ${prefix}_tielo_$index] ne "NULL"} {incr index} {
        set net [odb::dbNet_create $block ${prefix}_lo_$index]
        [[$block findInst ${prefix}_tielo_$index] findITerm $low_pin] connect $net
        lappend low_nets $net
    }
    set low_count 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getName] in $high_pins} {
                $iterm connect $high_net
            } else {
                $iterm connect [lindex $low_nets [expr {$low_count / $spare_tie_fanout}]]
                incr low_count
            }
        }
    }

    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $cells {
        lassign [rect_um $block [$inst getBBox]] a b c d
        set x0 [expr {min($x0, $a)}]
        set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]
        set y1 [expr {max($y1, $d)}]
    }
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    lappend clusters [list $prefix {*}$centre [llength $cells]]
    return $centre
}

# grid over the core, kept where logic lies within half a pitch
lassign [core_rect $block] x0 y0 x1 y1
set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch))}]
set lines [expr {int(ceil(($y1 - $y0) / $spare_pitch))}]
set grid_x0 [expr {($x0 + $x1 - ($columns - 1) * $spare_pitch) / 2}]
set grid_y0 [expr {($y0 + $y1 - ($lines - 1) * $spare_pitch) / 2}]
set points {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$grid_x0 + $column * $spare_pitch}]
        set y [expr {$grid_y0 + $line * $spare_pitch}]
        foreach cell $logic {
            lassign $cell cx cy
            if {hypot($cx - $x, $cy - $y) <= $spare_keep_radius} {
                lappend points [list $x $y]
                break
            }
        }
    }
}
set nearest [lrepeat [llength $logic] 1e12]
proc cover {centre} {
    global logic nearest
    lassign $centre x y
    set index 0
    foreach cell $logic {
        lassign $cell cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < [lindex $nearest $index]} {
            lset nearest $index $distance
        }
        incr index
    }
}
foreach point $points {
    cover [add_cluster {*}$point]
}
set grid_clusters [llength $clusters]

# more clusters until every logic cell has one within reach
while 1 {
    set worst [lindex [lsort -real -decreasing -indices $nearest] 0]
    if {[lindex $nearest $worst] <= $spare_reach} break
    cover [add_cluster {*}[lindex $logic $worst] $spare_reach]
    if {[lindex $nearest $worst] > $spare_reach} {
        error [format "spares: no room for a cluster within %.0f um of %.1f %.1f um" $spare_reach {*}[lindex $logic $worst]]
    }
}

# FIRM alone keeps legalization off the spares, but repair still resizes or removes hand-placed
# cells and their tie nets unless they are marked dont_touch as well.
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
global_connect

# summary
set cluster_count [llength $clusters]
set spare_count [expr {$cluster_count * [tcl::mathop::+ {*}[dict values $spare_cells]]}]
set tie_count [expr {$cluster_count * ($low_ties + $high_ties)}]
# share of the placed cells, ties and spares included, as the finished layout is counted
set placed_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] eq "CORE"} {
        incr placed_count
    }
}
set share [expr {100.0 * $spare_count / $placed_count}]
puts [format "spares: %d clusters (%d on the grid), %d cells and %d ties, %.2f %% of %d placed cells, farthest logic %.1f um, %d cells off free sites" \
    $cluster_count $grid_clusters $spare_count $tie_count $share $placed_count [tcl::mathfunc::max {*}$nearest] \
    [expr {$logic_count - $logic_on_sites}]]
set out [open $build_dir/reports/spares.txt w]
puts $out "# cluster, centre x y um, cells"
foreach cluster $clusters {
    lassign $cluster name x y count
    puts $out [format "%s %.2f %.2f %d" $name $x $y $count]
}
close $out
lassign $spare_share low high
if {$share < $low || $share > $high} {
    error [format "spares: %.2f %% of placed cells, outside %.1f to %.1f %%" $share $low $high]
}
