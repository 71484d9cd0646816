Release 1.5
===========

Release 1.5 is commit ``afb3b38``, with the layouts of run R14: one layout of
each level, closed at 172.8 MHz and signed off at 172.8 MHz and at 153.6 MHz.
It was made by ``make signoff THREADS=7`` in a fresh clone of that commit
beside the project's locked limits and locked testbench, as CI has them, with
an empty home and a build folder that started empty, on 2026-12-26. The run
took 67.9 minutes, with the two grades' sign-off runs side by side on 7
threads each, and ended with exit status 0.

The run rebuilt both levels from the sources to R14's layouts: the
partition's ``9_finish.def`` (sha256 beginning ``be5d471e07c1``) and the top's
(``a0130b3f9871``) are byte-equal to R14's. It then wrote the hand-off views,
ran the full sign-off of each grade, the partition before the top, and
``make own-checks test-own-checks`` on the 172.8 MHz runs.

Verdicts
--------

=========================  =====  ==================================================  =======================
Run                        Grade  Verdict                                             Record
=========================  =====  ==================================================  =======================
``hopacq_corr-172-final``  172.8  SIGNOFF PASS, 30 passed, the lock check judged      19 of 19 within 2%
``hopacq_corr-final``      153.6  SIGNOFF PASS, 30 passed, the lock check judged      19 of 19 within 2%
``hopacq-172-final``       172.8  SIGNOFF PASS, 32 passed: lock, levels, faults       20 of 20 within 2%
``hopacq-final``           153.6  SIGNOFF PASS, 32 passed: lock, levels, faults       20 of 20 within 2%
=========================  =====  ==================================================  =======================

The records compared are the ones that R14's ``--record`` runs wrote, so these
are the second full runs of each level and grade, and they judge them. Each
top run read the partition's run of its own grade.

Figures
-------

========================  ===============  ===============  ===========  ===========
Figure                    Partition 172.8  Partition 153.6  Top 172.8    Top 153.6
========================  ===============  ===============  ===========  ===========
setup slack, slow corner  +0.085 ns        +0.808 ns        +0.020 ns    +0.343 ns
hold slack                +0.082 ns        +0.082 ns        +0.079 ns    +0.079 ns
power at the workload     21.670 mW        19.267 mW        113.277 mW   100.718 mW
standard-cell area        424,604 um²      424,604 um²      798,937 um²  798,937 um²
========================  ===============  ===============  ===========  ===========

Every figure equals R14's. At 153.6 MHz the partition's 19.27 mW and the
block's 100.72 mW meet the targets of 20.43 and 121.35 mW.

The own checks gave R14's results: the spare check, the floorplan checks
(partition utilization 63.7%), scan chains and shift through all 40 chains,
the equivalence of both final netlists with the RTL, the four-state reset in
the RTL and the final netlists, flat timing at 172.8 MHz, the added IR drop,
the partition's slack correlation, the SRAM clock leads at every corner, and
the wire capacitance of every layer but one pass; 19 of 19 clock-gated units
equal their release 1.3 RTL, the four miters and the six checks of held values
are proved. The items open are those of ``signoff/pending``: the top's slack
correlation (4 of 200 endpoints over 150 ps), the partition's Metal5 estimate
(+6.33%) and nine stages short of the margins set at 153.6 MHz. Every own
check's failing-input tests passed; the FAIL lines in the run's log after the
OPEN lines come from those tests' spoiled inputs. The planted fault that
restores release 1.2's retune queue rule was caught by the bench at both
grades.

``signoff run --release`` was not run, because ``signoff/pending`` is not
empty.
