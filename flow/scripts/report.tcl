proc clock_slack {clock} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        return [list "not defined" ""]
    }
    set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return [list "no paths" ""]
    }
    set worst [get_property [lindex $ends 0] slack]
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= 0} break
        set total [expr {$total + $slack}]
        incr failing
    }
    list [format "%.3f" $worst] [format "%.2f (%d endpoints)" $total $failing]
}

proc stage_report {stage started} {
    global build_dir level
    set block [ord::get_db_block]

    set cells 0
    set flops 0
    set buffers 0
    set macros 0
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        incr cells
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        set name [$master getName]
        if {[regexp {^sg13g2_s?df} $name]} { incr flops }
        if {[regexp {^sg13g2_(buf|inv)_} $name]} { incr buffers }
    }
    lassign [core_rect $block] x0 y0 x1 y1

    set out [open $build_dir/reports/$stage.rpt w]
    puts $out "level $level, stage $stage, run time [expr {[clock seconds] - $started}] s"
    puts $out [format "standard cells %d (flip-flops %d, buffers and inverters %d, spares and their ties %d), macros %d" \
        $cells $flops $buffers $spares $macros]
    puts $out [format "standard-cell area %.0f um2, core %.0f um2, rows open to cells %.0f um2" \
        [standard_cell_area $block] [expr {($x1 - $x0) * ($y1 - $y0)}] [free_area $block]]
    puts $out [format "utilization %.1f %%" [utilization_pct $block]]
    puts $out "setup at the slow corner (clock, WNS ns, TNS ns)"
    foreach clock {clk_core clk_ctrl} {
        lassign [clock_slack $clock] worst total
        puts $out "  $clock $worst $total"
    }
    close $out

    set in [open $build_dir/reports/$stage.rpt]
    puts [read $in]
    close $in
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
