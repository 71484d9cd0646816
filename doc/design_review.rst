Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who were given only the statement of work and the plan. Each finding below was
shown with a failing case. The plan was then changed as stated, and the last
column names the test or run that covers the finding.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A history bank read on port A only gives one sample per cycle, so a
       64-tap correlation takes 64 cycles against a new sample every 32, and
       the partition falls behind by 512 cycles per frame.
     - high
     - Both ports read during the bank's own correlation. Port B writes the new
       sample while the bank is idle, during the previous channel's window.
     - Bench run ``workload`` (FIGURE correlation_interval_cycles, limit 32);
       assertion in ``smp_in`` that no word is read and written on both ports
       in one cycle.
   * - 2
     - ``rt_ready`` registered at its pin repeats a command when the ready is
       high for two cycles, and loses one in the reverse order. The AXI B and R
       channels fail in the same way.
     - high
     - The ready inputs of handshakes drive their output register's load and
       their queue's pop directly.
     - Bench run ``ready_toggle``: random toggling of ``rt_ready``,
       ``s_axi_bready`` and ``s_axi_rready``, every command and response once
       and in order.
   * - 3
     - A score that only adds 16-bit metrics wraps after 1,024 full-scale
       dwells, and the best hypothesis drops out of the ranked list first.
     - high
     - Leaky update with saturation, ``LEAK`` at most 10, so every score stays
       below 2^26. Dwell energy saturates.
     - Bench run ``saturation`` with a small ``LEAK`` and full-scale metrics,
       every score read back against the model.
   * - 4
     - A core reset alone during a family-bank access leaves the register block
       waiting forever. A control reset alone lets a stale acknowledgement
       complete a later read. Writes during the core's initialization are
       answered OKAY and lost.
     - high
     - Each domain sees the other's reset state. Requests and
       acknowledgements cross as toggles. Core accesses during core reset or
       initialization answer SLVERR, and a pending one completes with SLVERR.
       The core drops a request when the control reset asserts.
     - Bench runs ``reset_core``, ``reset_ctrl``, ``reset_both`` and
       ``reset_transfer``.
   * - 5
     - Configuration writes land in the middle of a correlation. A score
       read-back spans several dwells while the sweeps move the scores. AXI
       reads given priority stretch the sweep past the latency limit.
     - medium
     - Partition configuration is held in shadow registers and applied at the
       next ``dwell_end``. The sweep has priority over bank accesses. The
       coefficient RAM is written only while the channelizer is stopped. A hold
       bit stops the sweeps for a consistent read-back.
     - Bench run ``config_traffic`` (outcome from the model); latency FIGURE
       with AXI traffic during the sweep.
   * - 6
     - The dwell report needs 16 x NUM_BINS reads of the single-port dwell RAM,
       so a sweep scheduled for 16 report cycles reads stale metrics.
     - medium
     - A running maximum over bins per channel in 16 registers. Reports leave
       at a fixed offset after ``dwell_end`` and the top starts its sweep from
       that offset.
     - Retune latency FIGURE (limit 268) in every run with commands; exact
       commands against the model.
   * - 7
     - After reset the reorder reader reads a buffer that was never written,
       and the engine can run on tables that software has not loaded. Netlist
       simulation from random memory contents then differs from the model.
     - medium
     - The reorder reader waits for a complete frame. The channelizer and the
       engine come out of reset stopped. The initialization sweep clears every
       other SRAM that is read before it is written.
     - Netlist simulation from random starts and from all ones at both levels;
       a short four-state simulation in which no control output is unknown
       after reset.
   * - 8
     - With a 530 um strip a family bank under partition 0 reaches into the
       keep-out, and the south row has no room for the fourth bank.
     - high
     - Strip of about 580 um, two SRAM rows as planned, no macro or halo in the
       keep-out, a channel of at least 30 um above it for the front-end nets.
     - Trial floorplan of the top with its picture; the floorplan check script.
   * - 9
     - Partition pins within 120 um of the west corner sit under the west bank
       column, where about 114 tracks are free for 150 nets.
     - medium
     - The pin cluster stands on the band's side of the west bank column, 160 to
       320 um from the west corner, and the top's pin gaps line up with it.
     - Floorplan check of pin positions; global-route overflow at both levels.
   * - 10
     - The top's logic band came to about 73% utilization.
     - medium
     - The strip height is set from the top's own cell area at no more than 65%
       of its band.
     - Top placement utilization measured by the floorplan check script.
   * - 11
     - At 27,000 cells of 16 um² with 20% growth at 62%, a partition is about
       870 um wide and the die 7.2 mm², over the limit.
     - medium
     - Area budget at 16 um² per cell with 20% growth and kit halos. NUM_BINS
       is set at the first synthesis as the largest value that fits.
     - First synthesis cell counts and mean cell area at both levels, recorded
       in the run table.

Second round
------------

A second reading of the plan found the cases below. Each is entered with the
change it led to in the specifications.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A reset of one domain asserts asynchronously while a request is
       crossing, and the other domain samples flops that change from their
       reset pin. Timing covers only clock-launched changes.
     - high
     - Both resets are synchronized for assertion as well as release, and every
       flop that feeds the other domain is reset synchronously.
     - Bench runs ``reset_transfer`` and ``reset_both``; the reset crossing
       entries of the sign-off configuration.
   * - 13
     - After an odd number of core accesses, a core reset alone clears the core
       side's toggle copies while the request toggle stays 1, so the last
       access is executed again. A control reset alone raises a false request.
     - high
     - While the other domain is in reset or initializing, each side copies the
       incoming toggle without an event, and no new core access is accepted
       until both sides agree.
     - Bench runs ``reset_core`` and ``reset_ctrl`` after an odd number of core
       writes, including the write that enables the engine.
   * - 14
     - The command named the hop that had just ended and its channel, so the
       tracking receiver was sent to a channel that the node had left.
     - high
     - The command carries the next hop (a+1) mod 256 and its channel, taken
       from the next word in the read pipeline, with word 0 kept for a = 255.
     - Every run with commands, exact command words against the model.
   * - 15
     - Releasing the hold left every score at an old hop, so a node that moved
       on during the hold was commanded at stale hops for many dwells.
     - medium
     - The first dwell end after a release runs a clear sweep, which zeroes the
       scores, keeps the channels and empties the followed list.
     - Bench run ``hold_release`` against the model.
   * - 16
     - Several hypotheses accepted in one dwell either starve the weaker node or
       send up to eight commands, the last of which miss the 268-cycle limit.
     - medium
     - A list of followed hypotheses that moves with the hop and drops a
       rejected entry. Each dwell sends the best accepted hypothesis that is
       not followed, so at most one command per dwell.
     - Bench run ``multi_node`` against the model, which also runs the
       ``rank_order`` case (eight hypotheses accepted at once, commanded one
       per dwell in rank order); latency FIGURE.
   * - 17
     - The first dwell after start-up was matched against the reset preamble and
       threshold scale, because the shadow registers wait for a ``dwell_end``.
     - medium
     - A partition configuration write made while the channelizer is stopped is
       applied at once by a write to the partition's ``APPLY`` register.
     - Bench run ``config_traffic``; every model case loads the configuration
       before the start.

Floorplan review after the first full pass
------------------------------------------

The floorplan of run R8 (partition 795 um wide, the configuration port in a
column east of the partitions) was reviewed by one reviewer who had no part in
it and was given only the statement of work, the specification and the
floorplan scripts, with the kit's LEF and Liberty files as reference data. The
reviewer worked the cases listed below by hand and reported faults only where
the numbers showed one. The trial layout of R8 had been routed once before the
review, to judge it at global route; the review came before the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The partitions ``u_corr1`` and ``u_corr2`` stand at x = 824.80 and
       1,644.80 um, which are not multiples of the 0.48 um pitch of Metal2 and
       Metal4, so their 300 pins lie 0.16 um off the top's tracks and every
       connection needs an off-track access.
     - medium
     - Fixed. The partitions stand 24.84 um apart (pitch 819.84 um, 1,708
       tracks), so every partition and its pins lie on the grid, and the
       channels stay within 25 um.
     - R9 floorplan check (channels 24.84 um) and detailed route (no
       violation).
   * - 19
     - The upper reorder RAM faces south, against the specification's south
       row that faces north. The pair's register channel has about 154 tracks
       of exit (the 5 um gap, 2 spare tracks in the 30 um pin gap and
       TopMetal1 over the upper RAM) for 126 to 162 nets.
     - low
     - The face-to-face pair is kept and the specification now says so, with
       the channel's exits.
     - R8 global route (no gcell edge short of tracks) and detailed route (no
       violation).
   * - 20
     - The specification gave the partition's free area as about 730,000 um²,
       the outline less the macro bodies; the scripts leave 666,836 um² of
       rows outside the macros and their halos.
     - low
     - The specification now gives about 667,000 um² and the share for three
       and four bins on it (59.9% and 78.8%). The choice of three bins stands.
     - R8 partition utilization after routing, 61.4% (floorplan check).
   * - 21
     - The partition's outline adds three rows so that rails run under the
       bank columns, but the banks' 10 um south halo cuts two of them, so one
       row runs through.
     - low
     - Fixed. The comment in the partition's outline script now says that one
       row runs under the columns. The grid under them was signed off for IR
       drop in R7 and R8.
     - Sign-off IR drop of the partition (R8).
   * - 22
     - The partition's grid has no Metal5 over its logic, while the statement
       of work names Metal5 and TopMetal1.
     - low
     - The specification now states the grid as built and its reason (Metal5
       runs parallel to the Metal1 rails in this kit).
     - Sign-off IR drop and power checks of the partition (R8).

Cases the reviewer worked and found sound: the openings below the four pin
clusters (298.6, 117.2, 117.2 and 108.6 um, 322 to 889 tracks after adjustment
against 150 nets each, at most 47%), the empty channels between partitions, the
configuration column (298 tracks) and its foot (563 tracks) against the 114
AXI4-Lite nets, the front-end channel above the keep-out (85.0 um, 290
horizontal tracks against 175 nets), and the AXI4-Lite path from the north edge
to the band's east end (about 2.1 mm, no repeater needed by the slew and
capacitance limits, at least 5.2 ns of slack against the 7.62 ns left of
13.02 ns by the port budgets). The 30 um pin gap in the south row carries its
86 clock, reset and scan nets with 2 tracks to spare. These are the
reviewer's hand figures, not measurements of the layout.

Review of the 172.8 MHz grade's plan
------------------------------------

The plan of the 172.8 MHz speed grade was read by one reviewer who had no part
in it, with the statement of work, the locked limits, the kit's Liberty and
the design as released in 1.4. The plan was then fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The plan let four cycles be added between a dwell's last report and
       its command. The locked bench measures the retune latency from the
       ``fe_valid`` strobe, requires exactly 264 cycles and places the
       held-link ``rt_ready`` pulse from it, so any added cycle fails it.
     - high
     - No port's cycle behaviour changes. A stage added on the chain must be
       paid for by one removed from it, or sit in a unit's spare schedule
       cycles. Release 1.5 changes no RTL.
     - Locked bench's latency check and held-link case in sign-off's
       ``bench`` and ``gatesim`` of both grades (R14, release 1.5); the RTL
       is release 1.4's, so no unit needs a proof against it.
   * - 24
     - The ranked-list merge, the lane accumulators, the dwell RAM's
       read-modify-write and the FFT's feedback paths are one-cycle loops, and
       a pipeline stage in any of them halves its rate.
     - high
     - Loops take only work moved out of them, placement and sizing.
     - Timing gap's class of one-cycle loops: 9 lane accumulator endpoints at
       -0.144 ns on release 1.4's layouts, none failing in R14 at either grade
       (sign-off setup +0.085 ns in the partition).
   * - 25
     - The plan took the SRAMs' input setup as about 1 ns and left direct
       reads room. At the slow corner a direct read needs about 6.1 ns
       against 5.787 ns, the enables need about 0.97 ns of setup and hold
       reaches 1.38 ns, and neither the tree builder nor sign-off's clock
       figures give or show an early macro clock.
     - high
     - Early SRAM clocks from a branch higher up the tree, placed by a script
       that finds the pins, against a written schedule per level.
     - ``make macro-clocks`` on sign-off's extraction at every corner, with
       its failing-input tests (leads 0.529 to 0.828 ns at the slow corner in
       R14); no SRAM read or input path fails at either grade.
   * - 26
     - The plan asked every stage margin to be met at 172.8 MHz, but the
       margins are the largest excess of a stage over sign-off in all recorded
       runs, so the partition's +0.26 ns at global route would ask about
       +0.26 ns at sign-off, which no requirement does.
     - medium
     - The closure bar is sign-off slack of at least zero at both grades. The
       stage margin record says for each stage whether its margin held, and
       a stage short of it stays listed.
     - ``make stage-margins`` on R14 (nine stages listed in
       ``signoff/pending`` with their figures).
   * - 27
     - A 172.8 MHz run would simulate the workload at the design file's 6.51
       ns, and the power check needs the busiest clock at the SDC's period
       within 1%, so the partition's power check and then the top's levels
       check would fail. Budgets that follow from 6.51 ns would stay at the
       slower grade.
     - medium
     - The grade's configurations run the workload at 5.787 ns. The
       partition's port budgets, the scan ports' functional budget and the
       reset inputs' bound follow ``CORE_PERIOD`` in the SDCs.
     - Power and levels checks of the 172.8 MHz runs of R14 (PASS, 21.67 and
       113.28 mW).
