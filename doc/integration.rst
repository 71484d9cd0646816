Integration notes
=================

``hopacq`` is delivered as one hard block for the base-station chip. Its ports,
registers and resets are given in the interface specification. This note gives
what chip integration needs beyond them.

Views
-----

The hand-off views are built by make from a clean checkout: GDS, LEF, Liberty
at the slow, typical and fast corners, the final netlist, SPEF and the SDC of
each mode. The partition ``hopacq_corr`` is hardened once and placed four
times inside the top, so the chip sees only the top's views.

==========  ===========================================  ==========================
View        Source                                        State
==========  ===========================================  ==========================
SDC         ``constraints/hopacq.func.sdc`` and           written
            ``constraints/hopacq.shift.sdc``
netlist     synthesis and layout of the top               synthesized and placed
LEF         top-level abstract                            after routing
Liberty     one timing view per corner                    after routing
GDS         merged from the routed database               after routing
SPEF        extraction of the routed database             after routing
==========  ===========================================  ==========================

Clocks and resets
-----------------

``clk_core`` (153.6 MHz) and ``clk_ctrl`` (76.8 MHz) must come from one source,
with every rising edge of ``clk_ctrl`` on a rising edge of ``clk_core`` at the
block's pins. The block times every path between them as a single core cycle,
so the chip's clock tree must keep the two pins within the skew that the block's
Liberty states. Both resets may be asserted at any time. They must be held for
the minimum lengths in the interface specification with both clocks running.

Scan
----

In the ``shift`` mode both clock pins run at 20 MHz from the tester,
``scan_mode`` and ``scan_en`` are held at 1, and the 40 chains shift from
``scan_in`` to ``scan_out``. Bits 7:0 are the top's chains and bits 8p+15:8p+8
are partition p's. ``scan_mode`` holds every asynchronous reset of the block
inactive, so the resets cannot be tested through the chains.

Physical
--------

The outline is a rectangle of 3,360 x 2,079.7 um. A 400 x 400 um area at the
south-west corner holds no cells and no metal below TopMetal2; it is kept for
the chip's fuse bank and its programming clamp. The front-end bus enters on the
west edge just above that area, the retune link leaves on the east edge, the
AXI4-Lite port is on the north edge over the channels between the partitions,
and clocks, resets and scan are on the south edge. The block routes signals up
to TopMetal1. TopMetal2 carries chip power across the whole block, and the
chip's power straps join the block's TopMetal2 straps. The static IR drop limit
of 3% per rail is shared out as 1.5% for the top and 1.5% for each partition.

Stage margins
-------------

Each stage of the flow must leave at least the setup margin below, measured at
the slow corner with 5% derates and 200 ps of uncertainty, so that the next
stage can close. Placement is judged with ideal clocks; the clock tree and
routing cost about 0.6 ns at global route and give most of it back after
extraction. The last column records whether the margin held through sign-off.

===================  ==============  =======================================  ==================
Stage exit           Setup margin    Measured                                 Held at sign-off
===================  ==============  =======================================  ==================
synthesis            0 ns            met by synthesis's own estimate (R2)     not yet known
placement            -0.33 ns        partition +0.090, top -1.121 ns (R3)     not yet known
clock tree           +0.10 ns        not run                                  not yet known
global route         -0.15 ns        not run                                  not yet known
detailed route       0 ns            not run                                  not yet known
===================  ==============  =======================================  ==================
