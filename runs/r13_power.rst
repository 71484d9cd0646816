R13: power recovery
===================

R13 is the layout of both levels from the clock-gated RTL of release 1.4,
built from commit ``456fe4e`` (RTL of ``8566b1f``) and signed off with
``--record``. Its job was the power at the workload, as sign-off's ``power``
check measures it, at least 10% below release 1.3's at both levels, at the
same function, clocks, outlines and targets.

Where the power went
--------------------

Release 1.3's full sign-off runs (R12, ``hopacq_corr-final`` and
``hopacq-final``, kept from that release) were summed by unit with
``scripts/power_breakdown.py`` (integration notes, Power at the workload, and
:doc:`../doc/power_release_1_3`). The partition drew 22.70 mW and the block
134.83 mW. The top's ``power_mw`` counts each partition at its own run's
``power_mw``, through ``macro_power_mw`` (92.47 mW: four times 22.70 and the
top's nine SRAMs, 1.67 mW). The partition's Liberty views carry no power tables
and ``power/instances.tsv`` gives the four instances zero, so nothing is
counted twice. The top's own cells and SRAMs drew 44.03 mW: 10.73 mW in its
root clock tree, and 17.0 mW in the registers of the metric file, the
hypothesis engine, the register block and the retune queue, which were clocked
in every cycle while their data changed in 0.01% to 0.2% of the cycles.

Changes
-------

- Clock gates in the RTL (commit ``2fdc55e``; specification, Clock gating):
  on the enables that registers already had, and for five stages that load in
  every cycle from a source that changes only on known cycles, a gate that
  opens in the cycle after the source changed. No register changes value in
  any cycle. ``make unit-equivalence`` proves 19 units equal to their release
  1.3 RTL (17 pairing registers, ``corr_mag`` and ``hyp_sweep`` from reset),
  and ``make gate-proofs`` proves the RTL's six checks of held values by
  k-induction.
- Clock trees with the 16x buffer at the root only (commit ``73499c5``).
- SRAM enables: none changed, since every SRAM is enabled only on the accesses
  that the function needs.

Trials
------

The first layouts of the gated RTL were measured with ``signoff run --only
power`` and not signed off.

========  ===================================  ==========  =========  ===========
Trial     Change                               Partition   Top's own  Flow setup
========  ===================================  ==========  =========  ===========
pw1       RTL gates                            19.807 mW   22.94 mW   +0.426 ns
pw2       pw1 and the 16x buffer at the root   19.658 mW   22.86 mW   +0.275 ns
========  ===================================  ==========  =========  ===========

The partition's flow setup slack is the one given; the top's own power is its
``power_mw`` with the partitions at zero, as ``--only power`` gives it.

Failures on the way
-------------------

Three causes stopped full sign-off runs of the top before R13.

- The first (layout pw2) failed ``gatesim``: the RTL check
  ``held_magnitude_current`` fired at 10 ns in the top's gate-level
  simulation, where the partitions run as RTL from random state. A register
  behind a closed gate had kept its power-up value, because the partition's
  reset had no falling edge. The checks of held values then waited for one
  (commit ``1c02a41``).
- The spare check failed on that layout: the router took ``s_axi_wdata[7]``
  from the north pins down the channel between ``u_corr2`` and ``u_corr3``,
  and repair put a max-length buffer there, 822 um from the nearest cluster.
  The channels now hold no cells and no wires below TopMetal2 (commit
  ``dbabe37``), as the specification says.
- The next run failed ``gatesim`` with seed 2 of 3 on the final netlist:
  partition 0's ``PRE_HI`` read back random bits after reset. The cause was
  the same missing reset edge, now in the configuration registers. A start
  value for the reset synchronizer (commit ``7be7be9``) cured it but failed the
  four-state reset testbench, which checks that every register starts
  unknown, so it was taken back, and every clock gate is open while its
  domain's reset is asserted instead (commit ``8566b1f``). The unit proofs
  then hold the resets inactive and take the reset's release as timed for
  removal (``race: hold``).

Result
------

=================================  ==============  ==============  ==============  ==============
Figure                             Partition, R12  Partition, R13  Top, R12        Top, R13
=================================  ==============  ==============  ==============  ==============
sign-off verdict                   PASS (30)       PASS (29)       PASS (32)       PASS (31)
power at the workload              22.70 mW        18.98 mW        134.83 mW       98.87 mW
clock power                        4.60 mW         3.40 mW         11.32 mW        6.22 mW
sequential power                   8.58 mW         6.51 mW         27.73 mW        11.97 mW
setup slack, slow corner           +0.300 ns       +0.221 ns       +0.352 ns       +0.429 ns
hold slack                         +0.078 ns       +0.068 ns       +0.064 ns       +0.074 ns
standard-cell area                 421,260 um²     412,792 um²     820,717 um²     784,616 um²
synthesized cells                  23,272          22,591          37,055          32,171
=================================  ==============  ==============  ==============  ==============

The partition's power fell by 16.4% and the block's by 26.7%. The partition
gave up 79 ps of setup slack and 10 ps of hold slack for it; the top gained
77 ps and 10 ps. R12's count for the top includes the frozen check, which
R13's configuration no longer has. The tables by unit are in
:doc:`../doc/power_tables`; the README lists what each change gained.

::

    SIGNOFF PASS hopacq_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=18.978 period_ns=6.51 setup_slack_ns=0.2207 hold_slack_ns=0.068 ...
    SIGNOFF PASS hopacq: 31 passed; not applicable: frozen, rebuilt, record
    figures: ... power_mw=98.873 period_ns=6.51 setup_slack_ns=0.42868 hold_slack_ns=0.073502 ...

Own checks on R13
-----------------

Every own check passes but two, which stand in ``signoff/pending``. The
top's slack correlation has 68 of 200 endpoints over 150 ps (121 in R11); the
largest are the family banks' mask and address pins. R13's rows in the stage
history raise the global-route margin to +0.26 ns, set by the top's own
259 ps optimism on those pins, which the partition misses at +0.224 ns. The
top's TopMetal1 capacitance is within 1.98% of extraction, so its pending row
went. The added IR drop is 0.100% (VDD) and 0.205% (VSS); spares, scan chains
and shift, floorplan, flat timing, the four-state reset and the equivalence
of both final netlists pass.

Not done
--------

- No power-recovery pass of the repair (cells larger than their paths need)
  was tried, since both levels met the target without it.
- The remaining every-cycle stages of ``hyp_sweep`` (2.6 mW) were not gated:
  their next value also depends on the leak setting.
- The slack correlation at the top was not worked on.
- ``smp_in``, ``fft_multiply``, ``chz_fft`` and ``corr_ctrl`` have no
  equivalence-tool proof against release 1.3 (README, What is open).
