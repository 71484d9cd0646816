# each scheduled SRAM clock pin's lead over the mean clock arrival at its wrapper's registers,
# at one corner, against the level's schedule
set corner $::env(MACRO_CORNER)
set column [lsearch -exact {slow typ fast} $corner]
if {$column < 0} {
    error "unknown corner $corner, give slow, typ or fast"
}

foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MACRO_NETLIST)
if {![link_design -no_black_boxes $::env(LEVEL)]} {
    error "$::env(LEVEL) does not link from $::env(MACRO_NETLIST) and the Liberty given"
}
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
source $::env(MACRO_SDC)
set_propagated_clock [all_clocks]

# schedule: instance pattern, pin, then least and most lead at slow, typical and fast
set schedule {}
set channel [open $::env(MACRO_SCHEDULE)]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 8} {
        error "$::env(MACRO_SCHEDULE) line $number: expected a pattern, a pin and six leads, read '$line'"
    }
    lappend schedule [lindex $line 0] [lindex $line 1] \
        [lindex $line [expr {2 + 2 * $column}]] [lindex $line [expr {3 + 2 * $column}]]
}
close $channel
if {![llength $schedule]} {
    error "$::env(MACRO_SCHEDULE) holds no entry"
}

set out [open $::env(MACRO_OUT) w]
puts $out "corner $corner"
foreach {pattern pin lead_min lead_max} $schedule {
    set found 0
    foreach cell [lsort [lmap instance [get_cells -quiet $pattern] {get_full_name $instance}]] {
        set clock_pin [get_pins -quiet $cell/$pin]
        if {$clock_pin eq ""} continue
        incr found
        set arrival [get_property $clock_pin arrival_max_rise]
        set wrapper [string range $cell 0 [string last . $cell]]
        set total 0.0
        set count 0
        foreach register [get_pins -quiet $wrapper*/CLK] {
            set register_arrival [get_property $register arrival_max_rise]
            if {[string is double -strict $register_arrival]} {
                set total [expr {$total + $register_arrival}]
                incr count
            }
        }
        if {![string is double -strict $arrival] || !$count} {
            puts $out [format "pin %s/%s no-arrival %d registers FAIL" $cell $pin $count]
            continue
        }
        set mean [expr {$total / $count}]
        set lead [expr {$mean - $arrival}]
        set verdict [expr {$lead >= $lead_min && $lead <= $lead_max ? "PASS" : "FAIL"}]
        puts $out [format "pin %s/%s %.3f %.3f %d %.3f %.2f %.2f %s" $cell $pin $arrival $mean $count $lead \
            $lead_min $lead_max $verdict]
    }
    if {!$found} {
        puts $out "pattern $pattern/$pin matches no pin FAIL"
    }
}
puts $out "end"
close $out
