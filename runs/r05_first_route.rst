R5: both levels to GDS and the first full sign-off runs
======================================================

Both levels ran from placement through scan stitching, clock tree, global and
detailed routing, finish and GDS (``make route-all``), the partition first so
that the top used its routed views. Each stage from the clock tree on times
the slow and the fast corner in one session.

==================================  ======================  ======================
Stage exit (slow corner)            hopacq_corr             hopacq
==================================  ======================  ======================
clock tree WNS / hold WNS           +0.294 / +0.268 ns      +0.515 / +0.221 ns
global route WNS                    +0.205 ns               +0.250 ns
global-route overflow reported      16 tracks               430 tracks
detailed route WNS / hold WNS       +0.277 / +0.159 ns      +0.178 / +0.192 ns
router violations                   0                       0
standard-cell area                  409,147 um²             795,767 um²
utilization                         58.9%                   72.9% of the band
==================================  ======================  ======================

The global router left some overflow at both levels, most of it at the top
where the clock-domain and configuration nets of the register block cross the
band near x = 1,680 um. Detailed routing still closed with no violation, so the
overflow was not chased in this run.

The partition's first full sign-off run passed 27 checks, among them slack in
both modes at every corner, electrical rules, routing, antennas, DRC, LVS, IR
drop and the mutants. It failed the gate-level simulations, where an RTL
assertion around the partition fired from the random start state before the
reset had acted, and the record check, since no row is recorded yet. The
assertions now wait for the reset; the gate-level runs have not been repeated.

The top's first full run failed these items, each now in the pending list:
two unread address bits of the AXI4-Lite port (the interface ignores them),
antenna ratios up to 825 on five Metal5 nets into the partitions'
configuration pins, one repair buffer over its capacitance limit, no buffer
behind ``s_axi_arvalid``, setup of up to -0.754 ns on the scan data paths
between the top's scan ports and the partitions in the functional mode, LVS
(which waits for the partition to pass its own sign-off), and the gate-level
simulations (the same RTL assertion, in a partition copy). Its DRC had not
finished when this record was written.
