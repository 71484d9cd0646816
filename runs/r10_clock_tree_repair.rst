R10: setup repair after the clock tree's hold repair
====================================================

R10 changes one line of the flow, in ``flow/scripts/6_cts.tcl`` (commit
``54bdfa6``): after the clock-tree stage's hold repair, which may spend setup
slack down to zero, setup is repaired again to the stage's margin of 0.1 ns.
This is trial I of :doc:`r09_route_estimate`, built again from the sources:
the top's ``9_finish.def`` is byte-equal to the trial's. The partition's
clock-tree stage finds nothing to repair in the second pass, and its layout is
that of R8, rebuilt to the same DEF; its R8 sign-off and record stand.

Stages of the top
-----------------

Slack in ns at the slow corner, from the stage reports of the build folder.

==============  ========  ========
Stage exit      R9        R10
==============  ========  ========
placement       +0.237    +0.237
clock tree      +0.034    +0.602
global route    -0.892    +0.291
detailed route  +0.491    +0.426
ECO             +0.491    +0.492
==============  ========  ========

The first global route, before its repair, read -2.748 ns. Global routing
ended with 381 gcell edges over the adjusted capacity, all with free tracks,
and the router left no violation. The ECO stage repaired this time: it found
two pins over the slew limit and one over the capacitance limit after routing,
and its one round cleared them and raised the slow corner's setup slack from
+0.426 to +0.492 ns. Band utilization is 78.5% at placement and 71.7% after
routing.

Sign-off
--------

The full sign-off of the top with ``--record`` (``hopacq-r10``, 31 minutes on
12 threads, sharing the machine with trials) ended in SIGNOFF PASS with 30
checks passed, the partition level included, against the partition's run
``hopacq_corr-final`` of R8's layout.

==========================  ============  ============
Figure                      Top, R9       Top, R10
==========================  ============  ============
setup slack, slow corner    +0.469 ns     +0.325 ns
hold slack                  +0.073 ns     +0.073 ns
static IR drop VDD / VSS    0.083/0.170%  0.084/0.172%
standard-cell area          790,960 um²   782,498 um²
wire length                 3.26 m        3.24 m
power at the workload       133.15 mW     133.05 mW
mutants killed, all/control 93.3%/90%     93.3%/90%
==========================  ============  ============

The own checks on these runs (``make own-checks``): flat timing passes; the
added IR drop is 0.151% (VDD) and 0.237% (VSS); the stage-margin check passes,
with the history now holding R10 (the clock tree's margin is now set by R10's
top at +0.28 ns, the ECO's at +0.17 ns); the partition's slack agrees with
global route at all 200 endpoints. Two items stay open in ``signoff/pending``:

- The top's global-route slack differs from sign-off's by more than 150 ps at
  12 of the 200 worst endpoints (61 in R9), mean +27 ps, largest +670 ps.
- TopMetal1's wire capacitance at the top reads +8.8% from OpenRCX, on 1.8% of
  the wire; every other layer of both levels is within 1.5%. With the same
  value it read -2.5% on R9's layout. The extracted capacitance per um of
  TopMetal1 has been between 0.90e-4 and 1.13e-4 pF/um over the layouts of R8
  to R10, and 1.34e-4 in trial J below: the layer is 2 um thick, and its
  value follows how many of its wires run side by side.

Cause of the remaining correlation misses
-----------------------------------------

Eleven of the twelve endpoints read lower at global route than after routing.
The three ``u_chz_reorder.smp_q`` endpoints share one net, the output of a
``buf_1`` in the channel between the reorder RAMs with its loads 360 um north,
across the upper RAM: global route sends it east past the RAM's end and back
(0.205 pF, output slew 1.29 ns), the router crosses the RAM on TopMetal1
(0.072 pF, 0.38 ns), a difference of 0.66 ns on that one stage. Five more are
scan nets between the south edge and the partitions, which global route leads
along the strip under the south SRAM row before it crosses the row.

The saved global routes show why. Over the upper reorder RAM, global routing
placed at most one TopMetal1 route in each 7.2 um gcell (73 routes over the
784 um of the RAM), while the router ran 62 nets straight over it. TopMetal1's
wires are 1.64 um wide at 1.64 um spacing, but the kit's tracks for it are
2.28 um apart, so a wire on one track blocks the next, and global routing
takes two tracks for each wire: about three tracks a gcell give it room for
one route. The 15% cut of TopMetal1's capacity over the south row, which R9
kept, lowers that further.

Trials
------

Each trial was built from the sources in a working tree of ``54bdfa6``, taken
to GDS and timed by sign-off's slack check alone where its layout held, then
compared by ``make slack-correlation-hopacq``. None was kept.

=====  ===========================================  ======  ======  ======  ======  =========  ============  ===========
Trial  Change from R10                              Clock   Global  Routed  ECO     Sign-off   Edges over    Over 150 ps
                                                    tree    route                              capacity      (mean)
=====  ===========================================  ======  ======  ======  ======  =========  ============  ===========
R10    (kept)                                       +0.602  +0.291  +0.426  +0.492  +0.325     381           12 (+27)
J      TopMetal1 tracks every 3.28 um, no           +0.371  +0.500  +0.467  +0.467  +0.363     9             37 (+83)
       TopMetal1 cut
K      J, and a 0.8 ns slew target in the           -0.271  -2.041  -       -0.863  -          47            -
       layout constraints
L      J, and estimates from the kit's extraction   +0.325  +0.502  -0.078  +0.273  -0.013     15            24 (+80)
       rules
M      TopMetal1 capacitance refitted to R10        +0.602  -0.482  +0.540  +0.540  -          283           -
       (8.98e-5 pF/um)
J2     J, with every layer refitted to J's layout   +0.446  +0.206  +0.419  +0.419  +0.372     28            100 (+135)
N      TopMetal1 tracks every 4.56 um (every        +0.111  -3.602  -1.587  -1.047  -          24            -
       other kit track), no TopMetal1 cut
=====  ===========================================  ======  ======  ======  ======  =========  ============  ===========

Slack in ns at the slow corner; a dash where the trial was not taken that far.

- J lays TopMetal1's tracks at the pitch that its width and spacing need, so
  that global routing counts one track for each wire, and drops the cut.
  Global routing then put up to three routes a gcell over the upper reorder
  RAM (95 routes), only 9 gcell edges ended over capacity, and sign-off gave
  +0.363 ns. The misses moved instead: 37 of 200, mean +83 ps, now on long
  Metal5 nets of weak gates in the band (``u_regs_core.ack_rdata``; an
  ``a22oi_1`` driving 453 um of wire, 0.091 pF at global route and 0.069 pF
  extracted, along the same layers and lengths). On the next 4,800 endpoints
  past the worst 200, global route read on average 95 to 140 ps below the
  final timing in J, and 80 to 130 ps in R9: the estimate's layer values are a
  mean over the whole layout, and a long wire in a sparse part of the band
  extracts below it. J fixes the cause in the south row but lets more of
  these into the worst 200, so it was not kept.
- K asked the layout for 0.8 ns slew on every net, so that no weak gate drives
  a long wire; 1,700 pins were over it at J's global route. The repairs from
  the clock tree on brought the cell area at global route to 816,264 um²
  (782,427 in R10), global routing read -2.041 ns and the ECO could not close
  -0.863 ns; the run took 15 minutes against J's 3 on the same threads.
  Dropped.
- L is J with the estimate that the layout tool derives from the kit's
  extraction rules (trial D of R9 on the old tracks). Global route read
  +0.502 ns, the router's own extraction +0.273 ns after the ECO, but sign-off
  -0.013 ns, and 24 of 200 endpoints missed. Dropped.
- J2 refits the five signal layers to J's own extraction, as R8 and R9 did
  after a change of layout. On J's layout OpenRCX had read TopMetal1 at
  1.34e-4 pF/um (-26.8% for the estimate) and Metal5 5.3% under the estimate:
  with the tracks every 3.28 um, TopMetal1's wires run side by side at the
  least spacing. With the refitted values, global routing used TopMetal1 less,
  its extraction fell again (the estimate read +13.9%), and 100 of the 200
  worst endpoints missed, global route low by 135 ps on average. Dropped.
- N takes every other track of the kit for TopMetal1, so that wires on
  neighbouring tracks keep more than the least spacing and global routing
  again counts one track for each wire, at the capacity that R10's global
  routing had in effect. Global route read -3.602 ns on 85 endpoints and the
  ECO ended at -1.047 ns. The cause was not traced; dropped.
- M refits TopMetal1 to R10's extraction. The stages up to the clock tree are
  unchanged, since placement estimates do not read that layer, but global
  route's repair ended at -0.482 ns on three endpoints, under its stage margin.
  Dropped; TopMetal1 stays listed.

What limits the estimate
------------------------

The misses that remain come from two things that the flow's estimate cannot
see: global routing's count of TopMetal1 tracks over the south SRAM row, which
trial J corrects, and the spread of extracted capacitance around each layer's
mean, which trial J exposes on long Metal5 nets of weak gates. A weak gate
turns a 20% error in load into 200 ps or more. Limiting slew in the layout
(K) costs far more than it saves at this density. What has not been tried is a
placement that keeps weak gates off long wires without a global slew target,
for example a slew target on the top's band nets alone, with J's tracks.
