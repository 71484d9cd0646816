Release 1.1
===========

Release 1.1 is commit ``0429dfe``, the record of run R10. It was made by ``make
signoff THREADS=7`` in a fresh clone of that commit, with an empty home and a
build folder that started empty, on 2026-12-24. The run took 61.0 minutes and
ended with exit status 0. A CI run of the same commit (``.ci/run`` in another
clean clone, 48.5 minutes, exit 0) shared the machine for most of it.

The run rebuilt both levels from the sources to the same DEF files as R10 (the
top's and the partition's ``9_finish.def`` are byte-equal to those of the
build that R10's sign-off read), wrote the hand-off views, ran the full
sign-off of the partition and then of the top, and then ``make own-checks
test-own-checks``.

Verdicts
--------

=========================  ==============================================  ============================
Run                        Verdict                                         Record
=========================  ==============================================  ============================
``hopacq_corr-final``      SIGNOFF PASS, 29 passed                         19 of 19 figures within 2%
``hopacq-final``           SIGNOFF PASS, 30 passed, partition level too    20 of 20 figures within 2%
=========================  ==============================================  ============================

The top's record compared is the one that R10's ``--record`` run wrote, so this
run is the second full run that judges it. The lock check was not applicable
in the clone, because the locked limits are not beside it; it passed in the
working copy's run ``hopacq-r10``. ``frozen``, ``rebuilt`` and ``faults`` have
nothing listed, and ``levels`` applies only to the top.

Figures
-------

=================================  ==============  ==============
Figure                             Partition       Top
=================================  ==============  ==============
setup slack, slow corner           +0.239 ns       +0.325 ns
hold slack                         +0.080 ns       +0.073 ns
static IR drop, top and partition  0.151% (VDD), 0.237% (VSS) added
die area                           1,144,943 um²   6,987,900 um²
standard-cell area                 409,300 um²     782,498 um²
wire length                        1.42 m          3.24 m
power at the workload              22.3 mW         133.05 mW
synthesized cells                  23,272          36,993
=================================  ==============  ==============

Every figure equals that of R10 in the README. The own checks gave the same
results as on R10: flat timing, the partition's slack correlation, the stage
margins, the added IR drop, scan chains, shift simulation, equivalence, the
floorplan checks and the four-state reset pass, and wire capacitance is within
5% on every layer but the top's TopMetal1. Two items are open and listed in
``signoff/pending``: the top's slack correlation (12 of 200 endpoints over 150
ps) and TopMetal1's capacitance at the top (+8.8%). Every own check's
failing-input tests passed.

``signoff run --release`` was not run, because ``signoff/pending`` is not
empty.
