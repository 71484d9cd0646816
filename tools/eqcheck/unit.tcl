package require json

lassign $argv unit work_dir
set start [clock milliseconds]
set template [file join [file dirname [info script]] unit.yaml.in]
set synth_script [file join [file dirname [info script]] .. synth.tcl]
set threads $::env(THREADS)

# eqcheck refuses paths through a link and inputs in its own folder
file mkdir $work_dir
set work_dir [exec realpath $work_dir]
file delete -force $work_dir/in $work_dir/synth $work_dir/job.yaml $work_dir/report.json $work_dir/eqcheck.log \
    $work_dir/unit.log {*}[glob -nocomplain $work_dir/eqcheck.work.*]
file mkdir $work_dir/in $work_dir/synth/logs
set log $work_dir/unit.log

proc finish {unit code message} {
    set seconds [expr {([clock milliseconds] - $::start) / 1000.0}]
    if {$code == 0} {
        puts [format "%-16s pass  %6.1f s  %s" $unit $seconds $message]
    } else {
        puts [format "%-16s FAIL  %6.1f s  exit %d, %s" $unit $seconds $code $message]
    }
    exit $code
}

proc run {args} {
    return [catch {exec {*}$args >>& $::log}]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ports of the unit and of its base copy
proc ports {unit files out} {
    if {[run gatesyn ports --top $unit --threads $::threads -o $out {*}$files]} { return {} }
    return [dict get [json::json2dict [read_text $out]] modules $unit ports]
}
set ports [ports $unit $::env(RTL_FILES) $work_dir/synth/ports.json]
set base_ports [ports $unit $::env(BASE_FILES) $work_dir/synth/base_ports.json]
if {$ports eq "" || $base_ports eq ""} { finish $unit 4 "the ports could not be read, see $log" }

set clocks {}
set resets {}
dict for {name port} $ports {
    if {[dict get $port direction] ne "input"} { continue }
    if {[regexp {^clk(_\w+)?$} $name]} { lappend clocks $name }
    if {[regexp {^rst(_\w+)?_n$} $name]} { lappend resets $name }
}
if {![llength $clocks]} { finish $unit 4 "no clock input (clk or clk_*)" }

# Mode replace lets the golden power up in whatever state serves, which is enough where every
# register loads as before. Mode reset runs both from the reset, for stages that load less often
# and hold a value that only the reachable states make current.
set mode $::env(EQ_MODE)
set reset_lines ""
if {$mode eq "reset"} {
    if {![llength $resets]} { finish $unit 4 "no reset input (rst_n or rst_*_n) for mode reset" }
    set reset_lines "\nreset: {[join [lmap reset $resets { format {%s: 0} $reset }] {, }]}\nreset_cycles: $::env(RESET_CYCLES)"
}

# synthesis as at the levels, with a clock on each clock input
set channel [open $work_dir/synth/unit.sdc w]
foreach clock $clocks {
    puts $channel "create_clock -name $clock -period $::env(CLOCK_PERIOD) \[get_ports $clock\]"
}
close $channel
set ::env(LEVEL) $unit
set ::env(TOP) $unit
set ::env(OUT_DIR) $work_dir/synth
set ::env(BLACKBOXES) ""
set ::env(SDC_FILE) $work_dir/synth/unit.sdc
set ::env(SDC_DIR) $work_dir/synth
if {[run gatesyn $synth_script]} { finish $unit 5 "synthesis failed, see $log" }

# reference from the base copy
set command [list gatesyn ref --top $unit -o $work_dir/in/ref.v --findings $work_dir/in/ref.findings --threads $threads]
foreach lib $::env(LIB_FILES) { lappend command --lib $lib }
if {[run {*}$command {*}$::env(BASE_FILES)]} { finish $unit 4 "the reference could not be written, see $log" }

# The base copy has no scan_en where the gates brought it in, so the port is tied low in the
# netlist copy and its stages. Where both have it, the job holds it at 0.
set tie_scan_en [expr {[dict exists $ports scan_en] && ![dict exists $base_ports scan_en]}]
proc tie_low {text module port} {
    set header_end [string first ";" $text [string first "module $module" $text]]
    set header [string range $text 0 $header_end]
    set body_end [string first "endmodule" $text $header_end]
    set body [string range $text $header_end+1 $body_end-1]
    regsub "\\m$port\\s*,|,\\s*$port\\M" $header "" header
    if {[regexp -line "^\\s*wire\\s+$port\\s*;" $body]} {
        regsub -line "^\\s*input\\s+$port\\s*;\\n" $body "" body
    } else {
        regsub -line "^(\\s*)input(\\s+$port\\s*;)" $body {\1wire\2} body
    }
    return "$header$body  assign $port = 1'b0;\n[string range $text $body_end end]"
}
set netlist [read_text $work_dir/synth/1_synth.v]
if {$tie_scan_en} { set netlist [tie_low $netlist $unit scan_en] }
write_text $work_dir/in/net.v $netlist
file copy $work_dir/synth/1_synth.stages $work_dir/in/stages
if {$tie_scan_en} {
    foreach stage [glob -nocomplain $work_dir/in/stages/*.v] {
        write_text $stage [tie_low [read_text $stage] $unit scan_en]
    }
}
set constants {}
if {[dict exists $ports scan_en] && [dict exists $base_ports scan_en]} { lappend constants "scan_en: 0" }

# The resets are held inactive, after the reset cycles in mode reset: a gate also opens while its
# reset is asserted, which changes no register, since the reset holds them all, but which the
# comparison of next states reads as a difference. The reset values are proved by the level's own
# equivalence.
if {$mode eq "replace"} {
    foreach reset $resets { lappend constants "$reset: 1" }
}
set constants [join $constants ", "]

# an x that the reference leaves may take any value where the findings show one
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\M.*$} [read_text $work_dir/in/ref.findings] line]} {
    puts "$unit: the reference leaves values open ($line), so golden_x is dont_care"
    set golden_x dont_care
}

# job
set control_rule [expr {[llength $clocks] > 1 ? "off" : "on"}]
set libs [join [lmap lib $::env(LIB_FILES) { format '%s' [file normalize $lib] }] ", "]
set job [string map [list @TOP@ $unit @MODE@ $mode @RESET@ $reset_lines @LIBS@ $libs @GOLDEN_X@ $golden_x @CLOCKS@ [join [lmap clock $clocks { format '%s' $clock }] ", "] \
    @CONTROL_RULE@ $control_rule @CONSTANTS@ $constants @BUDGET@ $::env(BUDGET_S) @THREADS@ $threads] [read_text $template]]
write_text $work_dir/job.yaml $job

cd $work_dir
set status [catch {exec eqcheck --config job.yaml >>& $log} result options]
set code 0
if {$status} {
    set code 5
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
set verdict "no report"
if {[file exists report.json]} {
    set report [json::json2dict [read_text report.json]]
    set verdict [dict get $report verdict]
    if {$code == 1} {
        set differences [dict get $report comparison differences]
        if {[llength $differences]} { append verdict " at [dict get [lindex $differences 0] golden]" }
    } elseif {[dict get $report why] ne ""} {
        append verdict ": [dict get $report why]"
    }
}
if {$code == 0 && $mode eq "reset"} {
    finish $unit 0 "equal to its base copy from reset ($verdict)"
} elseif {$code == 0} {
    finish $unit 0 "equal to its base copy ($verdict)"
} else {
    finish $unit $code "$verdict, see $log"
}
