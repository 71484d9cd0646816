set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# Liberty and netlists
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
    error "$::env(FLAT_TOP) does not link from the netlists and Liberty given"
}

# Without a block name the top is timed by the block's views alone, as sign-off times it.
set blocks {}
if {$::env(FLAT_BLOCK) ne ""} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $::env(FLAT_BLOCK)} {
            lappend blocks [get_full_name $cell]
        }
    }
    if {![llength $blocks]} {
        error "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
    }
}

# the top's parasitics, then the block's under each instance
proc read_parasitics {} {
    read_spef $::env(FLAT_SPEF)
    foreach block $::blocks {
        read_spef -path $block $::env(FLAT_BLOCK_SPEF)
    }
}
read_parasitics

# Port budgets count from the register that the top's sign-off run took as each clock's reference,
# as its facts file records it. Left to itself, the SDC's helper would choose among the blocks'
# registers too, which that run sees only as views, and an output's hold slack moves with the clock
# path it shares with that register. The helper still runs, and its own choice is recorded.
set references {}
set picks {}
if {$::env(FLAT_REFERENCE) ne ""} {
    if {![file isfile $::env(FLAT_REFERENCE)]} {
        error "$::env(FLAT_REFERENCE) is missing"
    }
    set facts [open $::env(FLAT_REFERENCE)]
    foreach line [split [read $facts] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "reference"} continue
        if {[llength $fields] != 4} {
            error "$::env(FLAT_REFERENCE): unparsed line '$line'"
        }
        dict set references [lindex $fields 1] [lindex $fields 2]
    }
    close $facts
    if {![dict size $references]} {
        error "$::env(FLAT_REFERENCE) records no reference register"
    }
    trace add execution source leave take_references
}

proc recorded_reference {clock} {
    set own [own_reference $clock]
    set clock [get_name [lindex [get_clocks $clock] 0]]
    if {![dict exists $::references $clock]} {
        error "$::env(FLAT_REFERENCE) records no reference register of $clock"
    }
    set name [dict get $::references $clock]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_full_name $pin] ne $name || ![get_property $pin is_register_clock]} {
        error "$name, the reference of $clock at sign-off, is no register clock pin of $::env(FLAT_TOP)"
    }
    set at [lsearch -exact $own -reference_pin]
    lappend ::picks [list $clock $name [expr {$at < 0 ? "none" : [get_full_name [lindex $own $at+1]]}]]
    list -clock $clock -reference_pin $pin
}

proc refuse_mean {args} {
    error "mean_clock_arrival counts over this run's registers, and flat timing takes sign-off's references"
}

# once the SDC has sourced the helper
proc take_references {args} {
    if {[info procs ::at_mean_arrival] eq ""} return
    catch {rename ::own_reference {}}
    rename ::at_mean_arrival ::own_reference
    interp alias {} ::at_mean_arrival {} recorded_reference
    catch {rename ::mean_clock_arrival {}}
    interp alias {} ::mean_clock_arrival {} refuse_mean
}

# mode constraints as sign-off applies them
set ::clock_tree_built 1
source $::env(FLAT_SDC)
trace remove execution source leave take_references
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Sign-off reads the parasitics again once the SDC is in, since the timer keeps the nets it
# reduced for the SDC's clock arrival queries. This run does the same.
read_parasitics

set run [open $out_dir/run.tsv w]
puts $run "top\t$::env(FLAT_TOP)"
puts $run "blocks\t$blocks"
puts $run "mode\t$::env(FLAT_MODE)"
puts $run "corner\t$::env(FLAT_CORNER)"
puts $run "netlists\t$::env(FLAT_NETLISTS)"
puts $run "parasitics\t$::env(FLAT_SPEF) [expr {[llength $blocks] ? $::env(FLAT_BLOCK_SPEF) : ""}]"
puts $run "constraints\t$::env(FLAT_SDC)"
puts $run "references\t$::env(FLAT_REFERENCE)"
foreach pick $picks {
    puts $run "reference\t[join $pick \t]"
}
write_sdc -no_timestamp -digits 6 $out_dir/effective.sdc

# drivers of loaded nets that no parasitics reached
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare 0
set unannotated [open $out_dir/unannotated.txt w]
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    set loads -1
    if {[llength $object]} {
        set net [get_nets -quiet -of_objects $object]
        set members 0
        if {[llength $net]} {
            set members [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        }
        # an open output, such as a spare cell's, is on no net with members
        set loads [expr {$members ? $members - 1 : 0}]
    }
    puts $unannotated "$name\t$loads"
    if {$loads != 0} {
        incr bare
    }
}
close $unannotated
puts $run "unannotated\t$bare"

# each endpoint's worst path
set endpoints [open $out_dir/endpoints.tsv w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
        puts $endpoints [format "slack\t%s\t%s\t%d\t%.6f\t%s\t%s" $side [$end check_role] [[$end pin] is_top_level_port] \
            [get_property $end slack] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
}
puts $endpoints "end"
close $endpoints

# worst paths through the blocks' pins, clock pins aside
if {[llength $blocks]} {
    set boundary {}
    foreach block $blocks {
        foreach pin [get_pins $block/*] {
            if {![llength [get_property $pin clocks]]} {
                lappend boundary $pin
            }
        }
    }
    foreach side {max min} {
        set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts $run "crossing\t$side\tnone"
            continue
        }
        set end [lindex $ends 0]
        puts $run [format "crossing\t%s\t%.6f\t%s\t%s" $side [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
        report_checks -through $boundary -path_delay $side -group_path_count 1 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 4 > $out_dir/crossing_$side.rpt
    }
}

puts $run "end"
close $run
