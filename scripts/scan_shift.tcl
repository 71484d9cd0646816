# usage: tclsh scripts/scan_shift.tcl TOP CHAINS OUT_DIR MODEL... NETLIST
# SCAN_SIM holds the simulator command, with %f standing for the file list.

proc fail {message} {
    puts "FAIL scan shift: $message"
    exit 1
}

if {[llength $argv] < 4} {
    fail "usage: scan_shift.tcl TOP CHAINS OUT_DIR MODEL... NETLIST"
}
lassign $argv top chains_file out_dir
set models [lrange $argv 3 end]
if {![info exists ::env(SCAN_SIM)] || $::env(SCAN_SIM) eq ""} {
    fail "SCAN_SIM names no simulator command"
}
foreach path [concat [lmap spec $chains_file {lindex [split $spec @] 0}] $models] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set seed [expr {[info exists ::env(SCAN_SEED)] ? $::env(SCAN_SEED) : 1}]

# chains, from a level's own list and from those of its partitions (FILE@INSTANCE:FIRST_CHAIN)
set chains {}
foreach spec $chains_file {
    set instance ""
    set first 0
    regexp {^([^@]+)@([^:]+):(\d+)$} $spec -> spec instance first
    set in [open $spec]
    while {[gets $in line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line chain position name clock
        if {$position eq "lockup"} continue
        set path "\\[string map {\\ {}} $name] "
        if {$instance ne ""} {
            set path "$instance.$path"
        }
        dict set chains [expr {$first + $chain}] $position $path
    }
    close $in
}
if {[dict size $chains] == 0} {
    fail "$chains_file lists no chain"
}
set lengths [dict map {chain flops} $chains {dict size $flops}]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set chain_count [dict size $chains]

# ports of the design under test, from the netlist of the top module
set netlist [lindex $models end]
set in [open $netlist]
set inside 0
set ports {}
while {[gets $in line] >= 0} {
    if {[regexp "^module $top\\M" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction range name]} {
        lappend ports [list $name $direction $range]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $in
if {![llength $ports]} {
    fail "no ports found in module $top"
}

# testbench
# Passes 0 to CODE_PASSES-1 give position k of a chain bit n of k+1, so that any two flops of a
# chain differ in some pass and a swapped pair shows. The last pass is random.
set declarations {}
set connections {}
foreach port $ports {
    lassign $port name direction range
    if {$direction eq "output"} {
        lappend declarations "  wire $range $name;"
    } elseif {[string match clk* $name]} {
        lappend declarations "  wire $range $name = shift_clock;"
    } elseif {$name in {scan_en scan_mode} || [string match rst* $name]} {
        lappend declarations "  wire $range $name = '1;"
    } elseif {$name eq "scan_in"} {
        lappend declarations "  logic $range $name = '0;"
    } else {
        lappend declarations "  wire $range $name = '0;"
    }
    lappend connections "    .$name\($name\)"
}
set flop_checks {}
dict for {chain flops} $chains {
    dict for {position name} $flops {
        lappend flop_checks "        expect_bit(pass, $chain, $position, dut.${name}.Q);"
    }
}
set flop_count [tcl::mathop::+ {*}[dict values $lengths]]
set code_passes [expr {int(ceil(log($longest + 1) / log(2)))}]

set template {`timescale 1ns/10ps
module scan_tb;
  localparam int CHAINS = @CHAINS@;
  localparam int LONGEST = @LONGEST@;
  localparam int LENGTH [CHAINS] = '{@LENGTHS@};
  localparam int CODE_PASSES = @CODE_PASSES@;
  localparam int PASSES = CODE_PASSES + 1;
  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] random_bits [LONGEST];
  int errors = 0;
  int checks = 0;
@DECLARATIONS@

  @TOP@ dut (
@CONNECTIONS@
  );

  always #25 shift_clock = ~shift_clock;

  function automatic logic bit_at(int pass, int chain, int position);
    if (pass < CODE_PASSES)
      return ((position + 1) >> pass) & 1;
    return random_bits[position][chain];
  endfunction

  task automatic expect_bit(input int pass, input int chain, input int position, input logic value);
    checks++;
    if (value !== bit_at(pass, chain, position)) begin
      errors++;
      if (errors <= 20)
        $display("pass %0d chain %0d position %0d holds %b, expected %b", pass, chain, position, value,
                 bit_at(pass, chain, position));
    end
  endtask

  initial begin
    void'($urandom(@SEED@));
    for (int position = 0; position < LONGEST; position++)
      random_bits[position] = {$urandom, $urandom};
    repeat (2) @(negedge shift_clock);

    // each pass shifts the previous one out while its own bits go in
    for (int pass = 0; pass <= PASSES; pass++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (pass > 0 && cycle < LENGTH[chain])
            expect_bit(pass - 1, chain, LENGTH[chain] - 1 - cycle, scan_out[chain]);
          if (pass < PASSES && LONGEST - 1 - cycle < LENGTH[chain])
            scan_in[chain] = bit_at(pass, chain, LONGEST - 1 - cycle);
          else
            scan_in[chain] = 1'b0;
        end
        @(negedge shift_clock);
      end
      if (pass < PASSES) begin
@FLOP_CHECKS@
      end
    end

    $display("scan shift: %0d chains, %0d flops, %0d passes, %0d checks, %0d mismatches",
             CHAINS, @FLOPS@, PASSES, checks, errors);
    if (errors == 0 && checks == 2 * PASSES * @FLOPS@)
      $display("SCAN SHIFT PASS");
    else
      $error("scan shift failed");
    $finish;
  end
endmodule
}
file mkdir $out_dir
set tb [open $out_dir/scan_tb.sv w]
puts -nonewline $tb [string map [list \
    @CHAINS@ $chain_count @LONGEST@ $longest @CODE_PASSES@ $code_passes @SEED@ $seed @TOP@ $top \
    @LENGTHS@ [join [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}] {, }] \
    @DECLARATIONS@ [join $declarations \n] @CONNECTIONS@ [join $connections ",\n"] \
    @FLOP_CHECKS@ [join $flop_checks \n] @FLOPS@ $flop_count] $template]
close $tb

set list [open $out_dir/files.f w]
puts $list [join [concat $models [file normalize $out_dir/scan_tb.sv]] \n]
close $list

# run
set command [string map [list %f [file normalize $out_dir/files.f]] $::env(SCAN_SIM)]
set status [catch {exec {*}$command 2>@1} output]
set log [open $out_dir/sim.log w]
puts $log $output
close $log
puts [join [lrange [split $output \n] end-25 end] \n]
if {$status || ![regexp -line {^SCAN SHIFT PASS$} $output]} {
    fail "see $out_dir/sim.log"
}
puts "PASS scan shift: $chain_count chains of [join [dict values $lengths] {, }] flops"
