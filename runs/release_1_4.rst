Release 1.4
===========

Release 1.4 is commit ``84284e4``, the record of run R13: both levels
implemented from the clock-gated RTL for less power at the same function,
clocks, outlines and targets. It was made by ``make signoff THREADS=8`` in a
fresh clone of that commit beside the project's locked limits and locked
testbench, as CI has them, with an empty home and a build folder that started
empty, on 2026-12-25. The run took 54.3 minutes and ended with exit status 0. A CI run of commit ``b6adb26`` (``.ci/run`` in
another clean clone) shared the machine for most of it: 41.5 minutes, exit 0.

The run rebuilt both levels from the sources to R13's layouts: the
partition's ``9_finish.def`` (sha256 beginning ``83ed8790d5a6``) and the top's
(``7bd6fa6ae204``) are byte-equal to R13's. It then wrote the hand-off views,
ran the full sign-off of the partition and then of the top, and ``make
own-checks test-own-checks``.

Verdicts
--------

=========================  ======================================================  ============================
Run                        Verdict                                                 Record
=========================  ======================================================  ============================
``hopacq_corr-final``      SIGNOFF PASS, 30 passed, the lock check judged          19 of 19 figures within 2%
``hopacq-final``           SIGNOFF PASS, 32 passed: lock, levels, faults           20 of 20 figures within 2%
=========================  ======================================================  ============================

The records compared are the ones that R13's ``--record`` runs wrote, so this
run is the second full run of each level from R13's commit, and it judges
them.

Figures
-------

=================================  ==============  ==============
Figure                             Partition       Top
=================================  ==============  ==============
power at the workload              18.978 mW       98.873 mW
setup slack, slow corner           +0.221 ns       +0.429 ns
hold slack                         +0.068 ns       +0.074 ns
standard-cell area                 412,792 um²     784,616 um²
=================================  ==============  ==============

Every figure equals R13's. The own checks gave R13's results: the spare
check, the floorplan checks, scan chains and shift through all 40 chains, the
equivalence of both final netlists with the RTL, the four-state reset in the
RTL and the final netlists, flat timing, the added IR drop, the partition's
slack correlation and the wire capacitance of every layer of both levels pass;
19 of 19 clock-gated units equal their release 1.3 RTL and the six checks of
held values are proved. The items open are those of ``signoff/pending``: the
top's slack correlation (68 of 200 endpoints over 150 ps) and the partition's
global-route margin (+0.224 ns against +0.26 ns). Every own check's
failing-input tests passed; the FAIL lines in the run's log after the OPEN
lines come from those tests' spoiled inputs. The planted fault that restores
release 1.2's retune queue rule was caught by the bench.

``signoff run --release`` was not run, because ``signoff/pending`` is not
empty.
