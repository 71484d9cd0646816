R1 and R2: trial synthesis and the choice of NUM_BINS
=====================================================

The plan sets ``NUM_BINS`` from the first synthesis as the largest value whose
partition fits its outline at 62% with the die within 7 mm². Synthesis ran at
the slow corner and 6.51 ns with registers kept, before scan.

R1 synthesized the partition alone for each value from 2 to 6. A lane came to
about 5,400 cells and 60,300 um² with 212 flip-flops, against the plan's
estimate of about 27,000 cells for a whole partition with six lanes. The scan
column adds the swap of every flip-flop to the muxed-D scan flop.

=========  =====================  ======================  ===========
NUM_BINS   Cell area, no scan     With scan (estimate)    Fits
=========  =====================  ======================  ===========
2          273,000 um²            308,000 um²             yes
3          295,000 um²            333,000 um²             yes
4          397,000 um²            438,000 um²             no
5          416,000 um²            459,000 um²             no
6          519,000 um²            567,000 um²             no
=========  =====================  ======================  ===========

The partition outline of about 815 x 1,450 um leaves about 694,000 um² free of
macros and halos. At 62% with 20% added by the clock tree and repair, that holds
about 360,000 um² of synthesized cells with scan. Three bins fit and four do
not. An odd count also makes the centre lane's phase step zero, so synthesis
removes its rotation multipliers, which is why three bins cost little more
than two.

R2 is the first synthesis of both levels with ``NUM_BINS`` = 3 (``make
cell-count``):

=============  ======  ===========  =================  ==========  ========
Level          Cells   Area (um²)   Mean cell (um²)    Registers   Run time
=============  ======  ===========  =================  ==========  ========
hopacq_corr    23,272  328,231      14.10              2,645       5 s
hopacq         35,615  584,440      16.41              6,292       6 s
=============  ======  ===========  =================  ==========  ========

The top's own logic does not depend on ``NUM_BINS``. It is about 40% larger
than the plan's estimate of 25,000 cells. Its flip-flops alone are about
400,000 um² once they are scan flops (the FFT 2,672, the metric file 1,172,
the sweep 688), which sets up the utilization miss of R3.

Both synthesized netlists were proved equal to their RTL (partition 11 s, top
9 s). Not run here: timing after layout, gate-level simulation.
