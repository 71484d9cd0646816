R18: the partition's last setup ends by useful skew in the eco stage
====================================================================

R17 met every layer's capacitance target, but its partition's final stage read
-0.020 ns at the slow corner on the flow's own extraction (two endpoints of
lane 0's products), where sign-off read +0.022 ns at 172.8 MHz. The eco stage's
two repair rounds had resized 21 cells and stopped: a further sizing step cost
more area than the repair's price of area allows, and the worst
path, from a sample history tap register to a product register, has 0.185 ns
of clock skew against it. R18 is one layout of each level built from commit
``1c9b5de``, which adds a useful-skew step to the eco stage (the flow manual,
ECO on the routed database) and gives the partition ``skew_depth 2`` and
``skew_buffer sg13g2_buf_1``; the top's settings name no ``skew_depth``, so
it takes none. The RTL, the constraints, the layer values and every other
setting are R17's. Both levels were signed off with ``--record`` at 153.6 and
172.8 MHz (``make signoff-grade-153 signoff-grade-172 SIGNOFF_ARGS=--record``).

Figures in this record are the flow's at the named stage (slow corner,
5.787 ns, with sign-off's capacitance scaling from detailed routing on) unless
sign-off is named.

The step
--------

After the repair rounds, each register that ends a setup path under the
stage's margin (0.03 ns) at the slow corner gets a buffer ahead of its clock
pin, timed in place: it stays if the paths that the register starts keep the
setup margin at the slow corner and its data pins keep the hold margin at the
fast corner, and a second buffer is tried only while the end stays under the
margin. The touched nets are then routed incrementally, as in a repair round.

The partition's two rounds ran as in R17, with the same figures after each, and
the step then clocked four product registers of lane 0 later, one
``sg13g2_buf_1`` each. Slacks timed before routing, in ns (``8_eco.rpt``):

============================================  ==========  ======  =============  ==========
Register                                      End before  After   Its own paths  Hold, fast
============================================  ==========  ======  =============  ==========
``g_lane[0].u_lane.pair_re_q[21]$_DFF_PP0_``  -0.020      +0.086  +2.908         +0.252
``g_lane[0].u_lane.pair_im_q[20]$_DFF_PP0_``  -0.003      +0.099  +2.763         +0.234
``g_lane[0].u_lane.pair_re_q[24]$_DFF_PP0_``  +0.007      +0.106  +3.146         +0.264
``g_lane[0].u_lane.pair_re_q[23]$_DFF_PP0_``  +0.026      +0.133  +3.086         +0.210
============================================  ==========  ======  =============  ==========

After routing, the eco stage reads +0.037 ns of setup at the slow corner with no
end under the margin, and +0.083 ns of hold at the fast corner, as before the
step; the finish stage reads +0.037 ns and +0.067 ns on its own extraction. The
router left no violation, antenna net or open. The partition holds 420,819 um2
of standard cells (R17 420,790), 63.2% of the rows open to them.

The buffers lengthen the partition's longest clock path inside, so its timing
views changed: ``max_clock_tree_path`` at the slow corner rose from 1.459 to
1.530 ns (at the smallest input slew) and ``minimum_period`` fell from 5.694 to
5.655 ns. The top reads these views, so its layout was built again from the
clock tree stage on. Its detailed route stage reads -0.957 ns on one endpoint,
``u_chz_fft.u_butterfly2_level2.out_re[5]`` (R17: -0.394 ns on the same one),
and its eco stage +0.040 ns; its global route ended with 33 tracks of
overflow, and the router left no violation, antenna net or open. The top holds
781,233 um2 at 71.6% band utilization (R17 780,776 um2, 71.5%).

A trial build of commit ``1c9b5de``'s flow files in a separate checkout gave
the same DEF files as R18 (``ee6c860fab69``, ``d8c512b18573``).

Sign-off
--------

All four runs ended in SIGNOFF PASS, each top run reading the partition's run
of its grade. The top's 31 checks include the level check and the four planted
faults.

===========  =====  ==========  =========  ==========  ========  =================
Level        Grade  Setup (ns)  Hold (ns)  Power (mW)  Checks    Folder
===========  =====  ==========  =========  ==========  ========  =================
hopacq_corr  172.8  +0.077      +0.083     22.54       PASS 29   hopacq_corr-172-final
hopacq_corr  153.6  +0.800      +0.083     20.04       PASS 29   hopacq_corr-final
hopacq       172.8  +0.139      +0.060     115.94      PASS 31   hopacq-172-final
hopacq       153.6  +0.764      +0.060     103.09      PASS 31   hopacq-final
===========  =====  ==========  =========  ==========  ========  =================

Against R17, sign-off's setup slack at 172.8 MHz rose from +0.022 to +0.077 ns
in the partition and from +0.059 to +0.139 ns at the top; the top's hold fell
from +0.081 to +0.060 ns at both grades. Power at 153.6 MHz moved from 20.03 to
20.04 mW in the partition (target 20.43 mW) and from 102.89 to 103.09 mW for
the block (``doc/power_tables.rst``). Coverage and mutants give R17's figures:
100.0% of lines and 98.9% of branches in the partition, 99.9% and 99.2% at the
top; mutants killed 27 of 30 (control 20 of 20) in the partition and 26 of 30
(control 18 of 20) at the top, with the same survivors as R17's runs. The retune latency at
the ports is 264 cycles and the correlation interval 32 cycles. Sign-off's
static IR drop is 0.050% (153.6 MHz) and 0.056% (172.8 MHz) in the partition
and 0.062% and 0.070% at the top, the worse rail of each.

Own checks
----------

``make own-checks test-own-checks`` ran on R18 with the 172.8 MHz runs'
folders and ended with exit 0. Everything passed or is listed in
``signoff/pending``:

- the partition's final stage meets setup on the flow's extraction (+0.037 ns),
  and its ``route_setup.hopacq_corr.slow`` row is gone (``make routed-layout``);
- the capacitance correlation passes at both levels: the partition's layers as
  in R17 (within 1.92%), the top's Metal2 -0.19%, Metal3 +1.43%, Metal4 +1.89%,
  Metal5 +0.13% and TopMetal1 +2.30% (``doc/correlation.rst``);
- the slack correlation at 172.8 MHz: none of 200 endpoints over 150 ps in the
  partition (98 ps at most), 16 of 200 at the top (R17 5, R16 4), all read
  worse at global route, nine of them ``rd_metric`` bits of the metric file
  (up to +449 ps);
- ten stages of the two levels short of the margins set at 153.6 MHz, as in
  R17, with sign-off at least zero at both grades.

The spare clusters number 30 in the partition (390 spares, 1.39%, every logic
cell within 140.1 um of a cluster) and 58 at the top (754, 1.70%, 140.3 um).
The SRAM clock leads at the slow corner are 0.589 to 0.836 ns in the partition
and 0.549 to 0.766 ns at the top, and 0.226 to 0.332 ns at the fast corner
(``make macro-clocks``). The static IR drop of the top and a partition added is
0.118% (VDD) and 0.127% (VSS). The unit proofs, the miters, the held-value
proofs, the netlist equivalence of both levels, the four-state reset, flat
timing and scan shift through all 40 chains pass.

The top's slack correlation
---------------------------

The slack correlation now splits each difference, where both stages' worst
paths start at the same point, into the launch clock, the data path and the
capture clock (commits ``bcdabb1`` and ``1c5bdc3``). On R18 at the top, over
143 of the 200 endpoints, global route reads the launch clock 54 ps late and
the data path 28 ps slow on average, and the capture clock 46 ps late, which
gains it slack back; in the partition, over 147, the launch clock 66 ps late,
the data path 4 ps slow and the capture clock 79 ps late. On the worst top
endpoints that split (``rd_metric[54]``, ``[40]``, ``[37]``, ``[33]`` and
``end_delay[0]``) the data path reads 200 to 236 ps slow and the launch clock
104 to 110 ps late, against 33 to 75 ps on the capture clock.

What was read, on R18's databases:

- The clock nets. Over the drawn wire of R18 (``make rc-correlation``), the
  layer values give the clock nets 23% more capacitance than OpenRCX's
  extraction at the top and 25% more in the partition; the nets above the
  leaves, among them those with the tree's double-spacing rule, 26% and 31%. The launch
  path of ``rd_metric[54]`` runs through three trunk levels and the hypothesis
  sweep's gated branch, and arrives 104 ps later at global route; its capture
  path shares the first levels and arrives 33 ps later.
- The data nets. The global-route estimate of every net of the top totals
  543.3 pF against 546.1 pF in sign-off's slow-corner extraction (which carries
  its scaling of 1.12), and each size class of net is within 3.5% of it but the
  nets over 100 fF (-7.4%). The nets
  of the worst paths read 20% to 27% over their extraction (the
  ``rd_metric[54]`` path: 0.111 against 0.088 pF and 0.071 against 0.056 pF
  on its two longest nets); on R17's ``cfg_wdata[17]`` path they read up to
  40% over, where detailed routing took a net up to TopMetal1 that global
  routing had run on Metal2 and Metal5.
- The selection. The 200 endpoints taken are the worst at global route, so they
  gather the endpoints whose estimate errs high; the same flow gave 4 (R16),
  5 (R17) and 16 (R18) over the bound on three layouts of the top.
- The other estimate. The layout tool's estimate from gcell centres, with its
  own pricing of clock trunks, timed R18's global routes at +476 ps mean
  difference and all 200 over the bound; not used.

Nothing was changed for the top's slack correlation: the layer values are what
the requirements ask the pre-route stages to use, and they cannot price the
clock trees' spacing rule apart from the signal wires. It stays listed in
``signoff/pending``.

CI and a clean build
--------------------

CI on a clean clone of commit ``75946d3`` (``.ci/run``, empty home, 8 threads)
passed in 89 minutes beside the four sign-off runs, and rebuilt both DEF files
byte for byte (``ee6c860fab69`` and ``d8c512b18573``).
``make signoff THREADS=7`` in a clean clone of commit ``ba671c8`` beside the
locked limits, with an empty home and build, rebuilt both DEF files byte for
byte and ended the partition's runs at both grades in SIGNOFF PASS (30 checks,
the lock judged and R18's records compared, 19 of 19) and the top's at both
grades in SIGNOFF PASS (32 checks, the lock, the level check, the four planted
faults and the record, 20 of 20, included). Its own checks and their tests then
passed with the items above listed (exit 0); the whole run took 99 minutes.
``signoff run --release`` was not run, since ``signoff/pending`` is not empty.
