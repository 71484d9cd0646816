foreach name {SPARE_LEFS SPARE_LEVEL SPARE_CASE SPARE_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare cases: $name is not set"
        exit 1
    }
}
set level $::env(SPARE_LEVEL)
set case $::env(SPARE_CASE)
set work $::env(SPARE_WORK)

foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
}
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db] $level]
$block setDefUnits 1000
$block setDieArea [odb::new_Rect 0 0 400000 400000]

proc um {value} {
    expr {round($value * 1000)}
}

proc add_cell {master_name name x y} {
    global db block
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        puts "spare cases: no master $master_name"
        exit 1
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

# logic on a square grid, each cell feeding the next
set pitch [expr {$case eq "count_low" ? 4.4 : 7.0}]
set masters {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xnor2_1 sg13g2_a22oi_1 sg13g2_buf_1 \
    sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_sdfrbpq_1}
set steps [expr {int(396.0 / $pitch) + 1}]
set index 0
set previous ""
set flops {}
for {set row 0} {$row < $steps} {incr row} {
    for {set column 0} {$column < $steps} {incr column} {
        set master_name [lindex $masters [expr {$index % [llength $masters]}]]
        set inst [add_cell $master_name "u_logic.g\\\[$index\\\]" [expr {$column * $pitch}] [expr {$row * $pitch}]]
        if {$master_name eq "sg13g2_sdfrbpq_1"} {
            lappend flops [$inst getName]
        }
        if {$previous ne ""} {
            set net [odb::dbNet_create $block n$index]
            [lindex [pins $previous OUTPUT] 0] connect $net
            [lindex [pins $inst INPUT] 0] connect $net
        }
        set previous $inst
        incr index
    }
}

# clusters on a 200 um grid, ties beside them
set mux [expr {($level eq "hopacq") != ($case eq "wrong_mux") ? "sg13g2_mux2_2" : "sg13g2_mux2_1"}]
set mix [list sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
    sg13g2_inv_1 sg13g2_inv_1 sg13g2_inv_4 $mux sg13g2_xnor2_1 sg13g2_a22oi_1 sg13g2_buf_4]
set cluster 0
if {$case ne "none"} {
    foreach {grid_x grid_y} {100 100 300 100 100 300 300 300} {
        set tag [format c%02d $cluster]
        set x [expr {$grid_x - 18.0}]
        set y [expr {$grid_y - 5.67}]
        set counts {}
        set cells {}
        foreach master_name $mix {
            set kind [regsub {^sg13g2_} [regsub {_\d+$} $master_name {}] {}]
            set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$number + 1}]
            set inst [add_cell $master_name spare_${tag}_${kind}_$number $x $y]
            lappend cells $inst
            set x [expr {$x + [[$inst getMaster] getWidth] / 1000.0}]
            if {$x > $grid_x + 12.0} {
                set x [expr {$grid_x - 18.0}]
                set y [expr {$y + 3.78}]
            }
        }
        set lows {}
        for {set k 0} {$k < 4} {incr k} {
            set tie [add_cell sg13g2_tielo spare_${tag}_tielo_$k $x $y]
            set net [odb::dbNet_create $block spare_${tag}_lo_$k]
            [$tie findITerm L_LO] connect $net
            lappend lows $net
            set x [expr {$x + 1.92}]
        }
        set tie [add_cell sg13g2_tiehi spare_${tag}_tiehi_0 $x $y]
        set high [odb::dbNet_create $block spare_${tag}_hi]
        [$tie findITerm L_HI] connect $high
        set low_inputs 0
        foreach inst $cells {
            foreach iterm [pins $inst INPUT] {
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    $iterm connect $high
                } else {
                    $iterm connect [lindex $lows [expr {$low_inputs / 8}]]
                    incr low_inputs
                }
            }
        }
        incr cluster
    }
}

# spoiled copies
proc spare {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        puts "spare cases: no instance $name"
        exit 1
    }
    return $inst
}

switch -- $case {
    good - none - count_low - wrong_mux - chained {}
    joined {
        # a metal-only change: a spare nand2 between two logic cells, and a logic input on a tie
        set nand [spare spare_c00_nand2_0]
        set input [[$block findInst "u_logic.g\\\[7\\\]"] findITerm A]
        set rows {}
        foreach {pin net} [list A n5 B n6] {
            set iterm [$nand findITerm $pin]
            set was [[$iterm getNet] getName]
            $iterm disconnect
            $iterm connect [$block findNet $net]
            lappend rows [list spare_c00_nand2_0 $pin $was $net "joined"]
        }
        set joined [odb::dbNet_create $block joined]
        [$nand findITerm Y] connect $joined
        lappend rows [list spare_c00_nand2_0 Y {} joined "drives the new net"]
        $input disconnect
        $input connect $joined
        lappend rows [list {u_logic.g[7]} A n7 joined "reads the spare"]
        set iterm [[$block findInst "u_logic.g\\\[8\\\]"] findITerm A]
        $iterm disconnect
        $iterm connect [$block findNet spare_c00_hi]
        lappend rows [list {u_logic.g[8]} A n8 spare_c00_hi "tied high"]
        set out [open $work/$case.change w]
        puts $out "cell\tpin\tbase net\tnew net\treason"
        foreach row $rows {
            puts $out [join $row \t]
        }
        close $out
    }
    output_on_logic {
        [[spare spare_c00_nand2_0] findITerm Y] connect [$block findNet n5]
    }
    input_untied {
        [[spare spare_c01_xnor2_0] findITerm A] disconnect
    }
    reset_low {
        set iterm [[spare spare_c01_sdfrbpq_1] findITerm RESET_B]
        $iterm disconnect
        $iterm connect [$block findNet spare_c01_lo_3]
    }
    tie_overload {
        set iterm [[spare spare_c02_buf_0] findITerm A]
        $iterm disconnect
        $iterm connect [$block findNet spare_c02_lo_0]
    }
    missing_cell {
        odb::dbInst_destroy [spare spare_c02_a22oi_0]
    }
    far_cluster {
        foreach inst [$block getInsts] {
            if {[string match spare_c03_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    unplaced {
        [spare spare_c00_inv_2] setPlacementStatus UNPLACED
    }
    default {
        puts "spare cases: no case $case"
        exit 1
    }
}

# scan chains of the logic flops
set chains [open $work/$case.chains w]
puts $chains "# chain, position or lockup, instance, clock"
set position 0
foreach flop $flops {
    puts $chains "0 $position $flop clk"
    incr position
}
if {$case eq "chained"} {
    puts $chains "0 $position spare_c01_sdfrbpq_0 clk"
}
close $chains
write_db $work/$case.odb
