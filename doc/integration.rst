Integration notes
=================

``hopacq`` is delivered as one hard block for the base-station chip. Its ports,
registers and resets are given in the interface specification. This note gives
what chip integration needs beyond them.

Views
-----

The hand-off views are built by ``make handoff`` from the routed databases and
collected in ``build/handoff`` with their checksums: GDS, LEF, Liberty at the
slow, typical and fast corners, the final netlists, SPEF and the SDC of each
mode. The partition ``hopacq_corr`` is hardened once and placed four times
inside the top, so the chip sees the top's views, with the partition's netlist
and SPEF alongside for flat analysis.

==========  ================================================  ==========================
View        Source                                            File
==========  ================================================  ==========================
SDC         ``constraints/hopacq.func.sdc`` and               ``hopacq.func.sdc``,
            ``constraints/hopacq.shift.sdc``                  ``hopacq.shift.sdc``
netlist     final netlists of the top and the partition,      ``hopacq.v``
            fill removed
LEF         abstract of the routed top                        ``hopacq.lef``
Liberty     timing model of the routed top, one session a     ``hopacq_slow.lib``,
            corner, from the SDC without its driving cell     ``hopacq_typ.lib``,
                                                              ``hopacq_fast.lib``
GDS         merged from the routed top, partitions inside     ``hopacq.gds``
SPEF        OpenRCX extraction of each routed level           ``hopacq.spef``,
                                                              ``hopacq_corr.spef``
==========  ================================================  ==========================

Note that the SDC sources the sign-off command's procedure for port budgets
counted from the mean clock arrival, so the chip's timing run needs it too.

==============================================  =====================================
Command                                         Result
==============================================  =====================================
``make route-all``                              both levels routed, partition first
``make handoff``                                every file above, with ``SHA256SUMS``
``make check-views``                            views compared with the final layout
``make integration-tables``                     the generated tables of this note
==============================================  =====================================

``make check-views`` reads the top's LEF with the kit's technology LEF, each
corner's Liberty and each mode's SDC into a fresh timing session, and compares
them with the final DEF: ports and directions in both views, the outline, every
LEF pin shape against the layout's pin shape, the obstructions over every layer
that the layout uses, the keep-out, the clock pins and a timing arc at every
constrained port. ``make test-check-views`` shows it failing on spoiled views.
On the views of R11 every item passes. The check also reports two points that are not failures. The four inputs
``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` drive nothing, so the model has
no arc at them. ``scan_out[7]`` is launched by ``clk_ctrl`` in the model while
the SDC budgets it against ``clk_core``, because chain 7 of the top ends in the
control domain's flops behind a lockup latch.

Clocks and resets
-----------------

``clk_core`` and ``clk_ctrl`` run at 153.6 and 76.8 MHz, or at 172.8 and
86.4 MHz in the faster grade (Speed grades, below). They must come from one source,
with every rising edge of ``clk_ctrl`` on a rising edge of ``clk_core`` at the
block's pins. The block times every path between them as a single core cycle
with the two pins up to 0.25 ns apart, in either order, setup and hold, at both
corners, in both modes and at both grades. The chip's clock tree therefore
brings the two pins' rising edges within 0.25 ns of each other at every corner.
It balances its own sinks of each clock against the block's insertion delays,
tabled under Clock insertion delay below, by delaying those sinks and not by
moving one pin against the other: balancing the sinks by the pins would put
``clk_ctrl`` about 1.1 ns after ``clk_core`` at the slow corner.

Port budgets are counted from the mean clock arrival at the block's registers,
not from the clock pin, so a chip-side budget adds the insertion delay. The
functional budgets of the SDC are:

=====================================  ==========  ================  ============
Ports                                  Clock       Max delay (ns)    Min (ns)
=====================================  ==========  ================  ============
``fe_valid``, ``fe_i``, ``fe_q`` in    clk_core    2.9               0.0
``rt_valid``, ``rt_data`` out          clk_core    3.3               0.0
``rt_ready`` in                        clk_core    3.3               0.0
``s_axi_*`` in and out                 clk_ctrl    5.2               0.0
``scan_in`` in, ``scan_out`` out       clk_core    3.2 (2.8)         0.0
=====================================  ==========  ================  ============

The clock periods are 6.51 ns and 13.02 ns (5.787 ns and 11.574 ns) with 200
ps of setup and 50 ps of hold uncertainty and 5% derates. Figures in
parentheses are the 172.8 MHz grade's, and the other budgets are the same in
ns at both grades. The handed-off SDCs take the core period from
``CORE_PERIOD`` in the environment and time the 153.6 MHz grade without it.
Every input is driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.

Both resets may be asserted at any time, in either order, and each is
synchronized in its own domain by three stages.

==============  ==========================  ==============================================
Reset           Minimum length              After release
==============  ==========================  ==============================================
``rst_core_n``  4 cycles of ``clk_core``    ``CORE_READY`` rises 256 + 8 cycles later
``rst_ctrl_n``  4 cycles of ``clk_ctrl``    control registers at their reset values
==============  ==========================  ==============================================

Both clocks must run while a reset is asserted. Accesses to core registers
answer SLVERR until ``CORE_READY`` is set.

Speed grades
------------

One layout of each level is signed off at two grades. The 172.8 MHz grade
serves a front end at 21.6 Msps, and every rate of the specification in core
cycles holds at both. The layout is closed at 172.8 MHz and signed off at both
grades, each with its own configuration (``signoff/LEVEL.toml`` and
``signoff/LEVEL-172.toml``), record rows and folder, and each top run reads
the partition's run of its grade. The 172.8 MHz configurations hold the core
period at 5.787 ns and the control period at 11.574 ns as goals, and run the
power workload at 5.787 ns.

=============================================  ===============  ===============
Figure (run R18)                               153.6 MHz        172.8 MHz
=============================================  ===============  ===============
partition setup / hold slack (ns)              +0.800 / +0.083  +0.077 / +0.083
top setup / hold slack (ns)                    +0.764 / +0.060  +0.139 / +0.060
partition power at the workload (mW)           20.04            22.54
block power at the workload (mW)               103.09           115.94
partition port budget outside and inside (ns)  3.15 / 3.16      2.79 / 2.80
=============================================  ===============  ===============

Every partition port is registered on both sides, so what is left of a core
cycle after the setup uncertainty is split evenly between the top and the
partition at both grades.

SRAM clock schedule
~~~~~~~~~~~~~~~~~~~

Read data leaves an SRAM up to 5.6 ns after its clock at the slow corner, so a
read straight into its wrapper's register needs about 6.1 ns with derates,
uncertainty and setup. Every SRAM clock pin is therefore clocked ahead of the
registers around it, from a branch higher up the tree. The macros' address,
data and enable inputs have time to spare at both grades, and their hold times
(up to 1.38 ns at the slow corner) gain from the early clock. The schedule is
written in ``flow/LEVEL/macro_clocks.txt`` for both ports of every SRAM, as
the lead over the mean clock arrival at the wrapper's own registers. The
partition allows up to 1.25 ns, so that a pin can pass a clock net that is full
on its way up the tree:

==========  ======================  ==============  ==============  =====================
Corner      Schedule (ns)           Partition, R18  Top, R18        Bound
==========  ======================  ==============  ==============  =====================
slow        0.45 to 1.25 (0.85)     0.589 to 0.836  0.549 to 0.766  read setup, input setup
typical     0.00 to 1.25 (0.85)     0.365 to 0.514  0.349 to 0.478  never late
fast        0.00 to 1.25 (0.85)     0.236 to 0.332  0.226 to 0.308  never late
==========  ======================  ==============  ==============  =====================

The figure in parentheses is the top's most.

The clock tree stage moves each pin up the tree until its lead reaches the
least lead plus 0.1 ns and the read data that it launches meet the stage's
setup margin, past a full branch to the nearest net of the ungated tree with
room, and ``make macro-clocks`` measures every pin at every
corner on sign-off's extraction and fails outside the schedule. Sign-off's own
clock latency and skew figures leave the macros out. The family banks' write
port shares its pin's early clock, since its mask and address setup kept time
to spare at both grades in R15 and R16. A chip that drives the block's clock pins
needs nothing for the schedule, which lies wholly inside the block.

Timing gap
~~~~~~~~~~

Release 1.4's layouts, timed at 172.8 MHz before any change for this grade,
missed by 0.502 ns in the partition (269 endpoints: SRAM reads and the lanes'
products, magnitude and threshold logic) and by 0.294 ns at the top (two ends
of the last butterfly). ``make speed-gap`` classes every failing endpoint and
compares it with global route, and generates :doc:`speed_gap_tables`. The
fixes and their gains are in the run record of R14.

Scan
----

In the ``shift`` mode both clock pins run at 20 MHz from the tester,
``scan_mode`` and ``scan_en`` are held at 1, and the 40 chains shift from
``scan_in`` to ``scan_out``. Bits 7:0 are the top's chains and bits 8p+15:8p+8
are partition p's. ``scan_mode`` holds every asynchronous reset of the block
inactive, so the resets cannot be tested through the chains. The shift SDC
budgets 10 ns at every port against the 50 ns tester period. In functional
operation ``scan_mode`` and ``scan_en`` must be tied to 0. The chain lengths are
tabled under Scan chains below.

The SRAMs have no BIST access at the block's ports. Each SRAM wrapper ties the
macro's BIST inputs to 0 and ``A_DLY``/``B_DLY`` to 1 inside the block, so the
chip has nothing to connect or tie for them.

Physical
--------

The outline is a rectangle of 3,360 x 2,079.7 um. A 400 x 400 um area at the
south-west corner holds no cells and no metal below TopMetal2; it is kept for
the chip's fuse bank and its programming clamp. The layout holds blockages on
Metal1 to TopMetal1 over it, and only the block's TopMetal2 straps cross it.
The LEF obstructs every routing layer over the rest of the die and leaves this
area free on every layer, so the chip's router sees only the TopMetal2 straps
there, as pins of ``VDD`` and ``VSS``. The front-end bus enters on the
west edge just above that area, the retune link leaves on the east edge, the
AXI4-Lite port is on the north edge over the column east of the partitions,
and clocks, resets and scan are on the south edge. The block routes signals up
to TopMetal1. TopMetal2 carries chip power across the whole block, and the
chip's power straps join the block's TopMetal2 straps. The static IR drop limit
of 3% per rail is shared out as 1.5% for the top and 1.5% for each partition.
In R11 the top and partition drops added come to 0.139% on VDD and 0.230% on
VSS (top 0.072% and 0.169%, partition 0.067% and 0.061%).

Power
~~~~~

``VDD`` and ``VSS`` are the block's only supply ports, both on TopMetal2. The
block's TopMetal2 straps are 10 um wide, run east to west at a pitch of 100 um
and extend to the west and east edges. Each pitch holds one VDD and one VSS
strap with 40 um between them. The straps join the block's TopMetal1 grid
(2.2 um at a pitch of 45.6 um), which feeds the Metal1 rails and the Metal5
stripes over the SRAMs, and land directly on the partitions' TopMetal1 pins. The chip's
TopMetal2 power straps must land on every block strap, at both edges or across
the block, so that each strap is fed from the chip's grid and not through the
block's lower layers.

Antenna
~~~~~~~

The LEF states the gate area, diffusion area and partial metal area of each pin,
so the chip's router checks the chip-side wire into every input against them
and repairs it on its side. Inside the block, every input of a partition or an
SRAM not driven by a tie cell has a diode beside its pin (821 at the top in
R7; the top of R11 holds 847 diodes, those of antenna repair included), and both levels pass sign-off's antenna check. The block puts no diode at
its own input ports, so the chip's side of each input net must meet the ratio
on its own.

Spare cells
-----------

Both levels hold clusters of spare cells for fixes that change metal and via
layers alone, so every partition instance carries its own. The mix, grid and
tie-offs are given in the specification (Spare cells). In R13 the partition
holds 32 clusters (416 spare cells, 1.50% of its placed cells) and the top 56
(728, 1.64%), and no logic cell of either level is more than 139.9 um from a
cluster centre. The top had 69 clusters in R11 and 70 on the first release 1.4
layout, and 56 once the rows in the channels between the partitions were cut. The clusters are tabled under Spare cells below.
``make check-spares`` checks each level's finished layout for the mix and
count, the tie-offs, open outputs, scan exclusion and that distance.

A metal-only change keeps every layer up to and including Cont (active,
poly, implants, contacts) and redraws Metal1 to TopMetal1 with the vias
between them. TopMetal2 carries only power and does not change. To use a
spare, the branch of its tie net into the input that is needed is cut and
the new signal is routed to that pin; the tie cell keeps its other inputs,
and inputs that stay unused remain tied. A spare output is open, so its new
net is routed from the pin.

A spare flop enters a function as follows. Its ``CLK`` branch is cut from the
tie-low net and joined to a leaf net of the clock tree near the cluster that
drives fewer than eight sinks, so that the fanout limit of the constraints
still holds. Its ``RESET_B`` branch is cut from the tie-high net and joined to
the domain's synchronized reset net, where the new register needs a reset.
``SCE`` and ``SCD`` stay tied low, so the spare flop is not in a scan chain
and is not tested by scan. After any such change the level is extracted and
timed again and signed off like the original layout.

Power at the workload
---------------------

Sign-off's ``power`` check runs the locked bench's ``workload`` test on each
level's final netlist, annotates the activity of every pin, and computes the
power with the extracted parasitics at the typical corner in the functional
mode, for the whole run of 138,058 core cycles. Glitches are not counted. The
top's ``power_mw`` is the block's power: sign-off counts each partition
instance at the ``power_mw`` of the partition's own run, which it adds to
``macro_power_mw``, and lists the instances at zero in ``power/instances.tsv``.
The partition's Liberty views carry no power tables, so nothing of the
partitions is counted twice.

``make power-tables RUN=R`` (``scripts/power_breakdown.py``) sums the check's
``power/instances.tsv`` of both levels by unit and kind. Registers and cells
that synthesis named keep their unit. A logic cell belongs to the unit of the
nearest register or memory input that it feeds, and a buffer, inverter or gate
on a clock net to the clock tree: the root tree, or the subtree of the unit
whose gate drives it. The activity columns are the workload's: the share of
cycles in which a unit's register clock pins toggle and its outputs change,
and each SRAM port's share of cycles with its enables high.

In release 1.3 (run R12, tables in :doc:`power_release_1_3`), the partition
drew 22.70 mW and the block 134.83 mW, of which 90.79 mW were the four
partitions and 44.03 mW the top's own cells and SRAMs. The largest items, and
what the workload shows of them:

- The four partitions, 22.70 mW each. In each, the three correlation lanes
  drew 12.27 mW with their gated clock subtrees: their multipliers and accumulators work in every cycle of a
  correlation, and ``lane_run`` is high in 53% of the cycles, which is the
  share that the traffic needs. The root clock tree drew 3.25 mW, and the
  history banks' read-data registers (4 x 0.42 mW), ``corr_mag`` (0.45 mW) and
  the taps of ``smp_in`` were clocked in every cycle while their data changed
  in 2% to 17% of them.
- The top's root clock tree, 10.73 mW in 681 buffers. It clocked 3,869 of the
  top's 6,493 registers and latches in every cycle.
- ``hyp_metric``'s registers, 7.36 mW. Its 1,024 metric bits load at a
  report, 64 times in a dwell of about 23,000 cycles, but were clocked in every
  cycle (data activity 0.0001).
- ``hyp_sweep`` (3.54 mW), ``hyp_rank`` (2.21 mW) and ``hyp_seqtest``
  (1.12 mW). The hypothesis engine works for a few hundred cycles after each
  dwell end, under 2% of the cycles, and its registers were clocked in every
  cycle.
- ``regs_core``'s registers, 1.65 mW: five 32-bit counters and the command
  registers, which change on events and register accesses only.
- ``chz_pfb``'s registers and logic, 1.85 and 1.64 mW. The filter works on
  every accepted sample (clock 0.88, data 0.25): this is the function's own
  work.
- ``rt_out`` (1.09 mW) and ``chz_reorder`` (0.89 mW): the retune queue and the
  partition ports, loaded on a command or a dealt sample.

Every SRAM is enabled only on the accesses that the function needs. A history
bank's port A is enabled in 17.8% of the cycles, which is the 32 taps of each
correlation of its four channels at the workload's traffic, and port B in 18.6%,
those reads and one write a sample. The filter's coefficient RAM reads four
words a sample (36.0%), its delay RAMs seven taps a sample (31.3% each), and
each reorder buffer writes and reads each word of a frame once (8.9%). No SRAM
enable was changed for power.

Release 1.4 gates every register group that holds in most cycles
(specification, Clock gating), without changing the value of any register in
any cycle, and builds the clock trees with the 16x buffer at the root only.
Release 1.5's layouts (R14) are closed at 172.8 MHz, and their power at 153.6
MHz is 19.27 mW for the partition and 100.72 mW for the block, 1.5% and 1.9%
above release 1.4: cells sized for 5.787 ns in ``u_smp_in`` (+0.17 mW) and the
three lanes (+0.23 mW) of each partition, and 0.46 mW more in the top's clock
tree. At 172.8 MHz they draw 21.67 and 113.28 mW. Release 1.6's layouts (R15)
draw 20.72 mW in the partition at 153.6 MHz, over its target of 20.43 mW, and
105.75 mW for the block: the partition closes at 172.8 MHz with larger cells
in its lanes (+0.76 mW for the three). At 172.8 MHz they draw 23.30 and 118.94
mW. R16, on the same RTL, draws 20.10 mW in the partition and 103.48 mW for
the block at 153.6 MHz, within the targets: its clock tree's leaves aim at a
slower slew with smaller buffers (0.34 mW less) and its lanes' cells are
smaller (0.24 mW less for the three). At 172.8 MHz it draws 22.60 and 116.38
mW. R17, with the layer capacitances refitted, draws 20.03 mW in the
partition and 102.89 mW for the block at 153.6 MHz, and 22.53 and 115.72 mW at
172.8 MHz. R18, with four of the partition's registers clocked later by the eco
stage and the top built again from its clock tree on, draws 20.04 mW in the
partition and 103.09 mW for the block at 153.6 MHz, and 22.54 and 115.94 mW at
172.8 MHz. The tables of R18 at 153.6 MHz and its changes by unit against R17
are in :doc:`power_tables`; the README gives the totals.

Metal-only change of release 1.3
--------------------------------

This section records the metal-only change of release 1.3, which stands as
the procedure for the next one. From release 1.4 on, the top is implemented
from its RTL again, with the queue rule in it, and ``make signoff`` runs no
metal-only stage; release 1.3's layouts are rebuilt from its commit.

Release 1.3 changes the retune queue's rule for a command that finds the
queue full (specification, Retune link) on release 1.2's routed top layout.
Every cell, every layer up to Cont and TopMetal2 are release 1.2's. The
partition is unchanged. ``make metal-eco`` makes the change from release
1.2's final top database in the stage ``10_metal_eco``, whose table of
connections is ``flow/eco/rt_queue.tcl``.

In release 1.2's netlist the queue's control logic computes
``push = cmd_valid & ~full``, ``pop = load & ~empty`` and
``drop = cmd_valid & full``. The change writes every command
(``push = cmd_valid``), moves the head and the count on
``advance = pop | (cmd_valid & full)``, and counts
``evict = cmd_valid & full & ~pop``. The gates that decode the output
register's read address from the head keep ``pop``, so the head gets two
gates of its own. Five spares of cluster ``c36``, 30 to 45 um south of the
queue's control logic, are joined:

======================  ==================================================  ===========================
Spare                   Function                                            Tie branches cut
======================  ==================================================  ===========================
``spare_c36_nor2_0``    ``advance_n = ~(pop | cmd_valid & full)``           A and B from ``lo_0``
``spare_c36_inv_0``     ``advance``, to the head and count gates            A from ``lo_2``
``spare_c36_nand2_0``   ``~(advance & ~head[0])``, for head bit 0           A and B from ``lo_0``
``spare_c36_nand2_1``   ``~(advance & head[0])``, for head bit 1            A and B from ``lo_1``
``spare_c36_mux2_0``    ``evict``, ``pop`` selecting the tied-low A1        A0 and S from ``lo_2``
======================  ==================================================  ===========================

Twelve pins of existing cells move to the new nets: the head's gates
``_32725_`` (A2, B1) and ``_32726_`` (B), the count's gates ``_61088_`` (B),
``_61090_`` (A1, B1) and ``_61092_`` (B), the buffer ``rebuffer8742`` in front
of the drop register (A, now on ``evict``), and ``_32421_`` (A), which formed
``cmd_valid & ~full`` and now inverts ``cmd_valid`` alone because its other
input joins the cluster's tie-high net. No gate lost its function, so none is
left with tied inputs and an open output. No register is added, the clock
tree is unchanged, and no spare flop is used. The five spares keep their
``dont_touch``.

The stage destroys the wires of the 18 nets that the change touches (the
five new ones, nine logic nets that lost or gained a pin, and the cluster's
four tie nets, which lost or gained a branch) and routes them again on Metal1 to TopMetal1, with
their vias. No other net's wiring changed, and the router and its antenna
check found no violation. Sign-off's ``frozen`` check compared the final
layout with release 1.2's final DEF, by the ``[frozen]`` section of release
1.3's top configuration. Its figures stand in the record of run R12, because
``--record`` keeps a run's main figures only, as sign-off's help says. A
metal-only change restores that section, with the new change's layers and
start layout, and its record keeps the frozen figures the same way.

In release 1.3 the change cost the ``rt_ready`` path into the output register
57 ps of setup (+0.779 ns against +0.836 ns), and cluster ``c36`` had 8 spares
left, every other cluster its 13 (``runs/r12_metal_eco.rst``). The zoom below
shows the change in run R12: the wires of the 18 nets that it routed again in
red, the five joined spares in blue.

.. image:: img/hopacq_metal_eco.png
   :width: 480
   :alt: zoom on the metal-only change: touched nets in red, joined spares in blue

Generated tables
----------------

.. include:: integration_tables.rst

Correlation
-----------

Up to global route the layout times its stages on estimated wires, with a
capacitance per um for each layer, while sign-off times OpenRCX's extraction of
the routed layout. ``make rc-correlation`` compares the per-layer capacitance
with the extraction, and ``make slack-correlation`` compares the slack at
global route with the slack on sign-off's extraction at the worst endpoints.
Their figures for the recorded run are collected in the correlation record
(:doc:`correlation`), which ``make correlation-records`` generates.

Stage margins
-------------

Each stage of the flow must leave at least a setup margin on ``clk_core``,
measured at the slow corner with 5% derates and 200 ps of uncertainty, so that
the layout closes at sign-off. The margins are derived from a history of
recorded runs, which holds each stage's slack and the sign-off setup slack of
the same level and run. A stage's margin is the largest amount by which its
slack exceeded sign-off over every recorded run and both levels, rounded up to
the next 10 ps. A stage that meets its margin would therefore have reached
non-negative sign-off slack in every recorded run. A stage whose slack was
below sign-off in every run gets a negative margin, and the record then gives
the recovery to sign-off that every run showed.

R14 to R18, the layouts closed at 172.8 MHz, are entered with their
stages and sign-off at that grade. Their stages leave less slack over sign-off
than the runs at 153.6 MHz did, and ten stages of the two levels of R18 miss the
margins that those runs set, while sign-off is at least zero at both grades. The bar
for closure is sign-off, so each miss stands in ``signoff/pending`` with its
figure.

A signed-off run is added to the history by ``make stage-history RUN=R11``.
``make stage-margins`` derives the margins and writes the stage margin record
that follows these notes, with the runs that each margin comes from. It fails
when a stage of the current build misses its margin at either level, when a
level's sign-off setup slack is negative, or when an input cannot be read.

.. include:: stage_margins.rst
