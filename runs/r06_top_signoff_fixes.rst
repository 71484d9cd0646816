R6: the top's antenna, capacitance and port-buffer misses
==========================================================

The first full sign-off of the top (R5) failed antenna ratios up to 825 on
Metal5 nets into the partitions' configuration pins, one repair buffer at
685 fF against 600 fF, and a missing input buffer behind ``s_axi_arvalid``.

The placement abstract of the partition carried no antenna values, and the
router's own check weighed the wire inside the block more lightly than
sign-off. The repair limits left no margin for sign-off's maximum-RC corner,
and timing repair had removed a port buffer. The routed LEF's antenna values
are now copied onto the block master, a diode stands beside each of the 352
partition input pins, repair keeps 20% capacitance and 10% slew margin, port
buffers are restored after each repair, and detailed routing is followed by a
repair on extracted wires.

===============================  ============  ============
Top figure                       R5            R6
===============================  ============  ============
antenna nets                     5             0
capacitance and slew pins        1 and 2       0 and 0
unbuffered ports                 1             0
routed WNS (flow, slow corner)   +0.178 ns     +0.406 ns
sign-off setup slack             -0.754 ns     -0.677 ns
sign-off hold slack              +0.070 ns     +0.070 ns
DRC / LVS                        - / error     0 / pass
IR drop                          -             0.18%
===============================  ============  ============

The sign-off verdict of the top is now open on the scan data paths alone,
besides the record and the partition level that waits for it. Those paths run
between the top's scan ports and the partitions and are timed at the core clock
in the functional mode. The flow's constraints give these ports 1.3 ns outside
while the functional ones give 3.2 ns, so repair leaves them on weak buffers.
A trial with 3.2 ns in the flow's constraints met them but was not checked
against the functional constraints after repair, so it is not in this change.
The partition's latest run (``hopacq_corr-final``) passed every check but the
record, with setup +0.181 ns, hold +0.060 ns and IR drop 0.064%.
