Hop acquisition receiver specification
======================================

The receiver ``hopacq`` is the acquisition front of the telemetry base station.
It takes 12-bit I/Q samples at 19.2 Msps from the digital front end, splits them
into 64 channels of 300 kHz, correlates every channel against a 64-symbol
preamble in ``NUM_BINS`` frequency-offset bins, scores 1,024 hop-phase
hypotheses at the end of every dwell and sends a retune command to the tracking
receivers when a sequential test accepts a hypothesis that is not yet followed.

The design is one top level with four copies of one hardened partition,
``hopacq_corr`` (instances ``u_corr0`` to ``u_corr3``). Partition p serves
channels 16p to 16p+15. Ports, registers, resets and the outcome of every
conflict are given in the interface specification. This document gives the
function to the bit, the pipeline, the memories, clocking and the floorplan.

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift
(rounds towards minus infinity), ``>>`` a logical one. ``sat16(x)`` clamps x to
[-32768, 32767], ``satu16(x)`` to [0, 65535].

Clocks and rates
----------------

=============  ==========  ==========================================================
Clock          Frequency   Use
=============  ==========  ==========================================================
``clk_core``   153.6 MHz   all data path logic, both levels (period 6.51 ns)
``clk_ctrl``   76.8 MHz    AXI4-Lite register block only (period 13.02 ns)
=============  ==========  ==========================================================

The two clocks come from one source. Every rising edge of ``clk_ctrl`` coincides
with a rising edge of ``clk_core`` at the ports, so every path between them is a
single-cycle path of one core period and is timed, with the two pins up to 0.25 ns
apart in either order. No synchronizer is used between them.

A faster speed grade runs the same netlist and layout at 172.8 MHz (5.787 ns)
and 86.4 MHz (11.574 ns), for a front end that samples at 21.6 Msps with
channels of 337.5 kHz. Every rate below in core cycles holds at both grades.

The input rate is one sample every 8 core cycles. A frame is 64 input samples
(512 core cycles) and gives one output sample for each channel, so every
channel runs at 300 ksps. Every partition receives one sample every 32 cycles.

Channelizer
-----------

Front-end input (``fe_in``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fe_valid``, ``fe_i`` and ``fe_q`` are registered at the pins. A strobe is
accepted when the channelizer is running and at least 8 cycles have passed since
the last accepted strobe. Every other strobe is dropped and counted (``FE_DROPS``).
Accepted samples are numbered n = 0, 1, 2 and so on from the moment the
channelizer starts running.

Polyphase filter (``chz_pfb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prototype filter has 512 coefficients h[0..511], 16-bit signed. Sample n
falls in branch k = n mod 64 and frame m = n div 64. Once sample n is accepted,
the filter computes the branch output

.. code-block:: text

   acc  = sum over t = 0..7 of  h[64t + k] * x[n - 64t]      (exact, 32 bits)
   v    = sat16(acc >>> 11)                                  (separately for I and Q)

where x[i] is the complex input sample (sign-extended from 12 bits) and
x[i] = 0 for i < 0. Coefficient RAM word w holds two coefficients: word
64·j + k holds h[64·(2j) + k] in bits 15:0 and h[64·(2j+1) + k] in bits 31:16
(j = 0..3). Note that the sum pairs h[64t + k] with x[n - 64t], so a
linear-phase prototype g is loaded as h[64t + k] = g[64t + 63 - k]. The delay line keeps the last 512 samples in two 2P 256x32 RAMs:
sample i is held at entry i mod 512 (RAM (i mod 512) div 256, word i mod 256),
with I in bits 15:0 and Q in bits 31:16. The filter has 8 cycles per sample:
the newest tap comes from the input register and the other seven are read on
port A, one per cycle, while port B writes the new sample.

The filter outputs v for branches k = 0..63 of frame m in order, one every 8
cycles, as the FFT's input sequence d[0..63].

The channelizer starts when ``CHZ_EN`` is first seen set: the delay line is
cleared in 256 cycles, then the channelizer runs. It stops in the cycle after
``CHZ_EN`` is cleared. A sample still in the filter is then lost, the FFT keeps
its state until the next start, and a complete frame already in the reorder
buffer is still dealt, so one more ``dwell_end`` can follow a stop.

FFT (``chz_fft``)
~~~~~~~~~~~~~~~~~

A 64-point radix-2² single-path delay-feedback pipeline with a clock enable,
taking one sample per accepted input. Data words are 18 bits signed; input is
v sign-extended. The result is defined by the following decimation-in-frequency
algorithm on the array d[0..63], which the pipeline computes element for element.

For each level L = 0, 1, 2 the block size is M = 64 / 4^L and the quarter Q = M/4.
For every block base b (multiples of M) and i = 0..Q-1, with
a0..a3 = d[b+i], d[b+i+Q], d[b+i+2Q], d[b+i+3Q]:

.. code-block:: text

   b0 = (a0 + a2) >>> 1        b2 = (a0 - a2) >>> 1
   b1 = (a1 + a3) >>> 1        b3 = (a1 - a3) >>> 1
   b3 = -j * b3                (re, im) becomes (im, -re), exact
   c0 = (b0 + b1) >>> 1        c1 = (b0 - b1) >>> 1
   c2 = (b2 + b3) >>> 1        c3 = (b2 - b3) >>> 1
   if L < 2:  c1 = c1 * W(2i·4^L),  c2 = c2 * W(i·4^L),  c3 = c3 * W(3i·4^L)
   d[b+i], d[b+i+Q], d[b+i+2Q], d[b+i+3Q] = c0, c1, c2, c3

Additions and subtractions are exact in 19 bits before the shift, so no
result leaves 18 bits. The twiddle W(e) = (wr, wi) with
wr = round(16384·cos(2πe/64)) and wi = round(-16384·sin(2πe/64)), where round
adds one half and takes the floor. A complex product (ar, ai)·(wr, wi) gives

.. code-block:: text

   re = sat18((ar·wr - ai·wi + 8192) >>> 14)
   im = sat18((ar·wi + ai·wr + 8192) >>> 14)

After level 2, position p of d holds channel X[bitrev6(p)]. The pipeline emits
positions p = 0..63 in order (bit-reversed channel order). It advances only on
input samples with a delay of 63 samples: position 0 of frame m leaves with the
last sample of frame m, and positions 1 to 63 leave with samples 0 to 62 of
frame m+1. Frame m is therefore complete once input sample 64(m+2) - 2 has been
accepted. The saturations of the twiddle product never act, because no
intermediate value reaches 2^17 in magnitude.

Reorder and distribution (``chz_reorder``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two single-port 64x64 RAMs form a ping-pong pair. Frame m is written into RAM
m mod 2 at word c = bitrev6(p) (I in bits 17:0, Q in bits 49:32). Once a frame
is complete, it is read in 64 slots of 8 cycles. Slot s deals channel
c = 16·(s mod 4) + (s div 4) to partition p = s mod 4 as local channel s div 4,
scaled to ``sat16`` of each component. Each partition therefore receives its
channels 0 to 15 in order, one every 32 cycles, and partition p's sample comes 8p
cycles after partition 0's. The reader never starts before a complete frame has
been written since the channelizer started.

Dwell timer (``dwell_timer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frames are counted as they are dealt. A dwell is ``DWELL_LEN`` frames (a value of
0 counts as 1). ``DWELL_LEN`` is compared as each frame is dealt, so a smaller
value written during a dwell ends it at the next frame. ``dwell_end`` is a one-cycle pulse that reaches all partition
ports in the same cycle, exactly 4 cycles after the ``smp_valid`` of partition
3's channel 15 sample of the dwell's last frame. A sample belongs to the dwell
whose ``dwell_end`` is the first one after its ``smp_valid`` cycle. Dwell d
(d = 0, 1, ...) holds frames d·DWELL_LEN to (d+1)·DWELL_LEN - 1 of the run.

Correlator partition
--------------------

Sample history (``smp_in``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition keeps the last 64 samples of each of its 16 channels in four
2P 256x32 banks. Channel c lives in bank c mod 4 at words 64·(c div 4) to
64·(c div 4) + 63, written in a ring. A new sample of channel c is written
through port B of its bank during the correlation of channel c-1 (mod 16), when
that bank is idle. The correlation of channel c starts 32 cycles after its
sample arrived and reads its bank on both ports, two samples per cycle, for 32
cycles. No history word is read and written on both ports in one cycle.

Correlation lanes (``corr_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let y[0..63] be the channel's 64 latest samples, y[63] the newest, and
s_k = +1 where preamble bit k is 0 and -1 where it is 1 (bit k of the 64-bit
word {``PRE_HI``, ``PRE_LO``}). Bit 0 is the first symbol of the preamble. Lane
b (b = 0..NUM_BINS-1) uses the phase step

.. code-block:: text

   step_b = ((2b + 1 - NUM_BINS) · BIN_STEP) mod 1024

and the rotation r(k) = (cs[φ], sn[φ]) with φ = ((k·step_b) mod 1024) >> 4,
cs[i] = round(127·cos(2πi/64)) and sn[i] = round(127·sin(2πi/64)). The lane
computes, exactly,

.. code-block:: text

   C_b = sum over k = 0..63 of  s_k · ( yi·cs + yq·sn ,  yq·cs - yi·sn )

which is the correlation of y with the preamble rotated by -2π·step_b·k/1024.
Every lane handles two taps per cycle, so a correlation takes 32 cycles.

Magnitude and threshold (``corr_mag``, ``corr_cfar``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shared magnitude unit takes one lane result per cycle:

.. code-block:: text

   A = |C_b.re|,  B = |C_b.im|
   mag = satu16((max(A, B) + (min(A, B) >> 1)) >> 12)

Each channel has an energy estimate E[c] (16 bits, 0 after reset), updated when
a sample of channel c arrives:

.. code-block:: text

   a    = (|yi| + |yq|) >> 1
   E[c] = E[c] - (E[c] >> 3) + (a >> 3)

The correlation of that sample uses the updated value. The threshold and the
excess are

.. code-block:: text

   T = satu16((E[c] · CFAR_SCALE) >> 4)
   m = mag - T   if mag > T,   else 0

Dwell metrics (``corr_dwell``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dwell energy D[c][b] is the saturating 16-bit sum of m over the counted
correlations of channel c in bin b. A correlation is counted once 63 frames of
its dwell have been dealt whole to the partition before its sample, so that all
64 samples of its window belong to its dwell: from the 64th frame of the dwell
on. The earlier correlations of a dwell still hold samples of the last hop. On
the channel that a node has just left they would credit the node's last hop to
the hypothesis one hop behind it, and with the threshold on, every sidelobe in
them would pass, because E[c] falls within a few samples of the node leaving.
So the metric of a channel measures only the preamble sent on that channel in
that dwell.

A node is therefore acquired with ``DWELL_LEN`` from 64 up to 4,095, the
register's largest value, and only if it sends its whole preamble within one
dwell. A shorter dwell counts no correlation, and every metric is 0. A node that
sends its preamble at the start of each hop is found by the correlation of the
dwell's 64th frame. The reset value of ``DWELL_LEN`` (8) lies below this range.

The frames are counted for each dwell parity at the correlations of channel
15, the last of each frame, saturating at 63, and the count of the new parity
is cleared at ``dwell_end``. A correlation that is not counted neither reads nor
writes the RAM nor changes the running maximum. D is held in one 1P 256x16 RAM at word
{parity, c, b} (parity of the dwell number, 1 bit; c, 4 bits; b, 3 bits), read,
added and written back once per bin and counted correlation. A first-use flag
per channel and dwell parity makes the first counted correlation of a dwell
read zero without reading the RAM, so no clear is needed. The bins of one
correlation are updated one every two cycles. The running maximum M[c] = max
over b of D[c][b] is kept in two sets of 16 registers, one for each dwell
parity, so that late updates of the ending dwell still reach its report while
the next dwell starts from zero.

At ``dwell_end`` the maxima of the new parity are cleared. The report
leaves on ``rpt_valid``, ``rpt_chan`` and ``rpt_metric`` in 16 consecutive
cycles, channel 0 first, starting exactly ``REPORT_OFFSET`` = 128 cycles after
the ``dwell_end`` cycle at the partition port. This is later than the last
dwell-energy update of any sample of the ending dwell, so reports never miss a
correlation. Every ``dwell_end`` gives a report, including the first one after
reset, and ``rpt_chan`` and ``rpt_metric`` are 0 while ``rpt_valid`` is low.
With the last sample of a dwell arriving 1 to 28 cycles before ``dwell_end``,
its last dwell-energy write comes at most 82 cycles after ``dwell_end``.

Partition configuration (``corr_cfg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``PRE_LO``, ``PRE_HI``, ``BIN_STEP`` and ``CFAR_SCALE`` are written into shadow
registers and applied together at the next ``dwell_end`` or at a write to the
``APPLY`` address, whichever comes first. A correlation uses the values that
were applied when its sample arrived, so every sample of a dwell is matched with
that dwell's settings, although the correlation of the last channel of a dwell
runs after its ``dwell_end``. A shadow write in the cycle of a ``dwell_end``
waits for the next apply. All partitions receive the same
writes, so they change together. The top writes ``APPLY`` after every
partition configuration write made while the channelizer is stopped, so the
first dwell after the channelizer starts uses the loaded values.

Hypothesis engine
-----------------

Metric file (``hyp_metric``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

64 registers of 16 bits hold the latest report of each channel. Report bus p
writes entries 16p to 16p+15, so the four write ports never collide. Four read
ports, one per family, each select one of the 64 entries every cycle.

Family banks and sweep (``hyp_sweep``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hypothesis is a family f (0 to 3) and a hop index a (0 to 255). Word a of
bank f holds the channel ch(f, a) in bits 31:26 and the score s(f, a) in bits
25:0. Channels are loaded over AXI4-Lite and never changed by the engine.

At the end of a dwell the sweep visits a = 0..255, all four families in each
cycle. It reads word a on port A, computes

.. code-block:: text

   s' = min(2^26 - 1,  s(f, a) - (s(f, a) >> LEAK) + metric[ch(f, a)])

and writes s' into the score field of word (a+1) mod 256 on port B with the bit
mask, because the node moves one hop per dwell. Port B's write of a word always
lands after port A's read of it, never in the same cycle. The channel of word
(a+1) mod 256 is taken from the next read in the pipeline, and word 0's channel
is kept from the start of the sweep for a = 255.

``LEAK`` is at most 10. A sweep reads ``LEAK`` at each hop, so a write during a
sweep applies from a hop of that sweep on. The fixed point of the update is about
metric·2^LEAK < 65536·1024 = 2^26, so scores never wrap. With ``LEAK`` at most
10 the largest result is exactly 2^26 - 1 even from a full-scale score written
over AXI4-Lite, so the saturation is a guard that never acts.

The sweep of dwell d starts when the metric file holds all 64 reports of dwell
d: its first metric read is in the cycle after the last metric write. It takes
256 cycles.

Ranking (``hyp_rank``)
~~~~~~~~~~~~~~~~~~~~~~

Each sweep cycle gives four candidates (f, a, s'). The ranked list holds the
eight largest s' of the sweep, largest first, merging four candidates per cycle
in one cycle. A candidate displaces a list entry only with a strictly larger
score, and among the four candidates of one cycle the lower family wins a tie.
So equal scores rank in sweep order (a, then f). The list is emptied at the
start of each sweep.

Sequential test and tracking (``hyp_seqtest``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hypothesis is accepted when s' ≥ ``ACCEPT_THR`` and rejected when
s' < ``REJECT_THR``; between the two it stays undecided. The engine keeps a
list of up to eight followed hypotheses (f, hop). During the sweep, a candidate
(f, a) that matches a followed entry (f, a) either removes it (rejected) or
moves it to (f, (a+1) mod 256). Two cycles after the sweep ends, the first
entry of the ranked list, in rank order, that is accepted and was not matched
by a followed entry in this sweep gives the dwell's command, and is added to
the followed list as (f, (a+1) mod 256) in its lowest free slot. If no slot is
free, no command is sent. So at most one command leaves per dwell, a node that
stays strong is commanded once, and a second node is commanded in the next
dwell.

The command word is

=========  ======================================
Bits       Field
=========  ======================================
31:30      family f
29:22      next hop (a+1) mod 256
21:16      channel ch(f, (a+1) mod 256)
15:0       score s' bits 25:10
=========  ======================================

Retune link (``rt_out``)
~~~~~~~~~~~~~~~~~~~~~~~~

Commands enter a four-entry queue behind the output register, so up to five
commands are held while the link is not ready. A command into an empty queue is
not passed straight to the output register, so it reaches ``rt_valid`` two
cycles after it is made. The head of the queue is shown on ``rt_valid`` and
``rt_data`` from registers at the pins. ``rt_ready`` drives the pop and the
output register's load directly, and a full queue does not change that path.

Every command is written into the queue. A command that finds the four queue
entries full in a cycle in which no entry leaves evicts the oldest queued
command (the head of the queue), and the eviction is counted in ``RT_DROPS``.
The word in the output register is never evicted, so ``rt_data`` stays
unchanged while ``rt_valid`` is high and ``rt_ready`` is low. If the head
leaves for the output register in the same cycle (``rt_ready`` high or the
output register empty), the command takes the freed entry, and nothing is
dropped or counted.

The oldest command is dropped rather than the new one because each command
names the next hop of the dwell that made it. While ``rt_ready`` is held low,
the commands held longest name hops that have already passed, and the newest
command is the only one that still names a current hop.

Dwell schedule, hold and enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sweep runs at a dwell end when ``ENG_EN`` was set, the channelizer was
running and ``HOLD`` was clear when ``dwell_end`` was issued. Every dwell end
with ``HOLD`` set counts as skipped, whatever the enables. A dwell end with
``HOLD`` set skips its sweep, so the scores stay still for a consistent
read-back. The first dwell end that starts a sweep after one or more skipped
ones runs a clear sweep instead: it writes zero into every score (the channels
are kept) and empties the followed list, and sends no command. The next dwell
runs a normal sweep. A node keeps hopping while the schedule is held, so old
scores would point at old hops and could send false commands.

Retune latency
~~~~~~~~~~~~~~

The budget runs from the last report of a dwell at a partition port to
``rt_valid`` with ``rt_ready`` high, and is at most 268 core cycles.

=============================================  ======
Step                                            Cycles
=============================================  ======
report transport to the metric file, write       2
sweep of 256 read addresses                    256
add, merge of the last four candidates           2
sequential test and command selection            2
transport to the east edge, output register      2
spare                                            4
=============================================  ======

With a sample accepted every 8 cycles, ``dwell_end`` of dwell d reaches the
partitions 17 cycles after the ``fe_valid`` of input sample
B_d = 64·((d+1)·DWELL_LEN + 2) at the pins, and the last report leaves them
160 cycles after that strobe. A testbench therefore measures the latency at the
ports as the cycle of ``rt_valid`` minus the cycle of that strobe minus 160.
The design gives 264 cycles: the last report at T, the last metric write at
T+1, the first metric read at T+2, the ranked list complete at T+260, the
command at T+262 and ``rt_valid`` at T+264.

Throughput
~~~~~~~~~~

Every partition completes one correlation (all bins of one channel sample)
every 32 cycles at the full input rate.

Memories
--------

==========================  ==================================  =====  ==================================
Instance                    Macro                               Count  Use
==========================  ==================================  =====  ==================================
``u_chz_pfb.u_delay0/1``    RM_IHPSG13_2P_256x32_c2_bm_bist     2      delay line, A read, B write
``u_chz_pfb.u_coef``        RM_IHPSG13_1P_256x32_c2_bm_bist     1      coefficients
``u_chz_reorder.u_buf0/1``  RM_IHPSG13_1P_64x64_c2_bm_bist      2      reorder ping-pong
``u_hyp_sweep.u_bank0..3``  RM_IHPSG13_2P_256x32_c2_bm_bist     4      family banks, A read, B masked write
``u_smp_in.u_bank0..3``     RM_IHPSG13_2P_256x32_c2_bm_bist     4 x 4  history, both ports read or B write
``u_corr_dwell.u_ram``      RM_IHPSG13_1P_256x16_c2_bm_bist     1 x 4  dwell energy
==========================  ==================================  =====  ==================================

Every SRAM sits behind a wrapper (``sram_2p_256x32``, ``sram_1p_256x32``,
``sram_1p_256x16``, ``sram_1p_64x64``) that ties the BIST ports to 0 and
``A_DLY``/``B_DLY`` to 1 and registers the read data at the macro. Read data is
available two cycles after the address is driven. The kit's SRAMs take 5.25 to
5.45 ns from clock to data at the slow corner, so nothing stands between the
macro output and the wrapper register.

After ``rst_core_n`` is released, the core domain clears every SRAM word that it
reads before writing (delay line, family banks) in an initialization sweep of
256 cycles, and every partition clears its history banks in the same way after
its own reset. The coefficient RAM must be loaded in full by software before
the channelizer is started. No output depends on an SRAM word that has not
been written since reset.

Clocking, reset and test
------------------------

Each domain has its own reset synchronizer (``reset_sync``) through which
assertion and release both pass, so every reset edge inside a domain is launched
by that domain's clock. Flops that feed the other domain are reset
synchronously. The partitions take ``rst_n`` from the top's core reset and pass
it through a two-flop pipeline of their own. Clock gates are ``sg13g2_slgcp_1``
behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``.

Clock gating
~~~~~~~~~~~~

Registers that hold their value in most cycles are clocked through a gate.
No gate changes the value of any register in any cycle: a gated register
holds what it would load in every cycle in which its gate is closed. Every gate is
also open while its domain's reset is asserted, so that a simulation gives the
gated registers their reset values even where the reset has no falling edge.
Two kinds of gate are used.

A gate on an enable that the register already had opens in exactly the cycles
in which the register loaded before. These are the metric entries of
``hyp_metric`` (one gate for each of the 64 entries, on a report for that
channel), the ranked list of ``hyp_rank`` (``cand_valid``), the followed list,
selection and command of ``hyp_seqtest``, the counters, command and
initialization count of ``regs_core``, the queue entries and output word of
``rt_out`` (one gate for each entry, on a push to it), the partition ports of
``chz_reorder``, the operands, partial sum and outputs of ``fft_multiply``, the
read-data registers of every SRAM wrapper, and the port, initialization and
read-address registers of ``smp_in``. ``track_checked`` and ``eligible`` of
``hyp_seqtest`` load zero in every cycle without a candidate or a list end, and
their gates also open while they are not zero.

A stage that loads in every cycle from a source that changes only on known
cycles is gated to load only in the cycle after its source has changed. In
every other cycle the value that it would load equals the value that it holds,
so its contents are those of a register that loads in every cycle. A one-bit
register delays the source's change by one cycle and opens the gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Source changes only after
     - Gate opens in the cycle after
   * - ``tap_a``, ``tap_b`` (``smp_in``)
     - a history bank read, or a new ``tap_bank``
     - ``read_active`` was high, or ``tap_bank`` moved
   * - ``size_re``, ``size_im`` (``corr_mag``)
     - a move of the lanes' result chain
     - ``hold_load`` or ``hold_shift``
   * - ``magnitude`` (``corr_mag``)
     - a load of ``size_re`` and ``size_im``
     - that load
   * - ``product`` (``fft_multiply``)
     - a load of the operands
     - that load
   * - ``word`` (``hyp_sweep``)
     - a family bank read
     - the bank's read data changed

The preamble signs of ``corr_ctrl`` shift only from ``coef_start`` to the end
of ``lane_run``. That is 34 shifts of a 32-bit word, so outside it the signs are
zero and a shift would not change them.

Each of these rules is written into the RTL as an assertion that the held value
equals the value that the register would load (``held_taps_current``,
``held_size_current``, ``held_magnitude_current``, ``held_product_current``,
``held_word_current``, ``idle_signs_zero``), so that every simulation of the
RTL checks it.

In the ``shift`` mode ``scan_mode`` holds every asynchronous reset inactive and
``scan_en`` selects the scan path of the muxed-D scan flops. Eight chains stand
at the top (``scan_in[7:0]``) and eight in each partition (bits 8p+15:8p+8 of
the top's scan ports). The chains are stitched after placement.

Floorplan
---------

The partition is 795 um wide and 1,440 um tall (1.145 mm², the outline that
62% utilization gives at the routed cell area). Its four history banks are
turned to stand as two columns of two along its west and east edges (R90 and
R270), with their pins facing a central band that holds the lanes. The dwell
RAM is at the north end of the band. All ports are on the south edge in one
cluster, 200 to 280 um from the west corner. The partition routes on Metal1 to
Metal5. Its grid is Metal1 rails joined to TopMetal1 stripes by via stacks,
because Metal5 runs parallel to the rails in this kit, and Metal5 straps run
only over the dwell RAM. This departs from the statement of work, which names
Metal5 and TopMetal1 for the grid.

The top is a rectangle of 3,360 x 2,080 um. The four partitions stand in one
row along the north, 24.84 um apart (a pitch of 819.84 um, 1,708 tracks of
Metal2 and Metal4, so that every partition pin lies on the top's tracks), from
the west core edge. The 96 um column
that they leave free at the east end carries the AXI4-Lite nets: all 114
AXI4-Lite pins are on the north edge over that column, and their nets and
repeaters run down it to the top's strip. The channels between partitions
hold no cells and no wires below TopMetal2. A strip of 632 um along the south edge holds the top's own
logic in a central band between two rows of SRAMs. The north row (three 2P
banks and the coefficient RAM) faces south, 10 um below the partitions. Each of
its SRAMs stands between two partition pin clusters, so every cluster has an
opening of about 117 um below it for its buses, and the coefficient RAM stands
against the last cluster's opening, which leaves the foot of the AXI4-Lite
column open into the band (about 180 um). The south row (three 2P banks and the
lower reorder RAM) faces north. The upper reorder RAM faces south, so the
pair faces across its own register channel of 29 um, whose nets leave through
the gaps beside it and on TopMetal1 over the upper RAM. A 400 x 400 um keep-out at the south-west
corner holds no cells and no routing below TopMetal2. The front-end pins are on
the west edge above the keep-out, the retune link on the east edge and clocks,
resets and scan on the south edge. The top routes on Metal1 to TopMetal1, and
TopMetal2 carries chip power.

The band has no density limit. It must route with no gcell edge short of
tracks at global routing and no violation after detailed routing, and its
density is recorded at placement and after routing. The top's own logic came
to about 37,000 cells against the plan's 25,000, so the band's density is well
over the 65% that the plan derived from that estimate:

==================  ==============  ==============  ========================
Run                 At placement    After routing   Routability
==================  ==============  ==============  ========================
R7                  80.5%           74.1%           routed, no violation
R8                  78.7%           72.1%           routed, no violation
==================  ==============  ==============  ========================

Size
~~~~

The plan counts 16 um² per cell after scan, 20% added by the clock tree and
repair, halos of 10 um and 62% utilization in the partitions. The 7 mm² die
then leaves a partition about 1.18 mm², which holds about 23,000 cells.
``NUM_BINS`` is the largest value from 2 to 6 whose partition fits that outline
at 62%, set from the first synthesis and recorded with the run. A lane came to
about 5,400 cells (60,000 um²) at its first synthesis, far more than the plan's
estimate, and the partition with scan to about 333,000 um² of cells with three
bins and 438,000 um² with four. Three bins fit the partition's free area of
about 667,000 um² of rows outside the macros and their halos at 62% with the
tree and repair added (59.9%), and four do not (78.8%), so
``NUM_BINS`` is 3. With an odd count the centre lane has a phase step of zero.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made by changing
metal and via layers alone. Spares stand in clusters, and every cluster holds
the same mix, taken from the cells that the level's own logic uses:

======================  =====  ==========================================
Cell                    Count  Use
======================  =====  ==========================================
``sg13g2_sdfrbpq_1``    2      scan flop with active-low reset
``sg13g2_nand2_1``      2
``sg13g2_nor2_1``       2
``sg13g2_inv_1``        2
``sg13g2_inv_4``        1      stronger inverter, also a driver
``sg13g2_mux2_1``       1      ``sg13g2_mux2_2`` at the top
``sg13g2_xnor2_1``      1
``sg13g2_a22oi_1``      1
``sg13g2_buf_4``        1
======================  =====  ==========================================

That is 13 cells a cluster. The clusters are placed after placement has made
every cell legal, on a square grid of 200 um over the core, where placed logic
lies within 100 um of the grid point. More clusters are added until every
logic cell has a cluster centre within 140 um, which leaves 10 um to the limit
of the finished layout for the cells that clock tree and repair add later.
Rows under soft blockages that hold logic at that point count as logic from
their foot to their highest cell, and at the top at least 200 um up. These
are the AXI4-Lite column, where the configuration nets and their repeaters
run, and the feet of the channels between partitions, where repair places
repeaters of the configuration nets that run along the partitions. The register
channel between the reorder RAMs is full after placement, and five clusters
there took the top's setup slack below zero in a trial, so clusters stay out
of the box around the reorder pair. Its cells are within reach of clusters in
the band above the upper RAM. The count that results must lie between 1% and
2% of the level's placed standard cells, ties and spares included and fill and
diodes left out. A cluster takes the free sites nearest its point on three
rows, or on six where the area is narrower than a three-row cluster (a
channel), and its cells are fixed there.

Every spare input is tied to the kit's tie-low cell, except the flops'
``RESET_B``, which goes to the tie-high cell, so a spare flop has its clock
held low, its scan enable low and its reset inactive. Each tie cell drives at
most eight inputs (the fanout limit of the constraints) and stands in its
cluster: four tie-low cells and one tie-high cell a cluster. Spare outputs are
left open. Spares, their tie cells and their nets are named ``spare_*``
(``spare_c07_nand2_1``, ``spare_c07_lo_0``) and marked so that no repair,
sizing or placement step after insertion moves, resizes or removes them. The
scan stitching skips them, so the chain counts and lengths are those of the
functional flops alone.

The finished layout of each level is checked for the count and mix of spares,
for every spare input being tied and every spare output open, and for the
largest distance from a logic cell to the centre of its nearest cluster
(150 um).
