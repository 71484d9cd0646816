source flow/scripts/setup.tcl
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $build_dir/$::env(VIEWS_STAGE).odb

# The timing view counts the driving cell of the clock port into every arc, so it is written
# from a copy of the constraints without set_driving_cell.
set in [open $::env(FLOW_SDC)]
set text [read $in]
close $in
regsub -all {\\\n} $text { } text
set sdc $views_dir/${level}_$corner.sdc
set out [open $sdc w]
puts $out [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
close $out

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/$::env(VIEWS_STAGE).spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}

# The abstract obstructs every used layer over the whole die, the block's own keep-out included.
# The layout holds nothing in its keep-out but supply straps on TopMetal2, which are pins, so the
# obstruction of every layer is split around the keep-out and the chip can use the area.
proc cut_rect {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend pieces $rect
            continue
        }
        set cx0 [expr {max($x0, $hx0)}]
        set cx1 [expr {min($x1, $hx1)}]
        foreach piece [list [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1] \
                [list $cx0 $y0 $cx1 [expr {max($y0, $hy0)}]] [list $cx0 [expr {min($y1, $hy1)}] $cx1 $y1]] {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
                lappend pieces $piece
            }
        }
    }
    return $pieces
}

if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set holes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend holes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
    set holes [lsort -unique $holes]

    set in [open $views_dir/$level.lef]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    set out [open $views_dir/$level.lef w]
    set in_obs 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [llength $holes] && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            set rects [list [list $x0 $y0 $x1 $y1]]
            foreach hole $holes {
                set rects [cut_rect $rects $hole]
            }
            foreach rect $rects {
                puts $out "${indent}RECT  [join [lmap value $rect {format %.3f $value}] { }] ;"
            }
            continue
        }
        puts $out $line
    }
    close $out
}
