R15: release 1.6, the dwell metric, the register block's reset crossings and the clock-pin skew
==============================================================================================

R15 is one layout of each level built from commit ``b1a9853``: the partition
from RTL whose dwell metric counts only the correlations whose window lies in
their dwell, the top from RTL whose register block acts only at an AXI4-Lite
handshake and answers a core access as it was carried out, and the top's
constraints with the two clock pins up to 0.25 ns apart. Both levels were
signed off with ``--record`` at 172.8 and 153.6 MHz
(``make signoff-grade-153 signoff-grade-172 SIGNOFF_ARGS=--record``).

The faults
----------

Three faults of release 1.5 needed RTL changes, and a fourth needed the top's
constraints. Each has a testbench case that fails on release 1.5's RTL and a
sign-off fault patch that restores release 1.5's rule
(``tests/faults/*_release_1_5.patch``, caught in the top's ``faults`` check).

- Dwell metric. A channel's metric summed every correlation of the dwell, and
  the first 63 correlations of a dwell on the channel that a node has just
  left still hold the node's samples of the last hop. The hypothesis one hop
  behind the node was commanded with the hop that had just ended, and with the
  CFAR threshold on, the channel just left outscored the node's own. A
  correlation now counts once 63 frames of its dwell have been dealt whole
  before it, so its 64 samples all belong to the dwell; ``corr_dwell`` counts
  the frames of each dwell parity at channel 15's correlations. A node is then
  acquired with ``DWELL_LEN`` from 64 up (specification, Dwell metrics). On
  release 1.5's ``corr_dwell`` the new cases fail: ``multi_node`` (two nodes of
  different amplitude in two families, ``DWELL_LEN`` 64, CFAR on) at its first
  command, which names a hop of no node; the hopping case A (``DWELL_LEN`` 96,
  no CFAR) with a command naming family 0 hop 251 in dwell 2; case B (CFAR
  scale 16) with family 1 hop 2, one hop behind the node, in dwell 1. The
  testbench also checks the property itself: each node of a hopping case is
  commanded exactly once, with its family, the hop after the dwell that made
  the command and that hop's channel. Cases A and B run as the extra bench run
  ``hopping`` (571,013 cycles), which ``make bench`` runs; ``multi_node`` is in
  the main bench. Cases that rest on metrics now run dwells of 64 frames or
  more; ``hold_release`` and ``rank_order`` keep 4 frames with preloaded scores,
  since their outcomes use no metric, and the generator checks that they get
  none.
- A write or read cut by ``rst_ctrl_n`` before its handshake was carried out:
  the register block took the access on the valids at one control edge and
  acted at the next, the handshake edge, without looking at the valids again.
  It now acts only if the valids are still high at the handshake. The test in
  ``reset_ctrl`` cuts writes and reads of five targets at both edges with a
  master that drops its valids at once and one that drops them at the next
  edge (40 cuts); release 1.5 wrote a family-bank word without a handshake.
- A coefficient write met by a core reset answered SLVERR and was carried
  out: the filter writes the RAM two core cycles after the request, the answer
  came two cycles later, and the reset cleared the answer toggle with
  ``core_ready``. A coefficient write now finishes in the cycle of the RAM
  write, the answer holds through a core reset, and the register block takes
  an answer that has arrived before it acts on the fall of ``CORE_READY``. The
  test in ``reset_core`` places the reset at every core cycle from three
  before the handshake to after the response; release 1.5 answered SLVERR
  with the word written at the handshake and the two cycles after.
- Clock-pin skew. The integration notes asked the chip to keep the two clock
  pins within a skew that the Liberty did not state, and to balance insertion
  delays that would put ``clk_ctrl`` about 1.1 ns after ``clk_core``. The
  notes now give one bound, 0.25 ns either way, and the instruction to meet it
  at the pins and balance the chip's own sinks against the insertion delays;
  the top's sign-off and layout SDCs time every path between the clocks with
  that skew added to the uncertainty (0.45 ns setup, 0.30 ns hold). On R14's
  top at 172.8 MHz the bound left 22 control-to-core hold endpoints short by up
  to 0.138 ns at the fast corner. A first layout with the bound in the sign-off
  SDC alone met hold in the flow (+0.069 ns) and missed it at sign-off on 17
  crossing endpoints (-0.043 ns), so the layout SDC takes it too.

The partition
-------------

The first partition layouts from the new RTL came out larger and slower than
R14's, although the RTL change adds 13 registers. The figures are the flow's
at the final stage, slow corner, 5.787 ns, unless sign-off is named.

=====  ==============================================================  ===========  ==================
Trial  Change                                                          Utilization  Setup (ns)
=====  ==============================================================  ===========  ==================
P1     counts of correlations per channel and parity (192 registers)   70.3%        -0.093
P2     counts of frames per parity at channel 15 (12 registers)        65.7%        -0.027; sign-off
                                                                                    -0.012 on bank 2's
                                                                                    B_CLK read
P3     SRAM clock pins past full clock nets, lead 0.60 to 1.25 ns      68.2%        +0.103
P4     P3, setup repair of failing paths alone after global route      65.8%        +0.070
P5     P4, the scan enable at the top's 1.1 ns                         64.8%        +0.051
P6     P5, lead 0.45 to 1.25 ns                                        64.8%        +0.037; sign-off
                                                                                    +0.009
P7     P6, the scan enable at 1.1 + 0.9 ns (the top's pins)            65.2%        +0.039; sign-off
                                                                                    -0.028 on lane
                                                                                    products
R15    P7, the routed stages at sign-off's corner scaling              65.4%        -0.021; sign-off
                                                                                    +0.017
P8     R15, the clock root buffer moved to its pin after the tree      65.3%        -0.106
P9     R15, failing paths alone also at the clock tree stage           63.7%        -0.239
=====  ==============================================================  ===========  ==================

- P1 to P2: each channel's count cost 1,329 cells and 21,000 um2 at synthesis;
  counting whole frames once per partition gives the same rule in every frame
  that is dealt whole.
- P2: bank 2's B_CLK hung under a clock net that was full, so the pin never
  moved up and led its read registers by 0.31 ns at sign-off. The clock tree
  stage now passes full nets on the way up, and the schedule allows 1.25 ns,
  because the next net up with room stood 1.15 ns ahead.
- P3 to P4: global-route repair resized 11,547 cells for 71 failing ends, most
  on paths that had met, and added 3.0 points of utilization. Sizing the
  failing paths alone (the layout tool's own option, through the setup repair
  hook) added 0.5 point. The same at the clock tree stage stopped at -0.892 ns
  on the scan enable's paths to the clock gates, so that stage keeps the full
  repair.
- P4 to P5: the scan enable's budget had followed the data ports' half cycle
  (2.79 ns), and its paths to the clock gates' test enables set the clock tree
  stage's worst end (-0.94 ns) until about 3,000 cells were resized. At the
  top's 1.1 ns the stage started at -0.59 ns on the lanes. P7 takes 2.0 ns,
  since at 1.1 ns the top missed the partitions' scan_en pins by up to 0.14 ns
  in its flow.
- P7 to R15: with nominal wires and a 0.12 ns margin the eco stage stopped at
  +0.039 ns on an SRAM read that sizing cannot help, while lane products under
  the margin read -0.028 ns at sign-off. The routed stages now time the slow
  and fast corners with sign-off's capacitance scaling (1.12, 0.88) and a
  0.03 ns margin, and the eco stage repairs every end to that margin. Sign-off
  then reads +0.017 ns. The flow's own figure stays 38 ps lower; two more eco
  rounds gave -0.023 and -0.025 ns and were dropped.

- P8: the partition's clock root buffer stands in the south-west corner in R15,
  220 um from its pin and 153.8 um from the nearest spare cluster (limit 150
  um). Moving it to its pin after the tree was built left lane 2's products at
  -0.106 ns after the eco stage, and was taken back; the miss is listed.

- P9: with the scan enable's budget relaxed, the clock tree stage's failing
  paths were the lanes' products at -0.59 ns, and sizing their cells alone left
  -0.455 ns there and -0.239 ns at the end, at 63.7%. The full repair at the
  clock tree stage is what closes the lanes, and it is what costs the area.

Tried and dropped: a refit of the partition's layer capacitances to P3's
extraction (69.6%); area recovery after the clock tree or global-route repair
(the layout tool took each back as costing slack); a clock tree margin of
0.05 ns (65.2%); the failing-paths repair after the clock tree's hold repair
(65.0%); a global-route margin of 0.12 ns (+0.012 ns, 65.3%); the eco stage
with area priced low on nominal wires (no change).

The partition's utilization is 65.4% against the floorplan's 62% +-2 (R14:
63.7%), and the final stage's slow-corner setup on the flow's own extraction is
-0.021 ns; both stand in ``signoff/pending``.

The top
-------

The top was built from its RTL with the register block's repairs and the
clock-pin skew in its layout SDC. Its first layout with the partition of P6
missed the partitions' ``scan_en`` pins by up to 0.14 ns in the flow, since the
partition's scan enable budget had shrunk to the top's own 1.1 ns; P7's 2.0 ns
closed it. The crossings' hold at the skew is repaired in the flow like any
other hold path. R15's top routes with 14 tracks of overflow after global
route and no router violation, at 72.2% band utilization and 788,379 um2.

Sign-off
--------

All four runs ended in SIGNOFF PASS, each top run reading the partition's run
of its grade. The top's 31 checks include the level check and the four planted
faults (release 1.2's queue rule and release 1.5's dwell metric, handshake and
core answer), each caught by the bench.

===========  =====  ==========  =========  ==========  ========  =================
Level        Grade  Setup (ns)  Hold (ns)  Power (mW)  Checks    Folder
===========  =====  ==========  =========  ==========  ========  =================
hopacq_corr  172.8  +0.017      +0.067     23.30       PASS 29   hopacq_corr-172-final
hopacq_corr  153.6  +0.740      +0.067     20.72       PASS 29   hopacq_corr-final
hopacq       172.8  +0.110      +0.083     118.94      PASS 31   hopacq-172-final
hopacq       153.6  +0.589      +0.083     105.75      PASS 31   hopacq-final
===========  =====  ==========  =========  ==========  ========  =================

Coverage is 100.0% of lines and 98.9% of branches in the partition and 99.9%
and 99.2% at the top. The mutant check killed 27 of 30 (control 20 of 20) in
the partition and 26 of 30 (control 18 of 20) at the top, against bars of 26 of 30
and 14 of 20.

Against R14 at 153.6 MHz, the partition's cell area grew from 424,604 to
435,739 um2 (+2.6%, utilization 63.7% to 65.4%) and its power from 19.27 to
20.72 mW (the three lanes' logic +0.76 mW, the root clock tree +0.10 mW,
``doc/power_tables.rst``), over the target of 20.43 mW. The top's cell area
fell from 798,937 to 788,379 um2, and the block's power rose from 100.72 to
105.75 mW, within its target of 121.35 mW.

Own checks
----------

``make own-checks`` ran on R15 with the 172.8 MHz runs' folders. Everything
passed or is listed in ``signoff/pending``:

- the partition's utilization (65.4%), the spares' reach of its clock root
  buffer (153.8 um) and its final stage's slow-corner setup on the flow's own
  extraction (-0.021 ns), above;
- the slack correlation at 172.8 MHz: 1 of 200 endpoints over 150 ps in the
  partition (lane 1's ``pair_re_q[10]``, 201 ps better at global route, which
  the eco stage's resizing moved) and 19 of 200 at the top, all worse at global
  route (partition 0's ``cfg_wdata[4]`` pin, the dwell timer's frame count);
- the capacitance correlation: the partition's Metal4 -7.22% on 36.0% of its
  wire and Metal5 +7.98% on 12.2%, the top's TopMetal1 +11.20% on 1.8%;
- ten stages of the two levels short of the margins set at 153.6 MHz, with
  sign-off at least zero at both grades.

The SRAM clock leads at the slow corner are 0.589 to 0.711 ns in the partition
and 0.495 to 0.767 ns at the top, and 0.209 to 0.317 ns at the fast corner.
The unit proofs hold for 17 units, ``corr_dwell`` and ``regs_core`` having
changed their function, and the miters, held-value proofs, netlist
equivalence, four-state reset and scan shift pass.

CI on a clean clone of commit ``9238533`` (``.ci/run``, empty home, 8 threads)
passed in 71 minutes beside these sign-off runs and rebuilt both DEF files
byte for byte (``646df00f06b1`` and ``d94bf6b6ec93``).
