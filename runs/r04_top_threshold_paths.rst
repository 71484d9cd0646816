R4: the top's threshold compares moved off the long paths
==========================================================

R3 left the top at -1.121 ns. Its worst paths ran from the control-domain
threshold registers into the sequential test, where synthesis built each
26-bit compare as a ripple chain 28 gates deep, and the merge of the ranked
list only met after repair.

The fix keeps both thresholds as core-domain copies that hold still during a
sweep, decides acceptance as each candidate is merged and carries the result
with its ranked entry, registers the reject compare per family, and writes
every score compare as groups of seven bits compared side by side. No
pipeline stage was added, so the list is still complete 260 cycles after the
last report and the command leaves at 264. All twelve bench runs gave the same
commands in the same cycles before and after.

====================================  ================  ================
Figure (placement, slow corner)       R3                R4
====================================  ================  ================
``clk_core`` WNS / TNS                -1.121 / -11.25   +0.191 / 0.00
``clk_ctrl`` WNS                      +1.510            +1.196
cells after synthesis                 35,615            36,993
placed cell area                      836,718 um²       864,558 um²
band utilization                      76.7%             79.2%
====================================  ================  ================

The worst paths left are the family banks' read paths into their wrapper
registers (+0.191 ns, the macro's clock-to-data is 5.544 ns), the scan enable
into the partitions and the coefficient RAM's reads. The compares cost about
17,900 um², which makes the band utilization miss worse. Not run: clock tree
and routing.
