define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# worst setup and hold at each corner, added to a stage's report
proc corner_report {stage} {
    global build_dir
    set out [open $build_dir/reports/$stage.rpt a]
    puts $out "slack at each corner (corner, setup WNS and TNS ns, hold WNS and TNS ns)"
    foreach corner {slow fast} {
        set line "  $corner"
        foreach side {max min} {
            set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack -slack_max 0.0]
            set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [get_property $end slack]}]
            }
            append line [format " %.3f %.2f (%d)" [get_property [lindex $worst 0] slack] $total [llength $ends]]
        }
        puts $out $line
    }
    close $out
    puts [exec tail -3 $build_dir/reports/$stage.rpt]
}

# Timing repair takes out buffers that stand alone on a port net, and sign-off wants one at every
# switching input, so each input net that reaches logic gets a new one.
proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
                || [$bterm getName] in $clock_ports || [llength [$net getITerms]] == 0} continue
        set logic 0
        foreach iterm [$net getITerms] {
            if {![regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
                set logic 1
            }
        }
        if {!$logic} continue
        insert_buffer -buffer_cell $::port_buffer -net [$net getName] -buffer_name port_buffer
        incr added
    }
    puts "port buffers: $added inputs buffered again"
    return $added
}

# Sign-off extracts with the kit's rules and times the slow corner with every capacitance 12%
# heavier and the fast corner 12% lighter. The routed stages read the flow's extraction at each
# corner the same way, through the SPEF's capacitance unit, so that their repair and reports see
# the corners that sign-off sees.
set corner_cap_scale {slow 1.12 fast 0.88}
proc read_corner_spefs {spef} {
    set in [open $spef]
    set text [read $in]
    close $in
    if {![regexp -lineanchor {^\*C_UNIT 1 PF$} $text]} {
        error "$spef: no capacitance unit of 1 PF to scale"
    }
    dict for {corner scale} $::corner_cap_scale {
        set path [file rootname $spef]_$corner.spef
        set out [open $path w]
        puts -nonewline $out [regsub -lineanchor {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $out
        read_spef -corner $corner $path
    }
}
