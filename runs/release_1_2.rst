Release 1.2
===========

Release 1.2 is commit ``9035360``, the record of run R11, with spare clusters
in both levels. It was made by ``make signoff THREADS=7`` in a fresh clone of
that commit beside the project's locked limits, as CI has them, with an empty
home and a build folder that started empty, on 2026-12-25. The run took 51.5
minutes and ended with exit status 0. A CI run of the same commit (``.ci/run``
in another clean clone, 40.4 minutes, exit 0) shared the machine for most of
it.

The run rebuilt both levels from the sources to the same DEF files as R11 (the
top's and the partition's ``9_finish.def`` are byte-equal to those that R11's
sign-off read), wrote the hand-off views, ran the full sign-off of the
partition and then of the top, and then ``make own-checks test-own-checks``.

Verdicts
--------

=========================  ==============================================  ============================
Run                        Verdict                                         Record
=========================  ==============================================  ============================
``hopacq_corr-final``      SIGNOFF PASS, 30 passed                         19 of 19 figures within 2%
``hopacq-final``           SIGNOFF PASS, 31 passed, partition level too    20 of 20 figures within 2%
=========================  ==============================================  ============================

Both records compared are the ones that R11's ``--record`` runs wrote, so this
run is the second full run that judges them. The lock check passed at both
levels, since the locked limits stood beside the clone; in the clones of
releases 1.0 and 1.1 it was not applicable. ``frozen``, ``rebuilt`` and
``faults`` have nothing listed, and ``levels`` applies only to the top.

Figures
-------

=================================  ==============  ==============
Figure                             Partition       Top
=================================  ==============  ==============
setup slack, slow corner           +0.300 ns       +0.352 ns
hold slack                         +0.078 ns       +0.064 ns
static IR drop VDD / VSS           0.067/0.061%    0.072/0.169%
die area                           1,144,943 um²   6,987,926 um²
standard-cell area                 421,260 um²     820,717 um²
spare clusters, spare cells        33, 429         69, 897
=================================  ==============  ==============

Every figure equals that of R11 in the README; the drops of the top and a
partition added come to 0.139% (VDD) and 0.230% (VSS). The own checks gave the same
results as on R11: the spare check, flat timing, the partition's slack
correlation, the stage margins, the added IR drop, scan chains, shift
simulation, equivalence, the floorplan checks and the four-state reset pass,
and wire capacitance is within 5% on every layer but the top's TopMetal1. Two
items are open and listed in ``signoff/pending``: the top's slack correlation
(121 of 200 endpoints over 150 ps) and TopMetal1's capacitance at the top
(+10.4%). Every own check's failing-input tests passed; the FAIL lines in the
run's log come from those tests' spoiled inputs.

``signoff run --release`` was not run, because ``signoff/pending`` is not
empty.
