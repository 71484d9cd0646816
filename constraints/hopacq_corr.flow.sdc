# the core clock's period follows the speed grade: 6.51 ns at 153.6 MHz, 5.787 ns at 172.8 MHz.
# sign-off's modes and the flow set CORE_PERIOD; without it this file times the 153.6 MHz grade
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) } else { set core_period 6.51 }
# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# every port is registered here and at the top, so what is left of a core cycle after setup
# uncertainty is split evenly: 3.15 ns outside the partition at 153.6 MHz (3.16 ns inside), and
# 2.79 ns outside at 172.8 MHz (2.80 ns inside)
set port_budget [expr {floor(($core_period - 0.2) / 2.0 * 100.0) / 100.0}]
set inputs [get_ports {rst_n smp_valid smp_chan smp_i smp_q dwell_end cfg_we cfg_addr cfg_wdata}]
set_input_delay {*}$core -max $port_budget $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $port_budget [get_ports {cfg_rdata rpt_valid rpt_chan rpt_metric}]
set_output_delay {*}$core -min 0.0 [get_ports {cfg_rdata rpt_valid rpt_chan rpt_metric}]

# test
# scan_en stays free here so that placement and repair see the shift paths and build a buffer
# tree for the enable. it reaches the partitions after the top's fifth of a core cycle (1.1 ns
# at 172.8 MHz, 1.3 ns at 153.6 MHz) and the top's tree, which took up to 0.6 ns more in R15's
# trials; 0.9 ns stands for that tree. the scan data take the port budget
set_input_delay {*}$core -max [expr {floor($core_period * 0.2 * 10.0) / 10.0 + 0.9}] [get_ports scan_en]
set_input_delay {*}$core -max $port_budget [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in}]
# scan_mode only holds the reset synchronizers' outputs inactive. it is constant in both modes
# (0 in func, 1 in shift, where those outputs are constant), so 0 here times exactly the paths
# that either mode times
set_case_analysis 0 [get_ports scan_mode]
set_output_delay {*}$core -max $port_budget [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]

# clock tree
# The tree's leaves aim at this slew at the slow corner, which the tree builder holds within twice
# the libraries' own pace: 123 ps at the registers in the trials, where sign-off's limit is 150 ps
# at the typical corner. At the libraries' pace alone (84 ps) the leaves were mostly 8x buffers,
# and in trials on the same netlist the tree's buffers drew 3.4 of the partition's 21.1 mW at the
# workload; with this aim 2.8 of 20.2 mW.
set_max_transition 0.16 -clock_path [get_clocks clk_core]
