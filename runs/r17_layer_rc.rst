R17: release 1.6's layouts with the wire capacitance refitted per layer
=======================================================================

R16's layouts met every target of the README's table but the wire capacitance
per layer: against OpenRCX's extraction of the routed levels, the partition's
Metal5 estimate read -7.57% on 14.5% of its wire, the top's Metal3 +6.81% on
30.2% and its TopMetal1 -8.11% on 2.1%, with the layer values fitted to the
early layouts (R7 in the partition, R8 and R9 at the top). R17 is one layout
of each level built from commit ``3a93207``, which changes only the two
levels' layer files (``flow/tech/layer_rc_hopacq_corr.tcl`` and
``flow/tech/layer_rc_hopacq.tcl``); the RTL, the constraints, the outlines and
every other flow setting are R16's. Both levels were signed off with
``--record`` at 153.6 and 172.8 MHz
(``make signoff-grade-153 signoff-grade-172 SIGNOFF_ARGS=--record``).

Figures in this record are the flow's at the final stage (slow corner,
5.787 ns, with sign-off's capacitance scaling) unless sign-off is named, and
the capacitance differences are ``make rc-correlation``'s: the estimate less
OpenRCX's fitted value, over OpenRCX's.

Why the values moved
--------------------

The flow changes of R15 and R16 (denser placement and a tighter skew bound in
the partition, SRAM clock pins moved up the tree, shared tie cells) changed
the routed wiring, and with it OpenRCX's capacitance per um: the partition's
Metal5 from 0.1306 fF/um in R14 to 0.1503 in R16, the top's Metal3 from 0.1844
to 0.1759 and its TopMetal1 from 0.1225 to 0.1346. The estimates had stayed.

Trials
------

Every trial builds both levels from R16's synthesized netlists; a value
changes the layouts from placement on, since the placement, clock tree and
global-route stages time their repairs on these estimates. The partition's
values are the same in all four, so its layout is the same in all four.

=====  =====================================================  ====================================  ===========  ==================
Trial  Top's values (the partition's: fits to R16)            Top, worst layer                      Top final    Top utilization
=====  =====================================================  ====================================  ===========  ==================
T1     every layer fitted to R16                              Metal4 +6.40% (fit 0.1634)            +0.049       71.5%
T2     T1, Metal4 the mean of the fits to R16 and T1          TopMetal1 +7.57% (fit 0.1251)         +0.033       71.7%
T3     every layer the mean of the fits to R16, T1 and T2     TopMetal1 +9.73% (fit 0.1183)         -0.451       72.4%
T4     T2, TopMetal1 fitted to T2                             Metal4 +2.69%, TopMetal1 +0.98%       +0.060       71.5%
=====  =====================================================  ====================================  ===========  ==================

- The partition, fitted to R16 in each trial, came within 1.92% on every
  layer: Metal2 -0.97%, Metal3 +0.38%, Metal4 +1.32%, Metal5 -1.92%. Its final
  stage reads -0.020 ns (R16 +0.024), its utilization 63.2% (R16 62.9%), and
  sign-off's timing at 172.8 MHz reads +0.022 ns of setup and +0.083 ns of
  hold.
- T1: the top's Metal4 fit fell from 0.1739 fF/um (R16) to 0.1634, so the
  estimate fitted to R16 read +6.40%; every other layer was within 3.6%.
  Sign-off's timing at 172.8 MHz read +0.099 / +0.036 ns.
- T2: with Metal4 at the mean of the two fits (0.1687), Metal4 came within
  1.97%, and TopMetal1's fit fell to 0.1251 (+7.57%).
- T3: the means of the three fits put TopMetal1 at 0.1299 fF/um, and its fit
  fell again, to 0.1183 (+9.73%). The repairs of this layout also strung 25
  buffers on the scan enable's path to the register block and the control
  reset synchronizer, which the flow's timing (scan enable free) reads at
  -0.45 ns; dropped.
- T4: T2's values with TopMetal1 at T2's own fit. Every layer came within
  2.69%, the top's final stage reads +0.060 ns, and sign-off's timing at
  172.8 MHz reads +0.059 / +0.081 ns. T4's layouts are R17's: rebuilt from
  ``3a93207`` they match T4's DEF files byte for byte.

TopMetal1 carries under 2% of the top's wire, nearly all of it upright; in T3
and T4 none of it runs over the partitions. Its fitted capacitance moved
between 0.1183 and 0.1346 fF/um over R16 and the four trials, with a fit error
of 1.4% to 1.7%; the move follows neither its length (52,800 to 65,900 um) nor
the share of its length that runs beside another TopMetal1 wire or strap
within 1.7 um (28.0% to 34.5% in R16, T2, T3 and T4). Its value therefore
holds only for layouts close to the one it was fitted to, and the next layout
change may move it out of 5% again.

A weakness found on the way: the clock nets of both levels are routed with the
tree's non-default rule (double spacing), and the layer values give them 25%
more capacitance than OpenRCX does (R17: top +24.7%, partition +26.1%; R16's
top +26.4%), which the per-layer fit over all nets cannot show. The flow
therefore reads the clock trees' latency high up to global route, which is one
source of the top's global-route pessimism in the slack correlation. Nothing
was changed for it.

R17
---

R17 is T4's layout of each level, rebuilt from ``3a93207``. The partition
holds 420,790 um2 of standard cells at its final database, 63.2% of the rows
open to them (R16 62.9%, 419,279 um2); its global routing ended with 19 tracks
of overflow, and the router left no violation, antenna net, open or ring. Its
eco stage found six endpoints of lane 0's products below zero on the flow's
extraction, resized 21 cells in two rounds and left two at -0.020 ns; the worst
path has 0.185 ns of clock skew against it, from a sample history tap register
to a product register, and sign-off reads it at +0.022 ns. The top routes at
71.5% band utilization (R16 71.8%) and 780,776 um2, with no router violation,
antenna net, open or ring; its detailed route stage reads -0.394 ns and its eco
stage +0.060 ns at the slow corner.

Sign-off
--------

All four runs ended in SIGNOFF PASS, each top run reading the partition's run
of its grade. The top's 31 checks include the level check and the four planted
faults.

===========  =====  ==========  =========  ==========  ========  =================
Level        Grade  Setup (ns)  Hold (ns)  Power (mW)  Checks    Folder
===========  =====  ==========  =========  ==========  ========  =================
hopacq_corr  172.8  +0.022      +0.083     22.53       PASS 29   hopacq_corr-172-final
hopacq_corr  153.6  +0.745      +0.083     20.03       PASS 29   hopacq_corr-final
hopacq       172.8  +0.059      +0.081     115.72      PASS 31   hopacq-172-final
hopacq       153.6  +0.721      +0.081     102.89      PASS 31   hopacq-final
===========  =====  ==========  =========  ==========  ========  =================

Coverage and mutants, run again on the same RTL, give R16's figures: 100.0%
of lines and 98.9% of branches in the partition, 99.9% and 99.2% at the top;
mutants killed 27 of 30 (control 20 of 20) in the partition and 26 of 30
(control 18 of 20) at the top. The retune latency at the ports is 264 cycles and the correlation
interval 32 cycles. Sign-off's static IR drop is 0.050% (153.6 MHz) and 0.057%
(172.8 MHz) in the partition and 0.063% and 0.071% at the top, the worse rail
of each.

Against R16 at 153.6 MHz, the partition's power fell from 20.10 to 20.03 mW
(target 20.43 mW) and the block's from 103.48 to 102.89 mW; the partition's
clock tree draws 0.31 mW less and its logic 0.26 mW more
(``doc/power_tables.rst``). Sign-off's setup slack at 172.8 MHz fell from
+0.066 to +0.022 ns in the partition and from +0.154 to +0.059 ns at the top;
hold rose from +0.064 to +0.083 ns and from +0.066 to +0.081 ns.

Own checks
----------

``make own-checks test-own-checks`` ran on R17 with the 172.8 MHz runs'
folders and ended with exit 0. Everything passed or is listed in
``signoff/pending``:

- the capacitance correlation passes at both levels, every layer within
  2.69% (``doc/correlation.rst``), and its three pending rows are gone;
- the slack correlation at 172.8 MHz: none of 200 endpoints over 150 ps in the
  partition (99 ps at most), 5 of 200 at the top (R16: 4), all five read worse
  at global route: a partition configuration input (``u_corr0/cfg_wdata[17]``,
  +462 ps, with 0.107 ns more launch clock latency and up to 38% more load on
  its buffers at global route than on the extraction), two scan outputs
  (+257 and +192 ps), the metric file's ``rd_metric[35]`` (+211 ps) and the
  sequential test's ``reject_level[14]`` (+191 ps);
- the partition's final stage at -0.020 ns on the flow's extraction
  (``route_setup.hopacq_corr.slow``), listed again;
- ten stages of the two levels short of the margins set at 153.6 MHz (the
  top's detailed route, which met its margin in R16, now among them), with
  sign-off at least zero at both grades.

The spare clusters number 30 in the partition (390 spares, 1.39%, every logic
cell within 140.1 um of a cluster) and 58 at the top (754, 1.72%, 140.3 um).
The SRAM clock leads at the slow corner are 0.589 to 0.836 ns in the partition
and 0.546 to 0.760 ns at the top, and 0.229 to 0.332 ns at the fast corner. The
static IR drop of the top and a partition added is 0.117% (VDD) and 0.127%
(VSS). The unit proofs, the miters, the held-value proofs, the netlist
equivalence of both levels, the four-state reset, flat timing and scan shift
through all 40 chains pass, and the routed-layout check finds no router
violation, antenna net, open or ring at either level.

CI on a clean clone of commit ``785e399`` (``.ci/run``, empty home, 8 threads)
passed in 86 minutes beside the four sign-off runs and the own checks, and
rebuilt both DEF files byte for byte (``63c415de8ad8`` and ``b03412883c01``).
``make signoff THREADS=7`` in a clean clone of commit ``e90766b`` beside the
locked limits, with an empty home and build, rebuilt both DEF files byte for
byte and ended the partition's runs at both grades in SIGNOFF PASS (30 checks,
the lock judged and R17's records compared, 19 of 19) and the top's at both
grades in SIGNOFF PASS (32 checks, the lock, the level check, the four planted
faults and the record, 20 of 20, included). Its own checks and their tests then
passed with the items above listed (exit 0); the whole run took 119 minutes.
``signoff run --release`` was not run, since ``signoff/pending`` is not empty.
