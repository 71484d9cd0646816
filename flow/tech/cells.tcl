lassign $argv out_dir typ_lib cell_lef layer_rc
set kit_excludes [lrange $argv 4 end]

# fanout limit of the kit's Liberty, which the clock tree must keep too
set fanout 8
# clock pin slew limit at the typical corner
set clock_slew 0.150
# wire in um of one fanout-8 net: eight scan flops at 62% fill a square of about 29 um and the next
# level up eight such squares (82 um), and a tree over eight points takes about three sides of it
set leaf_wire 90
set trunk_wire 250

# wire capacitance per um, the larger of the two directions that unrouted nets take
proc set_layer_rc {args} {}
proc set_wire_rc {args} {
    if {"-signal" ni $args} return
    set ::wire_cap [expr {max([dict get [lrange $args 1 end] -h_capacitance], [dict get [lrange $args 1 end] -v_capacitance])}]
}
source $layer_rc

proc getdef {dictionary args} {
    set default [lindex $args end]
    set keys [lrange $args 0 end-1]
    if {[dict exists $dictionary {*}$keys]} { return [dict get $dictionary {*}$keys] }
    return $default
}

proc read_liberty {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text

    set cells {}
    set stack {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
            set outer [lindex $stack end 0]
            lappend stack [list $group $name]
            switch $group {
                cell { set cell $name; dict set cells $cell pins {} }
                pin {
                    # pins inside test_cell repeat the cell's own with scan roles
                    if {$outer eq "cell"} { set pin $name; dict set cells $cell pins $pin {} } else { set pin "" }
                }
                timing { set timing {} }
                test_cell { dict set cells $cell scan true }
                ff - latch - statetable { if {$outer eq "cell"} { dict set cells $cell state $group } }
            }
            continue
        }
        if {$line eq "\}"} {
            lassign [lindex $stack end] group name
            set stack [lrange $stack 0 end-1]
            if {$group eq "timing" && $pin ne "" && [dict exists $timing cell_rise] && ![dict exists $cells $cell pins $pin timing]} {
                dict set cells $cell pins $pin timing $timing
            }
            continue
        }
        set depth [llength $stack]
        set parent [lindex $stack end 0]
        if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
            if {$parent eq "cell" && $key in {area dont_use}} {
                dict set cells $cell $key $value
            } elseif {$parent eq "pin" && $pin ne "" && $key in {direction function capacitance max_capacitance three_state clock}} {
                dict set cells $cell pins $pin $key $value
            } elseif {$parent eq "timing" && $key eq "related_pin"} {
                dict set timing related_pin $value
            }
            continue
        }
        if {$depth >= 2 && [lindex $stack end-1 0] eq "timing" && $pin ne ""
                && [regexp {^(index_1|index_2|values)\s*\((.*)\)\s*;$} $line -> key body]} {
            set rows {}
            foreach row [regexp -all -inline {"[^"]*"} $body] {
                lappend rows [lmap number [split [string trim $row {"}] ,] { string trim $number }]
            }
            if {$key ne "values"} { set rows [lindex $rows 0] }
            dict set timing $parent $key $rows
            continue
        }
    }
    return $cells
}

# bilinear lookup in a table over input slew and load
proc lookup {table slew load} {
    set slews [dict get $table index_1]
    set loads [dict get $table index_2]
    set values [dict get $table values]
    set i [bracket $slews $slew]
    set j [bracket $loads $load]
    set s0 [lindex $slews $i]; set s1 [lindex $slews $i+1]
    set l0 [lindex $loads $j]; set l1 [lindex $loads $j+1]
    set fs [expr {($slew - $s0) / ($s1 - $s0)}]
    set fl [expr {($load - $l0) / ($l1 - $l0)}]
    set v00 [lindex $values $i $j];   set v01 [lindex $values $i $j+1]
    set v10 [lindex $values $i+1 $j]; set v11 [lindex $values $i+1 $j+1]
    expr {(1 - $fs) * ((1 - $fl) * $v00 + $fl * $v01) + $fs * ((1 - $fl) * $v10 + $fl * $v11)}
}

proc bracket {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$value < [lindex $axis $i+1]} break
    }
    return $i
}

proc output_pins {cell} {
    dict filter [dict get $cell pins] script {name pin} { expr {[getdef $pin direction ""] eq "output"} }
}

proc input_pins {cell} {
    dict filter [dict get $cell pins] script {name pin} { expr {[getdef $pin direction ""] eq "input"} }
}

# the worse of rise and fall for one table pair
proc worst {timing kinds slew load} {
    tcl::mathfunc::max {*}[lmap kind $kinds { lookup [dict get $timing $kind] $slew $load }]
}

set cells [read_liberty $typ_lib]
if {![dict size $cells]} { error "no cells in $typ_lib" }

# cell names with a layout
set channel [open $cell_lef]
set laid [regexp -all -inline -line {^MACRO\s+(\S+)} [read $channel]]
close $channel
set laid [lmap {whole name} $laid { set name }]

# excluded cells, with the reason for each
set excluded {}
foreach path $kit_excludes {
    set channel [open $path]
    foreach name [split [read $channel] \n] {
        set name [string trim $name]
        if {$name ne "" && ![string match #* $name]} { dict set excluded $name "kit exclude list" }
    }
    close $channel
}
dict for {name cell} $cells {
    set outputs [output_pins $cell]
    if {[getdef $cell dont_use false] eq "true"} {
        dict set excluded $name "marked in Liberty"
    } elseif {$name ni $laid} {
        dict set excluded $name "no layout"
    } elseif {[getdef $cell state ""] eq "latch"} {
        dict set excluded $name "latch"
    } elseif {[llength [dict filter $outputs script {pin attributes} { dict exists $attributes three_state }]]} {
        dict set excluded $name "three-state output"
    }
}
set dont_use [lsort [dict keys $excluded]]

# buffers and inverters, by function
set buffers {}
set inverters {}
dict for {name cell} $cells {
    if {$name in $dont_use || [dict exists $cell state]} continue
    set inputs [input_pins $cell]
    set outputs [output_pins $cell]
    if {[dict size $inputs] != 1 || [dict size $outputs] != 1} continue
    set input [lindex [dict keys $inputs] 0]
    set output [lindex [dict values $outputs] 0]
    if {![dict exists $output timing]} continue
    set function [string map {" " ""} [getdef $output function ""]]
    if {$function eq $input} {
        lappend buffers $name
    } elseif {$function in [list "!$input" "!($input)" "($input)'" "$input'"]} {
        lappend inverters $name
    }
}

proc input_cap {cells name} {
    set pin [lindex [dict values [input_pins [dict get $cells $name]]] 0]
    dict get $pin capacitance
}

proc arc {cells name} {
    dict get [lindex [dict values [output_pins [dict get $cells $name]]] 0] timing
}

proc delay_at {cells name slew load} {
    worst [arc $cells $name] {cell_rise cell_fall} $slew $load
}

proc slew_at {cells name slew load} {
    worst [arc $cells $name] {rise_transition fall_transition} $slew $load
}

if {![llength $buffers]} { error "no buffers in $typ_lib" }

# hold-fix cells: buffers at least one and a half times slower than the fastest buffer
set reference_load 0.01
set reference_slew 0.1
set fastest [tcl::mathfunc::min {*}[lmap name $buffers { delay_at $cells $name $reference_slew $reference_load }]]
set hold_cells {}
set hold_report {}
foreach name $buffers {
    set delay [delay_at $cells $name $reference_slew $reference_load]
    lappend hold_report [format "%-22s %.3f ns" $name $delay]
    if {$delay >= 1.5 * $fastest} { lappend hold_cells $name }
}

# clock-tree cells: each must drive its fanout within the clock slew limit, at the leaf (scan flop
# clock pins) and one level up (its own inputs), and delay cells are left out
set flop_clock 0
dict for {name cell} $cells {
    if {[getdef $cell state ""] ne "ff" || $name in $dont_use} continue
    dict for {pin attributes} [dict get $cell pins] {
        if {[getdef $attributes clock false] eq "true"} {
            set flop_clock [expr {max($flop_clock, [dict get $attributes capacitance])}]
        }
    }
}
set cts_cells {}
set cts_report {}
foreach name [concat $buffers $inverters] {
    if {$name in $hold_cells} continue
    set leaf [expr {$fanout * $flop_clock + $leaf_wire * $wire_cap}]
    set trunk [expr {$fanout * [input_cap $cells $name] + $trunk_wire * $wire_cap}]
    set leaf_slew [slew_at $cells $name $clock_slew $leaf]
    set trunk_slew [slew_at $cells $name $clock_slew $trunk]
    lappend cts_report [format "%-22s leaf %.4f pF %.3f ns  trunk %.4f pF %.3f ns" $name $leaf $leaf_slew $trunk $trunk_slew]
    if {$leaf_slew <= $clock_slew && $trunk_slew <= $clock_slew} { lappend cts_cells $name }
}
set cts_cells [lsort -command [list apply {{cells a b} {
    expr {[input_cap $cells $a] < [input_cap $cells $b] ? -1 : 1}
}} $cells] $cts_cells]

# synthesis also leaves scan flops to scan insertion and delay cells to hold repair
set synth_excluded $excluded
dict for {name cell} $cells {
    if {[getdef $cell scan false]} { dict set synth_excluded $name "scan flop" }
}
foreach name $hold_cells { dict set synth_excluded $name "delay cell" }
set dont_use_synth [lsort [dict keys $synth_excluded]]

# tie cells: an output with a constant function and no input
set tie_high {}
set tie_low {}
dict for {name cell} $cells {
    if {[dict size [input_pins $cell]] != 0} continue
    dict for {pin attributes} [output_pins $cell] {
        switch -- [getdef $attributes function ""] {
            1 { lappend tie_high $name $pin }
            0 { lappend tie_low $name $pin }
        }
    }
}
if {[llength $tie_high] != 2 || [llength $tie_low] != 2} {
    error "expected one tie-high and one tie-low cell, found {$tie_high} {$tie_low}"
}
foreach {list label} [list $cts_cells "clock-tree" $hold_cells "hold-fix" $dont_use "excluded"] {
    if {![llength $list]} { error "no $label cells derived from $typ_lib" }
}

# outputs
file mkdir $out_dir
proc write_list {path items} {
    set channel [open $path.new w]
    foreach item $items { puts $channel $item }
    close $channel
    file rename -force $path.new $path
}
write_list $out_dir/dont_use.txt $dont_use
write_list $out_dir/dont_use_synth.txt $dont_use_synth
write_list $out_dir/dont_use.report [lmap name $dont_use_synth { format "%-22s %s" $name [dict get $synth_excluded $name] }]
write_list $out_dir/cts_cells.txt $cts_cells
write_list $out_dir/hold_cells.txt $hold_cells
write_list $out_dir/tie_cells.txt [list $tie_high $tie_low]
write_list $out_dir/cts_cells.report $cts_report
write_list $out_dir/hold_cells.report $hold_report

set channel [open $out_dir/cells.tcl.new w]
puts $channel [list set tech_dont_use $dont_use]
set cts_buffers [lmap name $cts_cells { if {$name in $buffers} { set name } else continue }]
set cts_inverters [lmap name $cts_cells { if {$name in $inverters} { set name } else continue }]
puts $channel [list set tech_cts_buffers $cts_buffers]
puts $channel [list set tech_cts_inverters $cts_inverters]
puts $channel [list set tech_cts_root_buffer [lindex $cts_buffers end]]
puts $channel [list set tech_hold_buffers $hold_cells]
puts $channel [list set tech_tie_high $tie_high]
puts $channel [list set tech_tie_low $tie_low]
close $channel
file rename -force $out_dir/cells.tcl.new $out_dir/cells.tcl
