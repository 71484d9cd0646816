lassign $argv rules_path lef_path itf_path

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# routing layers in order, with pitch and width
set layers {}
set layer ""
foreach line [split [slurp $lef_path] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER { if {[llength $words] == 2} { set layer [lindex $words 1]; set kind "" } }
        TYPE { set kind [lindex $words 1] }
        PITCH { if {$kind eq "ROUTING"} { dict set layers $layer pitch [lindex $words 1] } }
        WIDTH { if {$kind eq "ROUTING" && [llength $words] == 3} { dict set layers $layer width [lindex $words 1] } }
        END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
}

# pattern tables: {dist coupling fringe resistance} rows, by "Metal N OVER a UNDER b"
set tables {}
set name ""
foreach line [split [slurp $rules_path] \n] {
    set line [string trim $line]
    if {[regexp {^Metal \d+ (RESOVER|OVER|UNDER)( \d+)*$} $line]} {
        set name $line
        set rows {}
    } elseif {[regexp {^DIST count \d+ width (\S+)} $line -> width]} {
        dict set tables $name width $width
    } elseif {$line eq "END DIST"} {
        dict set tables $name rows $rows
    } elseif {$name ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
        lappend rows $line
    }
}

# linear interpolation of one column over spacing, for rows that have coupling
proc at_spacing {rows spacing column} {
    set rows [lmap row $rows { if {[lindex $row 1] > 0} { set row } else continue }]
    set previous [lindex $rows 0]
    foreach row $rows {
        if {[lindex $row 0] >= $spacing} break
        set previous $row
    }
    lassign $previous s0; lassign $row s1
    set v0 [lindex $previous $column]; set v1 [lindex $row $column]
    if {$s1 == $s0} { return $v0 }
    expr {$v0 + ($v1 - $v0) * ($spacing - $s0) / ($s1 - $s0)}
}

set routing [dict keys $layers]
set count [llength $routing]
set lines {}
set values {}
for {set n 1} {$n <= $count} {incr n} {
    set layer [lindex $routing $n-1]
    set pitch [dict get $layers $layer pitch]

    # resistance of a minimum-width wire, kohm/um
    set resistance [lindex [dict get $tables "Metal $n RESOVER 0" rows] 0 3]

    # capacitance of a minimum-width wire between the neighbouring layers, with a neighbour
    # two tracks away on each side, with coupling and fringe both counted to ground, pF/um
    set candidates [list "Metal $n OVER [expr {$n - 1}] UNDER [expr {$n + 1}]" "Metal $n OVER [expr {$n - 1}]" "Metal $n UNDER [expr {$n + 1}]"]
    foreach pattern $candidates { if {[dict exists $tables $pattern rows]} break }
    set width [dict get $tables $pattern width]
    set spacing [expr {2 * $pitch - $width}]
    set rows [dict get $tables $pattern rows]
    set capacitance [expr {[at_spacing $rows $spacing 1] + [at_spacing $rows $spacing 2]}]

    dict set values $layer [list $resistance $capacitance]
    lappend lines [format "set_layer_rc -layer %-9s -resistance %.5e -capacitance %.5e" $layer $resistance $capacitance]
}

# via resistance per cut, kohm
set vias {}
foreach {whole via ohms} [regexp -all -inline -line {^VIA\s+(\S+)\s+\{.*RPV=(\S+)\s*\}} [slurp $itf_path]] {
    if {[string match *Via* $via]} { lappend vias [format "set_layer_rc -via %-7s -resistance %.4e" $via [expr {$ohms / 1000.0}]] }
}

# unrouted nets lie mostly on Metal2 and Metal3
lassign [dict get $values Metal2] v_res v_cap
lassign [dict get $values Metal3] h_res h_cap
set wire [format "-h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e" $h_res $h_cap $v_res $v_cap]

puts "# per um of minimum-width wire, in kohm and pF, derived by flow/tech/derive_rc.tcl from the kit's"
puts "# nominal OpenRCX rules (libs.tech/librelane/openrcx), with via resistance from its ITF stack."
puts "# correlation against OpenRCX extraction of this block replaces these values"
puts ""
puts [join $lines \n]
puts ""
puts [join [lsort $vias] \n]
puts ""
puts "set_wire_rc -signal $wire"
puts "set_wire_rc -clock $wire"
