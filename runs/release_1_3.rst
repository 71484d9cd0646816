Release 1.3
===========

Release 1.3 is commit ``9bdd286``, the record of run R12: release 1.2's
layouts with the metal-only change of the top's retune queue. It was made by
``make signoff THREADS=7`` in a fresh clone of that commit beside the
project's locked limits, as CI has them, with an empty home and a build folder
that started empty, on 2026-12-25. The run took 70.7 minutes and ended with
exit status 0. A CI run of the same commit (``.ci/run`` in another clean
clone, 52.1 minutes, exit 0) shared the machine for most of it.

The run rebuilt both levels from the sources, the top from release 1.2's RTL,
to release 1.2's layouts: the partition's ``9_finish.def`` and the top's are
byte-equal to R11's (the top's sha256 begins ``9490e640b04e``). It then made
the top's metal-only change, whose ``10_metal_eco.def`` is byte-equal to
R12's (``ff618a8999ac``), wrote the hand-off views, ran the full sign-off of
the partition and then of the changed top, sign-off's timing of the top's base
layout, and ``make own-checks test-own-checks``.

Verdicts
--------

=========================  ======================================================  ============================
Run                        Verdict                                                 Record
=========================  ======================================================  ============================
``hopacq_corr-final``      SIGNOFF PASS, 30 passed                                 19 of 19 figures within 2%
``hopacq-final``           SIGNOFF PASS, 33 passed: lock, frozen, levels, faults   20 of 20 figures within 2%
``hopacq-base``            SIGNOFF PARTIAL, slack only, on the base layout         not compared
=========================  ======================================================  ============================

The top's record compared is the one that R12's ``--record`` run wrote, so
this run is the second full run of the changed top, and it judges that record.
The frozen check held every item with 0 changes (``nets_rerouted`` 18), and
the planted fault that restores release 1.2's rule was caught by the bench's
``multi_node`` run. The lock check passed at both levels.

Figures
-------

=================================  ==============  ==============
Figure                             Partition       Top
=================================  ==============  ==============
setup slack, slow corner           +0.300 ns       +0.352 ns
hold slack                         +0.078 ns       +0.064 ns
die area                           1,144,943 um²   6,987,926 um²
standard-cell area                 421,260 um²     820,717 um²
spares used by the change          0 of 429        5 of 897
=================================  ==============  ==============

Every figure equals R12's in the README. The own checks gave R12's results:
the spare check with the change's table, flat timing, the partition's slack
correlation, the stage margins, the added IR drop (0.139% VDD, 0.230% VSS),
scan chains, shift simulation, equivalence of both final netlists, the
floorplan checks and the four-state reset pass, and wire capacitance is within
5% on every layer but the top's TopMetal1. The items open are those of
``signoff/pending``: the top's slack correlation (121 of 200 endpoints over
150 ps) and TopMetal1's capacitance at the top (+10.4%), both on the base
layout, and the frozen figures that ``--record`` does not write. Every own
check's failing-input tests passed; the FAIL lines in the run's log come from
those tests' spoiled inputs.

``signoff run --release`` was not run, because ``signoff/pending`` is not
empty.
