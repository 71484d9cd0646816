proc to_um {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc rect_um {block box} {
    list [to_um $block [$box xMin]] [to_um $block [$box yMin]] [to_um $block [$box xMax]] [to_um $block [$box yMax]]
}

proc instances_of {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc block_instances {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc core_rect {block} {
    rect_um $block [$block getCoreArea]
}

# Rows are cut under macros, halos and keep-outs, so their area is what cells may use, less
# the rows under soft blockages, which only repeaters may use.
proc free_area {block} {
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend soft [rect_um $block [$blockage getBBox]]
        }
    }
    set area 0.0
    foreach row [$block getRows] {
        lassign [rect_um $block [$row getBBox]] x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
        foreach box $soft {
            lassign $box bx0 by0 bx1 by1
            set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
            set dy [expr {min($y1, $by1) - max($y0, $by0)}]
            if {$dx > 0 && $dy > 0} {
                set area [expr {$area - $dx * $dy}]
            }
        }
    }
    return $area
}

proc standard_cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [to_um $block [$master getWidth]] * [to_um $block [$master getHeight]]}]
    }
    return $area
}

proc utilization_pct {block} {
    expr {100.0 * [standard_cell_area $block] / [free_area $block]}
}

# The repairs' utilization limit counts every cell, macros included, over the core area. This
# gives the value of that limit at which the standard cells fill limit percent of the rows open
# to them.
proc repair_utilization_cap {block limit} {
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set cells [expr {$cells + [to_um $block [$master getWidth]] * [to_um $block [$master getHeight]]}]
    }
    lassign [core_rect $block] x0 y0 x1 y1
    set core [expr {($x1 - $x0) * ($y1 - $y0)}]
    set grow [expr {$limit / 100.0 * [free_area $block] - [standard_cell_area $block]}]
    set cap [expr {100.0 * ($cells + $grow) / $core}]
    puts [format "repair utilization limit %.1f %% of the rows: %.2f %% of the core" $limit $cap]
    return $cap
}
