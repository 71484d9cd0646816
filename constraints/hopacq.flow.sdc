# the core clock's period follows the speed grade: 6.51 ns at 153.6 MHz, 5.787 ns at 172.8 MHz.
# sign-off's modes and the flow set CORE_PERIOD; without it this file times the 153.6 MHz grade
# the control clock runs at half its rate, from the same source
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) } else { set core_period 6.51 }
# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
# clk_ctrl comes from the same source at half the rate and rises with every other clk_core edge,
# so the two are timed together and a crossing between them is a single core cycle
create_clock -name clk_ctrl -period [expr {2 * $core_period}] [get_ports clk_ctrl]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# the chip keeps the two clock pins within 0.25 ns of each other, in either order (integration
# notes, Clocks and resets), so every path between the two clocks takes that skew on top of the
# uncertainty, for setup and for hold
set pin_skew 0.25
foreach {launch capture} {clk_core clk_ctrl clk_ctrl clk_core} {
    set_clock_uncertainty -setup [expr {0.2 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {0.05 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# A weak gate on a long band wire turns the spread of its wire's capacitance between global
# routes and extraction into a spread of its delay. Holding slew to 1.2 ns keeps a 25% error in
# load under about 150 ps of delay; the layout alone reads this limit.
set_max_transition 1.2 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

# front end
set_input_delay {*}$core -max 2.9 [get_ports {fe_valid fe_i fe_q}]
set_input_delay {*}$core -min 0.0 [get_ports {fe_valid fe_i fe_q}]

# retune link
set_output_delay {*}$core -max 3.3 [get_ports {rt_valid rt_data}]
set_output_delay {*}$core -min 0.0 [get_ports {rt_valid rt_data}]
set_input_delay {*}$core -max 3.3 [get_ports rt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rt_ready]

# axi4-lite
set_input_delay {*}$ctrl -max 5.2 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$ctrl -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$ctrl -max 5.2 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$ctrl -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# test
# scan_en stays free here so that placement and repair see the shift paths and build a buffer
# tree for the enable. the 10 ns of a 50 ns shift cycle scale to a fifth of a core cycle:
# 1.3 ns at 153.6 MHz, 1.1 ns at 172.8 MHz
set_input_delay {*}$core -max [expr {floor($core_period * 0.2 * 10.0) / 10.0}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
# scan_mode only holds the reset synchronizers' outputs inactive. it is constant in both modes
# (0 in func, 1 in shift, where those outputs are constant), so 0 here times exactly the paths
# that either mode times
set_case_analysis 0 [get_ports scan_mode]
# the functional mode times the scan data ports at the core clock with half a core cycle outside
# (3.2 ns at 153.6 MHz, 2.8 ns at 172.8 MHz), the tightest budget any mode gives them, so the
# layout is repaired against that one
set scan_budget [expr {floor($core_period / 2.0 * 10.0) / 10.0}]
set_input_delay {*}$core -max $scan_budget [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]

# resets
# rst_core_n and rst_ctrl_n change with no relation to either clock and enter a synchronizer in
# their own domain, so they have no input delay. the bound keeps their wires within a core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}]
# a reset port has no launching edge to hold against
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]
