R11: spare cells, TopMetal1 tracks and the top's slew limit
=============================================================

R11 puts spare clusters into both levels and changes the top's routing
estimate in three ways, each tried first as a trial on R10's flow. The layouts
were built from commit ``1dd35ec`` (flow and settings as on ``main`` from then
on) and signed off with ``--record``.

- ``flow/scripts/spares.tcl`` inserts the clusters of the specification's
  section Spare cells after the placement stage has made every cell legal.
  The partition holds 33 clusters (429 spare cells and 165 tie cells), the top
  69 (897 and 345).
- TopMetal1's tracks are 3.28 um apart, the pitch that its width and spacing
  need, instead of the platform's 2.28 um, and the 15% cut of TopMetal1's
  capacity over the south SRAM row is gone (trial J of R10).
- The top's layout constraints limit slew to 1.2 ns (trial K2 below).
- TopMetal1's capacitance at the top is fitted to K2's extraction,
  1.236e-4 pF/um (9.77e-5 before).

Trials on the global-route estimate
-----------------------------------

Each trial was built from the sources in a working tree of R10's flow with
J's tracks, timed by sign-off's slack check alone, and compared by ``make
slack-correlation-hopacq`` on the 200 worst endpoints at global route. Slack
in ns at the slow corner; a dash where the figure was not measured.

=====  ===========================================  ======  ======  ======  ======  =========  =========  ===========
Trial  Change from R10                              Clock   Global  Routed  ECO     Sign-off   Edges      Over 150 ps
                                                    tree    route                              over       (mean)
=====  ===========================================  ======  ======  ======  ======  =========  =========  ===========
J      TopMetal1 tracks every 3.28 um, no cut       +0.371  +0.500  +0.467  +0.467  +0.363     9          37 (+83)
       (R10's record)
P      J, longest unbuffered wire 400 um at the     +0.152  -0.076  +0.079  +0.138  -0.036     25         28 (+79)
       top
P250   J, longest unbuffered wire 250 um            +0.416  +0.009  -0.461  +0.368  +0.247     79 (3      101
                                                                                               short)
R      J, TopMetal1 at 1.26e-4 pF/um                +0.220  +0.111  -1.255  +0.143  -0.120     17         -
K2     J, 1.2 ns slew limit at the top              +0.561  +0.533  +0.572  +0.572  +0.569     23         24 (+42)
S      K2, TopMetal1 fitted to K2 (1.236e-4)        +0.561  +0.544  +0.567  +0.567  +0.568     22         76
=====  ===========================================  ======  ======  ======  ======  =========  =========  ===========

- P and P250 buffer every wire over 400 or 250 um from placement on. The long
  read-data nets of the SRAMs then carry a buffer between the macro and its
  wrapper register, and P missed sign-off; P250 left three gcell edges short
  of tracks. Dropped.
- K2 limits slew to 1.2 ns in the top's layout constraints, so that repair
  sizes or buffers the weak gates that drove long band wires (an
  ``a22oi_1`` on 453 um in J). A delay error of a gate grows with its output
  slew, and at 1.2 ns a 25% error in load stays near 150 ps. 0.8 ns (trial K
  of R10) had cost far more area than it saved. K2 raised every stage and
  sign-off (+0.569 against J's +0.363) for 20,000 um² more cell area than R10,
  and had the fewest misses on J's tracks. Kept.
- R and S fit TopMetal1's capacitance to the layouts on the new tracks, where
  its wires pack at the least spacing. R took a value between J's extraction
  and J2's; its detailed route read -1.255 ns and sign-off failed. S takes
  K2's own fit; the stages and sign-off stayed as K2's, and the value held on
  S's layout (-3.8%). Kept. S's 76 misses, against K2's 24, are 68 ends of one
  compare tree in ``u_hyp_rank``, each stage of which global routing reads
  5 to 15% heavier than extraction. Which such trees fall among the worst 200
  changes with every placement.

Spare placement
---------------

A first insertion (reach 120 um, before legalization, the top on R10's
estimate) put five clusters into the register channel between the reorder
RAMs, which is 94% full after placement: 1,370 um² of spares in 17,792 um² of
rows. Global route read -6.157 ns at the top and the finished layout
-0.450 ns. Keeping clusters out of the reorder pair's box brought the top back
to +0.127 ns, but at 2.01% of the placed cells. The step that R11 keeps adds
three things: every cell is legal before the clusters are placed, the reach is
140 um (the finished layout's limit is 150 um), and the rows of a
soft-blocked area that holds logic count as logic, from its foot to its
highest cell and at the top at least 200 um up. The last covers repeaters that
repair places later, in the AXI4-Lite column and in the feet of the channels
between partitions, under the configuration nets that run along the
partitions. A build with 130 um reach and without that rule left one repeater
153 um from its cluster, 160 um up a channel. Clusters that do not fit three
rows in a narrow area take six.

The top's detailed route of that build fell to -0.376 ns: the fresh global
route that the detailed-route stage starts from sent a net from the reorder
channel 1.2 mm round the upper RAM, where the saved routes had crossed it.
Routing on the saved global routes instead (trial T) removed that detour, but
on R11's spares it left 169 of the 200 worst endpoints over the bound against
121 with the fresh route, at the same sign-off slack, so the fresh route
stays.

Stages
------

Setup slack in ns at the slow corner, from the stage reports of the build
folder. Hold at the fast corner after routing is +0.092 ns in the partition
and +0.059 ns at the top.

==============  ==========  ==========  ==========  ==========
Stage exit      Partition   Partition   Top         Top
                R8          R11         R10         R11
==============  ==========  ==========  ==========  ==========
placement       +0.094      +0.094      +0.237      +0.264
clock tree      +0.365      +0.384      +0.602      +0.407
global route    +0.277      +0.349      +0.291      +0.269
detailed route  +0.303      +0.400      +0.426      +0.344
ECO             +0.303      +0.400      +0.492      +0.344
==============  ==========  ==========  ==========  ==========

The top's first global route, before repair, read -0.507 ns (R10 -2.748).
Global routing ended with 15 gcell edges over the adjusted capacity, all with
free tracks (R10 381), and the router left no violation at either level. The
ECO stage found nothing to repair. Cell area is 421,260 um² in the partition
(63.2% of its rows after routing) and 820,717 um² at the top, a band of 80.0%
at placement and 75.2% after routing (R10 78.5% and 71.7%).

Spare check
-----------

``make check-spares`` on the finished layouts:

===========================  ================  ================
Item                         Partition         Top
===========================  ================  ================
clusters, spare cells        33, 429           69, 897
share of placed cells        1.52% of 28,292   1.80% of 49,900
farthest logic cell          140.1 um          139.9 um
inputs tied, outputs open    1,023 and 594     2,139 and 1,242
spares on scan chains        0 of 2,640        0 of 6,356
===========================  ================  ================

Chain counts and lengths are those of R10 (partition 8 of 330, top 8 of 794
to 795 with one lockup latch).

Sign-off
--------

The partition's full sign-off with ``--record`` (``hopacq_corr-r11``, 13
minutes on 12 threads, copied to ``hopacq_corr-final`` for the top to read)
ended in SIGNOFF PASS with 29 checks passed. The top's first full run read the
partition's report of R8 still, which the top's configuration names under
``hopacq_corr-final``, so the partition's new GDS did not count as signed off:
the DRC decks ran through all four partitions and their SRAMs, and the run was
stopped after two hours. The second run, after the partition's R11 run took
that place, is the one recorded here.

The top's run (``hopacq-r11``, 28 minutes on 14 threads) ended in SIGNOFF
PASS with 30 checks passed, the partition level included. Both runs were
copied to ``hopacq_corr-final`` and ``hopacq-final``, the folders that the
Makefile's own checks read.

============================  ============  ============  ============  ============
Figure                        Partition R8  Partition     Top R10       Top R11
                                            R11
============================  ============  ============  ============  ============
setup slack, slow corner      +0.239 ns     +0.300 ns     +0.325 ns     +0.352 ns
hold slack                    +0.080 ns     +0.078 ns     +0.073 ns     +0.064 ns
static IR drop VDD / VSS      0.067/0.065%  0.067/0.061%  0.084/0.172%  0.072/0.169%
standard-cell area            409,300 um²   421,260 um²   782,498 um²   820,717 um²
wire length                   1.42 m        1.44 m        3.24 m        3.26 m
power at the workload         22.35 mW      22.70 mW      133.05 mW     134.83 mW
line and branch coverage      99.5/98.9%    99.5/98.9%    99.7/99.2%    99.7/99.2%
mutants killed, all/control   96.7/100%     96.7/100%     93.3/90%      93.3/90%
============================  ============  ============  ============  ============

The own checks on these runs: the spare check passes at both levels; the
added IR drop is 0.139% (VDD) and 0.230% (VSS); the stage-margin check passes
with R11 in the history; the partition's slack agrees with global route at all
200 endpoints. Two items stay open in ``signoff/pending``:

- The top's global-route slack differs from sign-off's by more than 150 ps at
  121 of the 200 worst endpoints, mean +163 ps, largest +506 ps, 120 of them
  with global route the lower. 98 are ends of ``u_hyp_rank``'s compare trees,
  which the spares' extra density in the band made the worst at global route.
- TopMetal1's wire capacitance at the top reads +10.4% from OpenRCX, on 1.9%
  of the wire, with the value fitted to K2; every other layer of both levels
  is within 3.1%.
