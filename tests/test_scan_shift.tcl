# usage: tclsh tests/test_scan_shift.tcl TOP CHAINS OUT_DIR MODEL... NETLIST

lassign $argv top chains_spec out_dir
set chains_file [lindex $chains_spec 0]
set models [lrange $argv 3 end-1]
set netlist [lindex $argv end]
if {[llength $argv] < 5 || ![file readable $netlist] || ![file readable $chains_file]} {
    puts "FAIL test scan shift: missing inputs"
    exit 1
}
file mkdir $out_dir

# flops by chain and position, as escaped Verilog names
set in [open $chains_file]
while {[gets $in line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line chain position name
    if {$position ne "lockup"} {
        dict set flops $chain $position [string map {\\ {}} $name]
    }
}
close $in

set in [open $netlist]
set text [read $in]
close $in

proc scan_input {text name} {
    set start [string first "\\$name " $text]
    set end [string first ");" $text $start]
    set pin [string first ".SCD(" $text $start]
    if {$start < 0 || $pin < 0 || $pin > $end} {
        error "no scan input found for $name"
    }
    set close [string first ")" $text $pin+5]
    list [expr {$pin + 5}] [expr {$close - 1}] [string range $text $pin+5 $close-1]
}

# replaces the scan input nets of several flops at once, from the end of the text backwards
proc rewire {text changes} {
    set edits {}
    foreach {name net} $changes {
        lassign [scan_input $text $name] first last
        lappend edits [list $first $last $net]
    }
    foreach edit [lsort -integer -decreasing -index 0 $edits] {
        lassign $edit first last net
        set text [string replace $text $first $last $net]
    }
    return $text
}

# the netlist passes, and fails with two flops of chain 0 swapped (A B C D to A C B D) or chain 1 cut
lassign [lmap position {11 12 13} {dict get $flops 0 $position}] b c d
set net_b [lindex [scan_input $text $b] 2]
set net_c [lindex [scan_input $text $c] 2]
set net_d [lindex [scan_input $text $d] 2]
set cases [list good $text 1 \
    reordered [rewire $text [list $c $net_b $b $net_d $d $net_c]] 0 \
    cut [rewire $text [list [dict get $flops 1 100] "1'b0"]] 0]

set passed 0
set failed 0
foreach {case netlist_text expect_pass} $cases {
    set case_dir $out_dir/$case
    file mkdir $case_dir
    set out [open $case_dir/netlist.v w]
    puts -nonewline $out $netlist_text
    close $out
    set status [catch {exec tclsh scripts/scan_shift.tcl $top $chains_spec $case_dir {*}$models $case_dir/netlist.v} output]
    set passes [expr {!$status && [regexp -line {^PASS scan shift} $output]}]
    if {$passes == $expect_pass} {
        incr passed
        puts "ok   $case: [lindex [split $output \n] end]"
    } else {
        incr failed
        puts "FAIL $case: expected [expr {$expect_pass ? {a pass} : {a failure}}]"
        puts $output
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
