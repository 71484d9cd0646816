R9: the top's global-route estimate, and the partitions on the routing grid
==========================================================================

R9 changes only the top. The partition's layout is that of R8, rebuilt from
the sources to the same DEF, and its R8 sign-off and record stand.

Two things moved the top's layout. The partitions now stand 24.84 um apart, so
that they and their pins lie on the 0.48 um grid of Metal2 and Metal4 (review
finding 18). The cut of TopMetal1's capacity in global routing, 15% over the
whole die until R8, now applies only over the south SRAM row. Metal4's wire
capacitance in the top's estimate is the mean of the fits to R8 and to the
first layout of R9.

Cause of the global-route error at the top
------------------------------------------

In R8, 42 of the top's 200 worst endpoints at global route read more than
150 ps below sign-off, and global route ended at -0.129 ns while sign-off gave
+0.370 ns. The largest case, ``u_chz_reorder.smp_i[57]`` (+1,101 ps), was
traced net by net on the saved global-route database and on sign-off's
extraction. All of it lies on one net, the output of an ``a22oi_1`` in the
channel between the two reorder RAMs, which drives a gate 87 um north of it,
on the other side of the upper RAM:

==========================  ==================  ===================
Net ``_19929_``             Global route        Routed, extracted
==========================  ==================  ===================
path                        295 um west, over   straight north over
                            the delay RAM, and  the upper reorder
                            back                RAM on TopMetal1
wire capacitance            0.114 pF            0.017 pF
driver output slew          1.52 ns             0.38 ns
==========================  ==================  ===================

Over the south SRAM row TopMetal1 is the only vertical layer that the RAMs
leave free. Global routing took 15% of its tracks away, found the column over
the upper reorder RAM full, and sent the net round; the detailed router left
the guide and used a track there. TopMetal1 held 76 of the 149 gcell edges
over the adjusted capacity. Global routes are also 29% longer in total than
the routed wire at the top (4.18 against 3.23 m in R8), and 32% at the
partition, where the slack still agrees within 150 ps at every one of the 200
endpoints, so the length alone does not explain the misses.

Trials
------

Each trial was built from the same placement inputs, taken to GDS and timed by
sign-off's slack check alone (``--only slack``), then compared by
``make slack-correlation-hopacq``. The global-route figure is the flow's own.

=====  =========  ==========================  ======  =======  ======  ==========  =========  ===========
Trial  Spacing    TopMetal1 cut               Global  Edges    Routed  After eco   Sign-off   Over 150 ps
                                              route   over                                    (mean)
=====  =========  ==========================  ======  =======  ======  ==========  =========  ===========
R8     25.0 um    15%, whole die              -0.129  149      +0.460  no repair   +0.370     42 (+127)
A      25.0 um    none                        +0.498  20       +0.522  no repair   +0.368     20 (+36)
B      24.84 um   none                        +0.303  32       -0.438  +0.147      +0.064     150 (+221)
C      24.84 um   15% over the reorder pair   +0.514  42       +0.236  no repair   +0.156     57 (+92)
D      24.84 um   none, estimate from the     +0.335  -        +0.223  no repair   -0.040     134 (+194)
                  extraction rules
E      24.84 um   15%, whole die              -0.047  245      -0.904  +0.409      +0.337     156 (+235)
F      24.84 um   15% over the south row      +0.248  316      +0.502  no repair   +0.488     148 (+263)
G      as F       as F, Metal4 refitted       -0.892  281      +0.491  no repair   +0.469     61 (+142)
=====  =========  ==========================  ======  =======  ======  ==========  =========  ===========

Slack in ns at the slow corner. "Edges over" counts gcell edges over the
adjusted capacity at the end of global routing; none was short of real tracks
in any trial, and no trial left a router violation. D used an estimate that the
layout tool derives from the kit's extraction rules in place of the layer
values (``tools/README.rst``); on A's global-route database that estimate
alone brought the misses from 20 to 7, but the flow driven by it ended 40 ps
short at sign-off, so it was dropped.

A shows that without the cut the estimate agrees far better. B, with the same
setting and the partitions moved by up to 0.48 um, shows that the agreement
came from where the placer happened to put the reorder logic. Already in A the
router had left nets from the reorder channel far longer than global routing
foresaw (0.19 and 0.21 pF against 0.06 pF on two nets into
``u_chz_reorder.smp_q[39]``), and in B four such endpoints ended at down to
-0.438 ns after routing, which the eco stage had to repair. The cut is therefore kept where TopMetal1 is the
only vertical layer, over the south SRAM row, and dropped over the rest of the
die (F). F left Metal4's wire capacitance 6.6% under OpenRCX, so Metal4 took
the mean of its fits to R8 and F, and G is the layout kept.

What limits the estimate
------------------------

The endpoints that still differ by more than 150 ps lie in the south row. Of
the 121 flip-flops that the placer puts in the 29 um channel between the two
reorder RAMs, 46 belong to other units (24 of ``u_hyp_metric``, 22 of
``u_chz_fft``), and 297 gates there carry no unit name. Every net between such
a cell and the band crosses the upper reorder RAM on TopMetal1, where global
routing and the router disagree in either direction by up to 1.9 ns: in G the
last net into ``u_chz_fft.u_butterfly2_level2.out_re[15]``, a flop in that
channel, reads 0.170 pF at global route and 0.022 pF after routing. No
capacity setting removes this, because the sign of the error follows the
placement. Keeping foreign logic out of the channel needs a placement region
that the flat netlist cannot name for gates, or a different arrangement of the
reorder pair, which is a floorplan change with its own review; neither was
tried.

Clock-tree repair, tried after the release
------------------------------------------

The clock-tree stage ends at +0.034 ns at the top because its hold repair may
spend setup slack down to zero, and it pads the crossings from ``clk_ctrl`` into
the 1.1 ns deeper ``clk_core`` tree with about 2.7 ns of delay cells. Two
changes of ``flow/scripts/6_cts.tcl`` were built from the R9 placement in
working trees of ``24b9d0f`` and timed by sign-off's slack check alone:

===========================================  ========  ======  ======  ======  ========  ===========
Clock-tree stage                             Clock     Global  Routed  Eco     Sign-off  Over 150 ps
                                             tree      route                             (mean)
===========================================  ========  ======  ======  ======  ========  ===========
R9: hold repair down to zero setup slack     +0.034    -0.892  +0.491  +0.491  +0.469    61 (+142)
H: hold repair keeps the +0.1 ns margin      +0.349    +0.165  +0.226  +0.530  +0.473    128 (+336)
I: setup repaired again after hold repair    +0.602    +0.291  +0.426  +0.492  +0.325    12 (+27)
===========================================  ========  ======  ======  ======  ========  ===========

I meets every stage margin and brings the top's correlation misses from 61 to
12, with no router violation, at 0.144 ns less sign-off slack than R9. It was
found after the release run; run R10 takes it into the flow and signs it off
(:doc:`r10_clock_tree_repair`).

R9 sign-off
-----------

Both full runs ended in SIGNOFF PASS: ``hopacq-final`` with ``--record``
(34 minutes on 12 threads) on G, then ``hopacq_corr-final`` without it (14
minutes), which compared the partition's R8 record and passed all 19 items
(``runs/signoff.csv``).

==========================  ============  ============  ============
Figure                      Top, R8       Top, R9       Partition
==========================  ============  ============  ============
setup slack, slow corner    +0.370 ns     +0.469 ns     +0.239 ns
hold slack, fast corner     +0.071 ns     +0.073 ns     +0.080 ns
static IR drop VDD / VSS    0.079/0.164%  0.083/0.170%  0.067/0.065%
standard-cell area          786,709 um²   790,960 um²   409,300 um²
wire length                 -             3.26 m        1.42 m
mutants killed, all/control 90%/90%       93.3%/90%     96.7%/100%
==========================  ============  ============  ============

The own checks on these runs (``make own-checks``): flat timing passes,
wire capacitance is within 2.5% of OpenRCX on every layer of the top (Metal4
+2.2%, TopMetal1 -2.5%; R8's TopMetal1 miss is closed) and within 1.2% at the
partition, the added IR drop is 0.150% (VDD) and 0.234% (VSS), and the
partition's slack agrees with global route at all 200 endpoints. The top's
slack correlation (61 of 200 over) and its stage margins at the clock tree
(+0.034 ns) and at global route (-0.892 ns, at one endpoint) stay open in
``signoff/pending``.

What was not run
----------------

The trials were judged by sign-off's slack check only. The full sign-off ran on
G alone.
