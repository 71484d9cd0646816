Hop acquisition receiver interface
==================================

This document gives what is seen at the ports and registers of ``hopacq`` and of
its partition ``hopacq_corr``. The function behind them is given in the
receiver specification.

Top-level ports
---------------

=====================  =====  ======  ============  ==========================================
Port                   Dir    Width   Clock         Function
=====================  =====  ======  ============  ==========================================
``clk_core``           in     1                     core clock, 153.6 MHz
``clk_ctrl``           in     1                     control clock, 76.8 MHz, edges on core edges
``rst_core_n``         in     1       (async)         core domain reset, active low
``rst_ctrl_n``         in     1       (async)         control domain reset, active low
``fe_valid``           in     1       clk_core      front-end sample strobe
``fe_i``, ``fe_q``     in     12      clk_core      sample, signed
``rt_valid``           out    1       clk_core      retune command valid
``rt_data``            out    32      clk_core      retune command
``rt_ready``           in     1       clk_core      tracking receivers accept
``s_axi_awvalid``      in     1       clk_ctrl      AXI4-Lite write address
``s_axi_awready``      out    1       clk_ctrl
``s_axi_awaddr``       in     16      clk_ctrl
``s_axi_wvalid``       in     1       clk_ctrl      AXI4-Lite write data
``s_axi_wready``       out    1       clk_ctrl
``s_axi_wdata``        in     32      clk_ctrl
``s_axi_wstrb``        in     4       clk_ctrl
``s_axi_bvalid``       out    1       clk_ctrl      AXI4-Lite write response
``s_axi_bready``       in     1       clk_ctrl
``s_axi_bresp``        out    2       clk_ctrl
``s_axi_arvalid``      in     1       clk_ctrl      AXI4-Lite read address
``s_axi_arready``      out    1       clk_ctrl
``s_axi_araddr``       in     16      clk_ctrl
``s_axi_rvalid``       out    1       clk_ctrl      AXI4-Lite read data
``s_axi_rready``       in     1       clk_ctrl
``s_axi_rdata``        out    32      clk_ctrl
``s_axi_rresp``        out    2       clk_ctrl
``scan_en``            in     1                     scan shift enable
``scan_mode``          in     1                     scan mode, holds asynchronous resets inactive
``scan_in``            in     40                    scan chain inputs
``scan_out``           out    40                    scan chain outputs
=====================  =====  ======  ============  ==========================================

Functional outputs come from registers and functional inputs go into registers,
except ``rt_ready``, ``s_axi_bready`` and ``s_axi_rready``, which drive the
load enable of their output register and the pop of their queue directly. Scan
bits 7:0 are the top's chains and bits 8p+15:8p+8 are partition p's. In the
functional mode ``scan_en`` and ``scan_mode`` are held at 0.

Front end
~~~~~~~~~

A sample is offered by ``fe_valid`` high for one cycle with ``fe_i`` and
``fe_q``. The front end must offer one sample every 8 core cycles. The outcome of
every other strobe is given in `Conflicts and their outcome`_.

Retune link
~~~~~~~~~~~

A command is transferred in every cycle in which ``rt_valid`` and ``rt_ready``
are both high. ``rt_valid`` stays high and ``rt_data`` stays stable until then.
The command word is given in the receiver specification, section Sequential
test and tracking.

AXI4-Lite
~~~~~~~~~

The slave handles one transaction at a time. A write is taken when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and ``s_axi_awready`` and
``s_axi_wready`` then rise together for one cycle. A read is taken when
``s_axi_arvalid`` is high, and ``s_axi_arready`` then rises for one cycle. The
access is carried out only at its handshake, the edge that ends that cycle. If
the valids have fallen by then, which a master may do only when its reset
begins, no transfer takes place and the access has no effect and no response. A
write takes effect in a cycle from its handshake to its response, so a frame end
or ``dwell_end`` in that interval may see the old value or the new one. All
partitions take a partition write at the same ``dwell_end``. If a write and a
read are both offered while the slave is idle, the write is taken first. The
next transaction is accepted only after the response of the last one has been
taken. Only word accesses are supported: a write whose ``s_axi_wstrb`` is not
4'b1111 has no effect and answers SLVERR. The strobes are checked before the
access type, so a partial write to a read-only register answers SLVERR. The low
two address bits are ignored.

========  =====  ==============================================
Response  Code   Meaning
========  =====  ==============================================
OKAY      2'b00  done
SLVERR    2'b10  refused, no effect (see the register map)
DECERR    2'b11  no register at this address, no effect
========  =====  ==============================================

Register map
------------

Addresses are byte addresses. "Core" registers are held in the core domain: an
access to them while the core domain is in reset or initializing answers
SLVERR and has no effect.

=================  ===============  ======  ====  ===========  ==========================================
Address            Name             Access  Side  Reset        Function
=================  ===============  ======  ====  ===========  ==========================================
0x0000             ``ID``           R       ctrl  0x48410001   block identifier
0x0004             ``CTRL``         RW      ctrl  0            bit 0 ``CHZ_EN``, bit 1 ``ENG_EN``, bit 2 ``HOLD``
0x0008             ``STATUS``       R       ctrl               see below
0x000C             ``DWELL_LEN``    RW      ctrl  8            bits 11:0, frames per dwell (0 counts as 1);
                                                               a node is acquired from 64 on
0x0010             ``LEAK``         RW      ctrl  10           bits 3:0; a write above 10 stores 10
0x0014             ``ACCEPT_THR``   RW      ctrl  0x3FFFFFF    bits 25:0
0x0018             ``REJECT_THR``   RW      ctrl  0            bits 25:0
0x0020             ``FE_DROPS``     R       core  0            front-end strobes dropped
0x0024             ``RT_DROPS``     R       core  0            queued commands evicted by a command at a full queue
0x0028             ``DWELLS``       R       core  0            dwell ends issued
0x002C             ``RETUNES``      R       core  0            commands made, dropped ones included
0x0030             ``FRAMES``       R       core  0            frames dealt to the partitions
0x1000 + 0x100·p   partition p      RW      core               64 words, the partition's register map;
+ 4·r                                                          a write goes to all four partitions,
                                                               a read comes from partition p
0x2000 + 4·w       coefficient w    RW      core               w = 0..255, coefficient RAM word
0x4000 + 0x400·f   family f, hop a  RW      core               channel in bits 31:26, score in 25:0
+ 4·a
=================  ===============  ======  ====  ===========  ==========================================

Every other address answers DECERR, which is checked before the write strobes.
Bits not listed read as 0 and are ignored on write. A write to a read-only
register answers OKAY and has no effect. A read that answers SLVERR or DECERR
returns 0. ``LEAK`` takes ``wdata[3:0]``, so a write of 0x1B stores 10 and a
write of 0x10 stores 0. The counters are 32 bits and wrap. ``STATUS`` is
sampled in the control domain and is one control cycle old.

``STATUS`` bits: 0 ``CORE_READY`` (core domain out of reset and initialized),
1 ``CHZ_RUN`` (channelizer running), 2 ``HELD`` (the last dwell end skipped its
sweep and no sweep is running, so the scores are still), 3 ``SWEEP`` (a sweep,
normal or clear, is due or running: from the dwell end that starts it until it
ends), 4 ``RT_BUSY`` (a command is held, queued or on ``rt_valid``).

``CHZ_EN`` and ``ENG_EN`` read as 0 and are cleared while the core domain is in
reset or initializing, so the channelizer and the engine always come out of a
core reset stopped.

The coefficient window answers SLVERR while ``CHZ_EN`` is set. A family bank
access made from a dwell end that starts a sweep, normal or clear, until that
sweep ends waits until it ends, then completes. A family bank
write sets the whole word. Each sweep takes ``ACCEPT_THR`` and
``REJECT_THR`` as they stand in the cycle before its first candidate, so a
threshold written during a sweep is used from the next sweep.

Partition registers
~~~~~~~~~~~~~~~~~~~

Each partition decodes ``cfg_addr`` (r below) and returns ``cfg_rdata`` two
cycles after ``cfg_addr`` is presented at its port.

=====  ===============  ======  ========  ============================================
r      Name             Access  Reset     Function
=====  ===============  ======  ========  ============================================
0      ``PRE_LO``       RW      0         preamble bits 31:0, shadow
1      ``PRE_HI``       RW      0         preamble bits 63:32, shadow
2      ``BIN_STEP``     RW      0         bits 9:0, bin phase step, shadow
3      ``CFAR_SCALE``   RW      0         bits 7:0, threshold scale, shadow
4..7                    R                 applied values of registers 0..3
8      ``CORRS``        R       0         correlations completed, wraps
9      ``DWELLS``       R       0         ``dwell_end`` pulses seen, wraps
10     ``PSTATUS``      R                 bit 0: initialization done
63     ``APPLY``        W                 a write applies the shadow registers at once
=====  ===============  ======  ========  ============================================

Other values of r read as 0, and writes to them have no effect.

Partition ports
---------------

All partition ports are registered inside the partition, and the top registers
the other end.

=================  =====  =====  ===================================================
Port               Dir    Width  Function
=================  =====  =====  ===================================================
``clk_core``       in     1      core clock
``rst_n``          in     1      reset from the top's core reset synchronizer
``smp_valid``      in     1      sample strobe, one every 32 cycles at the full rate
``smp_chan``       in     4      local channel of the sample
``smp_i``          in     16     sample I, signed
``smp_q``          in     16     sample Q, signed
``dwell_end``      in     1      one-cycle pulse at the end of a dwell
``cfg_we``         in     1      configuration write strobe
``cfg_addr``       in     6      configuration register
``cfg_wdata``      in     32     configuration write data
``cfg_rdata``      out    32     configuration read data
``rpt_valid``      out    1      report strobe, 16 cycles per dwell
``rpt_chan``       out    4      local channel of the report
``rpt_metric``     out    16     channel metric of the dwell
``scan_en``        in     1      scan shift enable
``scan_mode``      in     1      scan mode
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs
=================  =====  =====  ===================================================

Resets
------

Both resets are asserted asynchronously at the pins and pass through a
synchronizer of three stages in their own domain, for assertion and for release.

==============  ==========================  ===============================================
Reset           Minimum length              Effect
==============  ==========================  ===============================================
``rst_core_n``  4 cycles of ``clk_core``    core domain and partitions; ``CORE_READY``
                                            falls, then rises 256 + 8 cycles after release
``rst_ctrl_n``  4 cycles of ``clk_ctrl``    register block; every control register
                                            returns to its reset value
==============  ==========================  ===============================================

Both clocks must run while a reset is asserted.

A core reset alone stops the channelizer, the partitions and the engine, empties
the retune queue (``rt_valid`` falls), clears the counters and starts the
initialization sweep. ``CTRL`` keeps its other bits but ``CHZ_EN`` and
``ENG_EN`` are cleared. A pending AXI4-Lite access to a core register or window
completes with SLVERR and has no effect, unless the core domain finished it
before the reset, in which case it answers as it would have without the reset.
A coefficient write is finished in the cycle in which the RAM is written, so
the coefficient RAM, which the reset keeps, holds the writes that answered OKAY
and no other. The counters, the partition registers and the family banks are
cleared by the reset whatever the answer. Accesses to core registers and windows
answer SLVERR until ``CORE_READY`` is set. Accesses to control registers go on
normally.

The control reset reaches the register block through its synchronizer, so the
AXI4-Lite slave is held in reset from the third control edge that samples
``rst_ctrl_n`` low to the third that samples it high, and raises no ready or
valid in that time. A master in reset holds its valids low from the first
control edge that samples ``rst_ctrl_n`` low, so no handshake takes place after
that edge, and a ready or valid that the slave raised before its own reset is
cleared by it. The control reset also returns every control register to its
reset value, so the channelizer and the engine stop. The core domain drops a
request that it has not yet started. A sweep that a dwell end has started runs
to its end. A family-bank access that was already waiting for the end of a
sweep is still carried out, and its answer is discarded.

With both resets asserted together, each domain does what it does alone.

A request crosses from the register block to the core domain as a toggle, and
its completion comes back as a toggle. While the other domain is in reset or
initializing, each side copies the other side's toggle into its own last-seen
copy without raising an event, and a new access to a core register or window is
handshaken, and answered once both sides agree again and the core domain has
finished any access that the reset cut, which can last until the end of a sweep.
So a reset of one domain never replays an old access or completes a later one
with a stale answer. The core domain holds its completion toggle and answer
through its own reset, and the register block takes an answer that has arrived
before it acts on the fall of ``CORE_READY``.

Conflicts and their outcome
---------------------------

========================================================  =======================================================
Case                                                      Outcome
========================================================  =======================================================
front-end strobe less than 8 cycles after the last        dropped and counted in ``FE_DROPS``
accepted one
front-end strobe while the channelizer is stopped,        dropped and counted in ``FE_DROPS``
starting or the core is initializing
AXI4-Lite write and read offered in the same idle cycle   the write is taken first
family bank access made from a dwell end that starts      waits until the sweep ends, then completes, so the
a sweep, normal or clear, until that sweep ends           sweep keeps its 256 cycles
coefficient access while ``CHZ_EN`` is set                SLVERR, no effect
partition configuration write during traffic              held in the shadow registers and applied in all
                                                          partitions at the next ``dwell_end``
partition configuration write while the channelizer is    applied at once
stopped or starting
command while the retune queue is full and no entry       the oldest queued command is dropped and counted in
leaves                                                    ``RT_DROPS``, and the new command is queued. The word
                                                          on ``rt_data`` is kept.
command while the retune queue is full, in a cycle in     the head moves to the output register and the new
which the head leaves (``rt_ready`` high)                 command takes its entry, so nothing is dropped
``HOLD`` set                                              the next dwell end and all later ones skip their sweep
``HOLD`` cleared after skipped sweeps                     the first dwell end that starts a sweep after one or
                                                          more skipped ones runs a clear sweep instead (scores
                                                          to zero, followed list emptied, no command)
two hypotheses accepted in one dwell                      the higher ranked one is commanded, the other in a
                                                          later dwell
``CHZ_EN`` set                                            the delay line is cleared (256 cycles), the FFT and
                                                          the reorder buffers start empty, and sample numbering
                                                          and the dwell's frame count start from zero
                                                          (``FRAMES`` is cleared only by a core reset)
``CHZ_EN`` set while the previous run's last frame is     the rest of that frame and a ``dwell_end`` not yet
still dealt                                               issued are dropped, and a frame not dealt whole is not
                                                          counted
========================================================  =======================================================
