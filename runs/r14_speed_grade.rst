R14: the 172.8 MHz speed grade
==============================

R14 is one layout of each level that is signed off at a core clock of
172.8 MHz (5.787 ns, control clock 11.574 ns) and at 153.6 MHz (6.51 ns,
13.02 ns), with the same RTL, function, outlines, port delays in ns and
targets as release 1.4. Both levels were built from commit ``bbf2bc4`` and
signed off with ``--record`` at both grades (``make signoff-grade-153`` and
``make signoff-grade-172``).

The gap
-------

Release 1.4's layouts (R13) were timed at 5.787 ns with ``signoff run --only
timing`` in their own folders (``gap-hopacq_corr-172``, ``gap-hopacq-172``),
the period taken from ``CORE_PERIOD`` in the SDCs. ``make speed-gap`` classes
every failing endpoint and times the same endpoints at global route. Its tables
are in :doc:`../doc/speed_gap_tables` (made with
``SPEED_GAP_LAYOUTS=/var/cache/r13-build``, a copy of R13's build folder, which
release 1.4's commit rebuilds).

===========  ========  ========  =======  ===============================================
Level        WNS (ns)  TNS (ns)  Failing  Classes
===========  ========  ========  =======  ===============================================
hopacq_corr  -0.502    -40.48    269      SRAM read 146 (-0.211), ``corr_lane`` products
                                          86 (-0.502), ``corr_mag`` 16, ``corr_cfar`` 12,
                                          lane accumulators 9 (-0.144)
hopacq       -0.294    -0.44     2        ``fft_butterfly2`` output (``out_re[16]``), and
                                          the partition view's minimum period (-0.455)
===========  ========  ========  =======  ===============================================

Nothing failed in hold, in shift, at the fast corner, in the ranked-list merge,
the dwell read-modify-write, at a clock gate enable, at a port or on
``clk_ctrl``. Cells carry over 99% of the path delay in every class. The
partition's global route was within 2 ps of sign-off on its worst endpoint. At
the top both failing endpoints passed at global route (+0.119 ns), 408 ps
optimistic.

The global-route estimate
-------------------------

On R13's top, the path to ``u_chz_fft.u_butterfly2_level2.out_re[16]`` differs
from sign-off in one net: ``load_slew29228`` drives 24 fF at global route and
162 fF at sign-off, and the net is 1,355 um long for 87 um between its pins.
Its loads sit in the register channel between the two stacked reorder RAMs,
its driver north of the upper RAM. Global routing took it straight over the
upper RAM on TopMetal1, and detailed routing went round the RAMs to the west.
R13's top has 36 nets routed over 200 um and more than three times their pin
box. The eleven longest of them, read one by one, all join the channel to the
logic north of the upper RAM, and most are the inputs of the last butterfly's
output registers (``out_re``, ``out_im``), which drive the write data of both
RAMs and so had been placed in the channel.

=====  ====================================================  ==========================
Trial  Change (top, 172.8 MHz layouts)                       Result
=====  ====================================================  ==========================
E1     TopMetal1 capacity over the upper RAM halved at        18 nets still detoured,
       global route                                           dropped
E2     the output registers in an inclusive region north     global placement did not
       of the upper RAM                                       hold them (one stayed in
                                                              the channel); top flow
                                                              setup +0.011 against
                                                              +0.160, dropped
E3     the output registers moved north of the upper RAM     detours now on the write
       after global placement (``flow/hopacq/placement.tcl``) data; global route +0.185,
                                                              final +0.150, sign-off
                                                              +0.020; kept
=====  ====================================================  ==========================

With E3 the slack correlation at 172.8 MHz has 4 of the 200 worst endpoints
over 150 ps (R13: 68), with a mean of -17.2 ps (R13: +110.6 ps), and all four
read worse at global route than at sign-off (``u_regs_core.ack_toggle``, +348
ps, and three ends of the ranked list). The row stays in ``signoff/pending``
with this figure.

Fixes and trials
----------------

The failing classes were SRAM reads and logic depth. The SRAM clock pins had
been moved up the tree by three buffer levels wherever a parent net had room,
which gave leads of 0.36 to 0.57 ns. The clock tree stage now moves each pin,
one level a round, until it leads the mean clock arrival at its wrapper's
registers by the schedule's least lead plus 0.1 ns (``flow/LEVEL/macro_clocks.txt``,
0.45 to 0.85 ns at the slow corner), and ``make macro-clocks`` checks the leads
at every corner on sign-off's extraction. The logic-depth classes were left to
repair at 5.787 ns. The figures are the flow's own at the last stage, slow
corner, 5.787 ns.

=====  ===============================================  ================  ==============  ===========
Trial  Change                                           Partition setup   Utilization     Top setup
=====  ===============================================  ================  ==============  ===========
T1     synthesis and layout at 5.787 ns                 -0.035 (64 SRAM   63.8%           -0.121 (128
                                                        reads)                            SRAM reads)
T2     T1 and the SRAM clock lead schedule              +0.017            64.5% (over     +0.160
                                                                          64%)
T3     T2 with synthesis at 6.51 ns                     +0.104            63.7%           +0.094
R14    T3 and E3                                        +0.104            63.7%           +0.150
=====  ===============================================  ================  ==============  ===========

Synthesis at 5.787 ns mapped the whole netlist for delay: 15,100 um2 (4.7%)
and 1,141 cells more than at 6.51 ns, where layout repair at 5.787 ns sizes
only the paths that need it. T3 keeps synthesis at the 153.6 MHz grade's
period (``SYNTH_CORE_PERIOD``).

Sign-off
--------

All four runs ended in SIGNOFF PASS (29 checks for the partition, 31 for the
top), each top run reading the partition's run of the same grade.

===========  =====  ==========  =========  ==========  ========  =================
Level        Grade  Setup (ns)  Hold (ns)  Power (mW)  Checks    Folder
===========  =====  ==========  =========  ==========  ========  =================
hopacq_corr  172.8  +0.085      +0.082     21.67       PASS 29   hopacq_corr-172-final
hopacq_corr  153.6  +0.808      +0.082     19.27       PASS 29   hopacq_corr-final
hopacq       172.8  +0.020      +0.079     113.28      PASS 31   hopacq-172-final
hopacq       153.6  +0.343      +0.079     100.72      PASS 31   hopacq-final
===========  =====  ==========  =========  ==========  ========  =================

The top's worst path at 172.8 MHz is ``scan_in[13]`` into partition 0 in the
functional mode, where the scan ports keep half a core cycle (2.8 ns) outside.

Against R13 at 153.6 MHz, the partition's cell area grew from 412,792 to
424,604 um2 (+2.9%, utilization 62.0% to 63.7%) and the top's from 784,616 to
798,937 um2 (+1.8%). Power at 153.6 MHz rose from 18.98 to 19.27 mW in the
partition (+1.5%: ``u_smp_in`` +0.17 mW and the three lanes +0.23 mW, sized
for 5.787 ns) and from 98.87 to 100.72 mW for the block (+1.9%: the partitions
+1.16 mW and the top's clock tree +0.46 mW). Both stay under the 153.6 MHz
grade's targets of 20.43 and 121.35 mW (integration notes, Power at the
workload).

Own checks
----------

``make own-checks`` ran on R14 with the 172.8 MHz runs' folders. Everything
passed or is listed, with these misses:

- The stage margins, which are the largest excess of a stage over sign-off in
  the runs at 153.6 MHz (up to +0.28 ns after the clock tree), are missed by
  nine stages of the two levels, while sign-off is at least zero at both
  grades. Each stands in ``signoff/pending`` with its figure.
- The partition's Metal5 estimate is 6.33% over its extraction on 13.4% of the
  wire (limit 5%). It is pessimistic. A refit changes every stage of both
  levels and was not run.
- The slack correlation of the top, above.

The SRAM clock leads at the slow corner are 0.560 to 0.723 ns in the
partition and 0.529 to 0.828 ns at the top (schedule 0.45 to 0.85 ns), and
0.21 to 0.33 ns at the fast corner.
