Release 1.0
===========

Release 1.0 is commit ``82d8dbd``. It was made by ``make signoff THREADS=7``
in a fresh clone of that commit, with an empty home and a build folder that
started empty, on 2026-12-24. The run took 64.7 minutes, of which both layouts
took about 15, and it ended with exit status 0. A CI run shared the machine
for its first 49 minutes.

The run rebuilt both levels from the sources to the same DEF files as R9 (the
top's and the partition's ``9_finish.def`` are byte-equal to those of the
build that R9's sign-off read), wrote the hand-off views, ran the full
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

The lock check was not applicable in the clone, because the locked limits were
not beside that clone, so sign-off compared nothing. It passed in the working copy's runs of R9. ``frozen``, ``rebuilt`` and
``faults`` have nothing listed, and ``levels`` applies only to the top.

Figures
-------

=================================  ==============  ==============
Figure                             Partition       Top
=================================  ==============  ==============
setup slack, slow corner           +0.239 ns       +0.469 ns
hold slack                         +0.080 ns       +0.073 ns
static IR drop, VDD and VSS        0.067%, 0.065%  0.083%, 0.170%
die area                           1,144,943 um²   6,987,900 um²
standard-cell area                 409,300 um²     790,960 um²
wire length                        1.42 m          3.26 m
power at the workload              22.3 mW         133.2 mW
synthesized cells                  23,272          36,993
=================================  ==============  ==============

Every figure equals that of R9 in the README. The own checks gave the same
results as on R9: flat timing, the partition's slack correlation, wire
capacitance per layer, the added IR drop (0.150% and 0.234%), scan chains,
shift simulation, equivalence, the floorplan checks and the four-state reset
pass. Three items are open and listed in ``signoff/pending``: the top's slack
correlation (61 of 200 endpoints over 150 ps) and its stage margins at the
clock tree and at global route. Every own check's failing-input tests passed.

``signoff run --release`` was not run, because ``signoff/pending`` is not
empty.
