R3: first placement of both levels
==================================

Both levels were placed at full size from the R2 netlists with ``make
place-all THREADS=6`` (39 s in all): floorplan, scan flop swap, power grid,
global placement and a placement stage with design repair and a setup repair
on ideal clocks.

==============================  ===========================  ===============================
Figure                          hopacq_corr                  hopacq
==============================  ===========================  ===============================
Outline                         815 x 1,440.2 um             3,360 x 2,079.7 um (6.988 mm²)
Cell area, synthesis to scan    328,231 to 366,438 um²       584,440 to 675,822 um²
Placed                          26,613 cells, 391,513 um²    50,676 cells, 836,718 um²
Utilization                     56.4% (limit 62% at final)   76.7% of the band (limit 65%)
``clk_core`` WNS / TNS          +0.090 / 0 ns                -1.121 / -11.25 ns
``clk_ctrl`` WNS                                             +1.510 ns
==============================  ===========================  ===============================

The partition meets its targets at this stage. Its worst paths are the SRAM
read paths into the wrapper registers (+0.09 ns, 128 endpoints within
+0.2 ns), then the history taps into the lanes' product registers (23 to 25
gates, +0.19 ns).

The top misses on two counts. The worst paths start at the control-domain
thresholds ``ACCEPT_THR`` and ``REJECT_THR`` and end in the sequential test
(-1.12 and -0.44 ns), where a 26-bit compare was built as a ripple chain 28
gates deep. The merge of the ranked list, the initialization counter that
drives clear addresses across the die, and the reorder buffer select that
steers all four partition buses only meet after repair. These are RTL fixes.

The band utilization is 76.7% against 65%. The strip is already 632 um, the
tallest that keeps the die within 7 mm², and its band holds about 710,000 um²
at 65%, so the top needs about 130,000 um² less. The flip-flops are most of
it, because the plan counted 16 um² per cell for a top whose scan flops alone
take 400,000 um². This stays open in the pending list.

Not run: clock tree, routing, hold and IR drop. The floorplan check passes every
item at the partition and fails only the band utilization at the top.
