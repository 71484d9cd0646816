lassign $argv level netlist stages work_dir
set template [file join [file dirname [info script]] $level.yaml.in]
foreach path [list $template $netlist $stages] {
    if {![file exists $path]} { puts stderr "eqcheck: $path is missing"; exit 2 }
}

# eqcheck refuses paths through a link and inputs in its own folder
file mkdir $work_dir
set work_dir [exec realpath $work_dir]
file delete -force $work_dir/in $work_dir/report.json $work_dir/eqcheck.log
file mkdir $work_dir/in

# reference from the RTL, without the scan outputs that scan insertion rewires
set command [list gatesyn ref --top $level -o $work_dir/in/ref.v --findings $work_dir/in/ref.findings \
    --remove-port scan_out --threads $::env(THREADS)]
foreach lib $::env(LIB_FILES) { lappend command --lib $lib }
foreach module $::env(BLACKBOXES) { lappend command --blackbox $module }
if {[catch {exec {*}$command {*}$::env(RTL_FILES) >@stdout 2>@stderr}]} {
    puts stderr "eqcheck: the reference could not be written"
    exit 2
}

# netlist copy with the scan outputs turned into wires
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module $level" $text]]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\M|\mscan_out\s*,} $header "" header]
        || ![regsub -line {^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text]} {
    puts stderr "eqcheck: no scan_out port in $netlist"
    exit 2
}
set channel [open $work_dir/in/net.v w]
puts -nonewline $channel $header[string range $text $header_end+1 end]
close $channel

file copy $stages $work_dir/in/stages

# an x that the reference leaves may take any value where the findings show one
set golden_x free
if {[file exists $work_dir/in/ref.findings]} {
    set channel [open $work_dir/in/ref.findings]
    set findings [read $channel]
    close $channel
    if {[regexp -line {^(x|undriven|full_case|parallel_case)\M.*$} $findings line]} {
        puts "eqcheck: the reference leaves values open ($line), so golden_x is dont_care"
        set golden_x dont_care
    }
}

# job
set channel [open $template]
set job [read $channel]
close $channel
set libs [join [lmap lib $::env(LIB_FILES) { format '%s' [file normalize $lib] }] ", "]
set job [string map [list @LIBS@ $libs @GOLDEN_X@ $golden_x @THREADS@ $::env(THREADS)] $job]
set channel [open $work_dir/job.yaml w]
puts -nonewline $channel $job
close $channel

cd $work_dir
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]
set code 0
if {$status} {
    set code 2
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} { set code [lindex [dict get $options -errorcode] 2] }
}
if {$code == 0} {
    puts "eqcheck: $level netlist equals its RTL"
} else {
    puts "eqcheck: $level FAILED with exit code $code (1 differs, 2 no answer, 3 to 5 refused or could not run); see $work_dir/eqcheck.log"
}
exit $code
