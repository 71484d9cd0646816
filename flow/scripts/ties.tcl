# Tie cells at macro pins.
# The SRAMs' test and mask inputs are held constant, some 150 pins a macro, and the repairs give
# each such pin a tie cell of its own (over 900 in the partition, 1.0 point of its utilization).
# Here the pins of one macro that one level holds share tie cells: each stretch of up to
# 2 x max_fanout neighbouring pins along the macro's edge is held by two cells, one on every other
# pin, because where neighbouring pins were on one net the router closed rings of wire between
# them. The cell that stays for a run is the one at its middle pin, so the wires stay a few
# microns long, and its net is kept whole through the later repairs, which would otherwise give
# each pin its own tie cell again.
proc share_macro_ties {block max_fanout} {
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^sg13g2_tie(lo|hi)$} [$master getName]]} continue
        set out NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set out $iterm }
        }
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        set net [$out getNet]
        if {[llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {![[[$load getInst] getMaster] isBlock]} continue
        set box [$load getBBox]
        # pins along one edge of the macro sort by x plus y
        set key [list [[$load getInst] getName] [$master getName]]
        dict lappend groups $key [list [expr {[$box xCenter] + [$box yCenter]}] $inst $net $load]
    }
    set kept 0
    set removed 0
    dict for {key members} $groups {
        set members [lsort -integer -index 0 $members]
        set runs {}
        for {set first 0} {$first < [llength $members]} {incr first [expr {2 * $max_fanout}]} {
            set stretch [lrange $members $first [expr {$first + 2 * $max_fanout - 1}]]
            foreach parity {0 1} {
                set run {}
                for {set i $parity} {$i < [llength $stretch]} {incr i 2} {
                    lappend run [lindex $stretch $i]
                }
                if {[llength $run]} { lappend runs $run }
            }
        }
        foreach run $runs {
            lassign [lindex $run [expr {[llength $run] / 2}]] - keep keep_net
            foreach member $run {
                lassign $member - inst net load
                if {$inst eq $keep} continue
                $load disconnect
                $load connect $keep_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
            set_dont_touch [get_nets [$keep_net getName]]
            incr kept
        }
    }
    puts "macro ties: $kept tie cells hold the macros' constant pins, $removed removed"
}
