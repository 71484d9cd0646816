# usage: tclsh scripts/scan_chains.tcl CHAINS COUNT
# A level's chains must number COUNT, lie within 10% of each other in length, and hold a lockup
# latch wherever the clock changes along a chain.

proc fail {message} {
    puts "FAIL scan chains: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: scan_chains.tcl CHAINS COUNT"
}
lassign $argv chains_file expected
if {![file readable $chains_file]} {
    fail "cannot read $chains_file"
}

# flops and lockups by chain, in order of position
set lengths {}
set clocks {}
set lockups {}
set in [open $chains_file]
set number 0
while {[gets $in line] >= 0} {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 4 || ![string is integer -strict [lindex $line 0]]} {
        fail "$chains_file:$number: cannot read '$line'"
    }
    lassign $line chain position name clock
    if {$position eq "lockup"} {
        dict lappend lockups $chain $clock
        continue
    }
    if {![string is integer -strict $position]} {
        fail "$chains_file:$number: position '$position'"
    }
    dict incr lengths $chain
    dict set clocks $chain $position $clock
}
close $in

set count [dict size $lengths]
if {$count != $expected} {
    fail "$count chains in $chains_file, expected $expected"
}
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
if {$longest > 1.10 * $shortest} {
    fail "chains of $shortest to $longest flops differ by more than 10%"
}

# clock changes along each chain against its lockup latches
foreach chain [dict keys $lengths] {
    set order [lsort -integer [dict keys [dict get $clocks $chain]]]
    if {[lindex $order end] != [llength $order] - 1} {
        fail "chain $chain has gaps in its positions"
    }
    set changes 0
    set previous ""
    foreach position $order {
        set clock [dict get $clocks $chain $position]
        if {$previous ne "" && $clock ne $previous} {
            incr changes
        }
        set previous $clock
    }
    set latches [expr {[dict exists $lockups $chain] ? [llength [dict get $lockups $chain]] : 0}]
    if {$latches != $changes} {
        fail "chain $chain changes clock $changes times and holds $latches lockup latches"
    }
}
puts "PASS scan chains: $count chains of $shortest to $longest flops in $chains_file"
