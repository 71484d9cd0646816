R16: release 1.6's partition at its utilization, power and spare targets
========================================================================

R15's partition closed at 172.8 MHz but missed three targets of the README's
table: utilization 65.4% against 62% within 2 points, power at the 153.6 MHz
workload 20.72 mW against 20.43 mW, and the spare clusters' reach of its clock
root buffer, 153.8 um against 150 um. R16 is one layout of each level built
from commit ``8b01a5c`` with the same RTL, constraints for sign-off and
outlines as R15, and new flow steps for the partition's placement and clock
tree. Both levels were signed off with ``--record`` at 172.8 and 153.6 MHz
(``make signoff-grade-153 signoff-grade-172 SIGNOFF_ARGS=--record``).

Where R15's area went
---------------------

Synthesis gives the partition 324,970 um2 of cells; R15's final database held
435,739 um2. Read from R15's databases:

- 922 of the 1,074 tie cells each held one constant pin of an SRAM (test
  inputs, masks, the write enable of a read port): 6,700 um2, a point of
  utilization. The placement stage's repairs split every tie net to one pin.
- The clock tree stage's setup repair took the partition from 60.5% to 64.6%,
  resizing some 4,500 cells up and adding 2,650 buffers, while most of the
  ends that it worked on met after global route anyway.
- The tree's root, a 16x buffer, also built the trunk's upper levels (92 such
  cells), and the leaves aimed at the libraries' own slew pace (84 ps) with 8x
  buffers; the tree's buffers drew 3.4 of the partition's 20.7 mW.

Reading the failing paths (the layout tool's report of where each path's time
goes) before the clock tree stage's repair: the lane products missed by up to
0.51 ns, with 0.4 to 0.9 ns of wire where the best wire would take under
0.1 ns, their start and end registers 420 to 660 um apart, and up to 0.14 ns
of skew against them.

Trials
------

All trials start from R15's synthesized netlist and build the partition
alone; figures are the flow's at the final stage (slow corner, 5.787 ns, with
sign-off's capacitance scaling) unless sign-off is named. Utilization is at
the final database.

=====  ==================================================================  ===========  =========================
Trial  Change                                                              Utilization  Setup (ns)
=====  ==================================================================  ===========  =========================
T1     the tree builder's useful skew, 0.3 and 0.5 ns, skew bound 0.45     65.1%,       -0.100, -0.069
       and 0.7 ns                                                          65.7%
T2     SRAM tie pins sharing a cell, eight neighbouring pins; nets not     65.1%        -0.010
       kept whole
T2     the same, nets kept whole                                           63.5%        -0.166
T3     the 8x buffer as the tree's root (R15's flow)                       65.1%        -0.016; 20.51 mW
T4     synthesis at high effort                                            65.2%        +0.055
T5     placement density 0.75 and 0.85 (R15's flow)                       65.7%,       -0.022, +0.031
                                                                           65.0%
T6     T2, SRAM clock pins moved on read slack and past full branches      65.1%        -0.024
T7     T6, clock tree stage repair margin 0 ns                             64.7%        +0.013
T7     T6, clock tree stage repair held at 63.0% utilization               63.4%        -0.008; sign-off +0.025;
                                                                                        20.46 mW
T7     T6, held at 62.4%                                                   62.9%        -0.079
T8     T7 at 63.0%, clock-path slew 0.16 ns, the 8x buffer as root         63.3%        +0.035; sign-off +0.055;
                                                                                        19.88 mW; 2 rings
T9     T8, tie cells on every other pin                                    63.4%        -0.040; sign-off -0.051
T10    T9 with the global-route margin 0.1 ns, the limit at 63.3%, three   63.4 to      -0.040 to -0.062
       eco rounds or a clock tree margin of 0.15 ns                        63.6%
T11    T9, skew bound 0.08 ns                                              63.5%        -0.034
T11    T9, placement density 0.75                                          62.9%        -0.003; sign-off +0.030
R16    T9, placement density 0.75 and skew bound 0.08 ns                   62.9%        +0.024; sign-off +0.066
=====  ==================================================================  ===========  =========================

- T1: the tree builder spent no skew on purpose (its message: hold at a clock
  gate or a port is not checked or cannot be mended), and the looser bound only
  spread the tree (466 and 611 ps).
- T2: the placement repairs split every shared tie net again until its net was
  kept whole. Kept whole, the placement came to 59.5% (R15 60.3%), but banks 1
  and 3 stopped at a clock lead of 0.39 ns: the level-1 net of their branch was
  full and the root net led by 1.26 ns, over the schedule's 1.25 ns. Their
  reads missed by 0.088 ns, and the clock tree stage's repair, which cannot
  mend a read straight into its register, stopped there with the lanes short.
- T3: with the 8x buffer as root the root stood 70 um across from its pin (R15:
  220 um, in the south-west corner) and every logic cell within 140 um of a
  cluster.
- T4: synthesis at high effort gave 0.8% less cell area and the same final
  utilization; dropped.
- T6: an SRAM clock pin now also moves while its read data miss the clock tree
  stage's margin, and where its branch is full up to a net that leads too far
  it goes to the nearest net of the ungated tree with room that arrives at least
  0.05 ns earlier. Every bank's read met the margin at the clock tree stage,
  and the repair, no longer stopped, added 4 points again.
- T7: the repair's utilization limit (the layout tool's own, which counts
  macros over the core; 63.0% of the rows is 74.43% of the core) stopped it at
  62.8%, and the failing-paths repair after global route closed the rest.
- T8: the clock-path transition of 0.16 ns in the flow SDC let the leaves aim
  at 123 ps, and the tree's buffers drew 2.83 mW against T7's 3.40 mW (on T6
  alone the slew took the 8x leaf buffers from 199 to 88 and the tree's
  buffers from 3.43 to 2.84 mW). But the router left rings of wire on tie nets
  whose neighbouring SRAM pins shared a net, as in T2, T6 and T7 (one to three
  each, at the same pins), which the wiring check counts as faults; routing such
  a net again drew the same ring, and the layout tool's route finishing left it.
- T9: with one tie cell on every other pin of a stretch of sixteen, no two
  neighbouring pins share a net, and no ring was left. The lanes then read
  -0.051 ns at sign-off: each lane spread over a strip some 150 um wide and
  850 um tall, its rotation registers 550 um from its product registers, the
  wire 0.4 to 0.8 ns of the path, and the leaves of one lane's gated subtree up
  to 0.1 ns apart.
- T10: neither more repair after global route, a higher limit, more eco rounds
  nor a larger clock tree margin moved the lanes.
- T11 and R16: at a placement density of 0.75 the lanes stand within 700 um
  and the first global routes overflow a quarter less (6,096 tracks against
  8,360); with the skew bound at 0.08 ns the lanes' registers stand within
  0.04 ns of each other. Both together close with the most slack.

The partition
-------------

The partition's placement came to 59.5% at a density of 0.75, with 145 tie
cells at its macros' pins (929 fewer). The clock tree, with the 8x buffer as
root and the leaves aiming at 123 ps, has a skew of 110 ps and 1.38 to
1.49 ns of latency; 29 moves took the SRAM clock pins up the tree in four
rounds. Its repair stopped at 62.5% (the limit of 63.0% is 74.43% of the core),
global route's repair of the failing paths took it to 62.9%, and global
routing ended with 3 tracks of overflow. The eco stage on the flow's own
extraction at sign-off's capacitance scaling ended at +0.024 ns at the slow
corner; the router left no violation, antenna net, open or ring.

At the final database the partition holds 419,279 um2 of standard cells,
62.9% of the rows open to them (R15 65.4%). Its spare clusters number 30 of
18 cells (R15 33): the grid keeps only points near logic, and the denser
placement leaves three of R15's points empty; the 390 spare cells are 1.40%
of the placed cells, and every logic cell stands within 139.9 um of a cluster.
The clock root buffer stands 49 um from its clock pin.

The top
-------

The top was built again from its RTL, since its placement reads the
partition's new abstract and its later stages the new views. Its settings are
R15's, with the shared tie cells (273 cells at its SRAM pins, 1,801 fewer)
and the SRAM clock walk (52 moves in four rounds). It routes with 26 tracks of
overflow after global route and no router violation, antenna net, open or
ring, at 71.8% band utilization and 783,839 um2 (R15 72.2%, 788,379 um2), and
its final stage reads +0.141 ns at the slow corner and +0.063 ns of hold at
the fast corner on the flow's own extraction.

Sign-off
--------

All four runs ended in SIGNOFF PASS, each top run reading the partition's run
of its grade. The top's 31 checks include the level check and the four planted
faults.

===========  =====  ==========  =========  ==========  ========  =================
Level        Grade  Setup (ns)  Hold (ns)  Power (mW)  Checks    Folder
===========  =====  ==========  =========  ==========  ========  =================
hopacq_corr  172.8  +0.066      +0.064     22.60       PASS 29   hopacq_corr-172-final
hopacq_corr  153.6  +0.789      +0.064     20.10       PASS 29   hopacq_corr-final
hopacq       172.8  +0.154      +0.066     116.38      PASS 31   hopacq-172-final
hopacq       153.6  +0.642      +0.066     103.48      PASS 31   hopacq-final
===========  =====  ==========  =========  ==========  ========  =================

Coverage and the mutant check are R15's: 100.0% of lines and 98.9% of
branches in the partition, 99.9% and 99.2% at the top; mutants killed 27 of 30
(control 20 of 20) in the partition and 26 of 30 (control 18 of 20) at the
top.

Against R15 at 153.6 MHz, the partition's cell area fell from 435,739 to
419,279 um2 (-3.8%, utilization 65.4% to 62.9%) and its power from 20.72 to
20.10 mW, under the target of 20.43 mW; the block's power fell from 105.75 to
103.48 mW. In each partition the clock tree draws 0.34 mW less and the three
lanes 0.24 mW less (``doc/power_tables.rst``).

Own checks
----------

``make own-checks test-own-checks`` ran on R16 with the 172.8 MHz runs'
folders and ended with exit 0. Everything passed or is listed in
``signoff/pending``:

- the slack correlation at 172.8 MHz: none of 200 endpoints over 150 ps in the
  partition (79 ps at most, R15: 1), 4 of 200 at the top (R15: 19), all four
  read worse at global route: the sequential test's ``reject_level[14]``
  (+200 ps) and the ranker's ``list_next_ch`` (+180 to +186 ps);
- the capacitance correlation: the partition's Metal5 -7.57% on 14.5% of its
  wire (R15 +7.98%; its Metal4, -7.22% in R15, is now -3.28%), the top's
  Metal3 +6.81% on 30.2% (R15 within 3.3%) and TopMetal1 -8.11% on 2.1%
  (R15 +11.20%), with the same layer values; no refit was run;
- nine stages of the two levels short of the margins set at 153.6 MHz (the
  top's detailed route now meets its margin), with sign-off at least zero at
  both grades.

The partition's utilization at the final database (62.9%), its final stage's
setup on the flow's own extraction (+0.024 ns) and its spares' reach
(139.9 um) pass, and their pending rows are gone. The SRAM clock leads at the
slow corner are 0.545 to 0.890 ns in the partition and 0.552 to 0.754 ns at the
top, and 0.212 to 0.359 ns at the fast corner. The static IR drop of the top
and a partition added is 0.115% (VDD) and 0.138% (VSS). The unit proofs hold
for 17 units, and the miters, held-value proofs, netlist equivalence of both
levels, four-state reset, flat timing and scan shift through all 40 chains
pass. The routed-layout check (``make routed-layout``) finds no router
violation, antenna net, open or ring at either level.

CI on a clean clone of commit ``e97895f`` (``.ci/run``, empty home, 8 threads)
passed in 79 minutes beside the own checks and rebuilt both DEF files byte for
byte (``aeee60cd8646`` and ``942314d7e18f``).

``make signoff THREADS=6`` in a clean clone of commit ``fa77875`` beside the
locked limits, with an empty home and build, rebuilt both DEF files byte for
byte and ended the partition's runs at both grades in SIGNOFF PASS (30 checks,
the lock judged and R16's records compared, 19 of 19) and the top's at both
grades in SIGNOFF PASS (32 checks, the lock, the level check, the four planted
faults and the record included). Its own checks and their tests then passed
with the items above listed (exit 0); the whole run took 135 minutes beside CI
and the working build's own checks.
