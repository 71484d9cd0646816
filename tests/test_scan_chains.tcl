# usage: tclsh tests/test_scan_chains.tcl CHAINS COUNT OUT_DIR
# The chain check must pass the level's own list and fail on each broken copy of it.

lassign $argv chains_file expected out_dir
if {[llength $argv] != 3 || ![file readable $chains_file]} {
    puts "FAIL test scan chains: missing inputs"
    exit 1
}
file mkdir $out_dir
set in [open $chains_file]
set lines [split [string trimright [read $in] \n] \n]
close $in

proc write_case {name lines} {
    global out_dir
    set path $out_dir/$name.txt
    set out [open $path w]
    puts $out [join $lines \n]
    close $out
    return $path
}

# chain 0 cut to half its length
set short {}
foreach line $lines {
    if {[lindex $line 0] eq "0" && [string is integer -strict [lindex $line 1]] && [lindex $line 1] % 2} continue
    lappend short $line
}
set half {}
set position 0
foreach line $short {
    if {[lindex $line 0] eq "0" && [string is integer -strict [lindex $line 1]]} {
        set line [lreplace $line 1 1 $position]
        incr position
    }
    lappend half $line
}

# a second clock in chain 1 with no lockup latch
set mixed {}
set done 0
foreach line $lines {
    if {!$done && [lindex $line 0] eq "1" && [lindex $line 1] eq "5"} {
        set line [lreplace $line 3 3 other_clock]
        set done 1
    }
    lappend mixed $line
}

set cases [list \
    own 1 [write_case own $lines] \
    short_chain 0 [write_case short_chain $half] \
    missing_chain 0 [write_case missing_chain [lsearch -all -inline -not -regexp $lines {^2 }]] \
    clock_change 0 [write_case clock_change $mixed] \
    unparsed_line 0 [write_case unparsed_line [linsert $lines 3 "0 x"]]]

set failed 0
foreach {name expect_pass path} $cases {
    set status [catch {exec tclsh scripts/scan_chains.tcl $path $expected} output]
    set passed [expr {!$status && [string match "PASS*" $output]}]
    if {$passed == $expect_pass} {
        puts "PASS $name: [lindex [split $output \n] 0]"
    } else {
        puts "FAIL $name: expected [expr {$expect_pass ? {a pass} : {a failure}}], got: $output"
        incr failed
    }
}
exit [expr {$failed > 0}]
