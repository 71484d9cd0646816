Mutants that survived R7
========================

Sign-off's mutant check of R7 (``hopacq-final`` and ``hopacq_corr-final``) let
three of the 30 mutants over all modules and two of the 20 in control logic
through at the top, and two and one at the partition. All bars were met. Each
survivor is now either caught by a bench run or proved to change no output.
The check was run again with ``--only mutants -j 4`` before the change, at
commit ``4e8c872`` (runs ``hopacq-mutants-before`` and
``hopacq_corr-mutants-before``), and drew the same mutants with the same
verdicts as R7.

Survivors
---------

Numbers are the check's own, from ``mutants/mutants.csv``.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Why no run saw it
     - Answer
   * - partition 7
     - ``rtl/corr_mag.sv:32``, bit 5 of ``size_re`` stuck at 0 in the compare
       ``size_re >= size_im``
     - The wrong order is taken only where the parts differ by less than 32,
       and the magnitude then changes only if the sum lies within about 16 of
       a multiple of 4096. No correlation result of the six model cases does
       both.
     - Caught by ``fe_spacing``, second case ``magnitude_order``
   * - partition 17
     - ``rtl/corr_ctrl.sv:221``, ``result_parity`` never reset
     - ``result_parity`` is read only by ``hold_load``, ``dwell_read`` and
       ``dwell_write``, which need ``result_active``, and ``tag_move`` loads it
       in the cycle that sets ``result_active``.
     - Equivalent, proof ``result_parity``
   * - partition 92
     - ``rtl/corr_ctrl.sv:105``, ``drain != 4'd0`` stuck at 0 in ``lane_run``
     - The lanes stop four accumulations early only where no correlation
       follows within four cycles. Correlations follow each other at once
       except after a late strobe, and the one run with late strobes has
       saturated metrics.
     - Caught by ``fe_spacing``, second case ``magnitude_order``
   * - top 9
     - ``rtl/corr_dwell.sv:107``, ``u_corr3`` maximum of parity 1, channel 9,
       never reset
     - A reset sets ``dwell_parity`` to 0, and the first dwell end after it
       clears every maximum of parity 1 before any of them is reported or
       merged.
     - Equivalent, proof ``dwell_maxima``
   * - top 24
     - ``rtl/dwell_timer.sv:26``, bit 11 of ``next_count`` stuck at 0
     - Bit 11 is reached only with ``DWELL_LEN`` above 2048. Such a dwell
       takes about a million core cycles.
     - Caught by the extra bench run ``long_dwell``
   * - top 27
     - ``rtl/sram_1p_256x32.sv:35``, ``u_chz_pfb.u_coef.read_q`` stuck at 1
     - The RAM's output changes only on a read, so the read data register
       differs only until the second cycle after the first read from reset,
       and the filter and the register block take it later.
     - Equivalent, proof ``coef_read``
   * - top 105
     - ``rtl/hyp_sweep.sv:131``, ``init_active`` stuck at 0 in
       ``window_grant``
     - The register block takes no request before ``CORE_READY``, which
       follows the initialization sweep, so no bank request is pending while
       ``init_active`` is high.
     - Equivalent, proof ``bank_window``
   * - top 106
     - ``rtl/hyp_rank.sv:184``, ``cand_valid`` stuck at 1 as the load
       condition of ``list_accept``
     - Between sweeps ``list_accept`` takes bits of candidates that are not
       valid. The first candidate of the next sweep drops every kept entry,
       and ``hyp_seqtest`` reads ``list_accept`` only with ``list_valid`` and
       ``list_used``.
     - Equivalent, proof ``rank_accept``

Tests
-----

``fe_spacing`` kept its saturated first case and now pulses the core reset and
runs ``magnitude_order`` with the same late and extra strobes, reading back all
1,024 family-bank words. The case has noise of 8 per component and
``CFAR_SCALE`` 0, so every magnitude above zero reaches the dwell energy and the
correlation results lie near the first magnitude step at 4096. Its seed gives one
result in channels 0 to 15 whose parts are less than 32 apart and whose magnitude
changes with the order of the compare, and the generator stops if that result no
longer reaches a family-bank word. Against mutated copies of the RTL in the local
runner, ``fe_spacing`` failed on both partition mutants::

    corr_mag, bit 5 of size_re lost in the compare
    ERROR cycle 108393 (read-back): family 0 hop 10 reads c4000027, expected c4000028
    corr_ctrl, lane_run without the drain
    ERROR cycle 108233 (read-back): family 0 hop 0 reads 90000029, expected 9000002c

``long_dwell`` sets ``DWELL_LEN`` to 2049 and ``CHZ_EN`` alone, drives
64 · 2050 junk samples, reads ``FRAMES`` 2048 and ``DWELLS`` 0, then drives one
more frame and reads ``FRAMES`` 2049 and ``DWELLS`` 1. It runs for 1,050,865 core
cycles, 33 s in the local runner and 20 to 22 s in sign-off's mutant build, so it
does not fit the 40 s that the twelve bench runs share. It stands in
``signoff/hopacq.toml`` as an ``[[extra_bench]]``, which the mutant check runs
and the bench check does not, and ``make bench`` runs it with
``tests/bench/run.sh``. With the timer mutant it read ``DWELLS`` 0 after the
last frame.

Proofs
------

``make mutant-proofs`` (``scripts/mutant_proofs.py``) proves one harness of
``tests/formal`` for each equivalent mutant in SymbiYosys. Each harness holds
only the modules the claim needs, from ``rtl/`` as they are, behind the reset
synchronizer, with ``scan_en`` and ``scan_mode`` at 0 and every other input free.
RAMs are replaced by an output register that any read may load with any word,
which covers every memory content. Clock gates follow the kit cell's
latch-and-AND function. The RTL's own assertions are left out. The flow's
equivalence tool was tried first and did not serve, because it compares RAMs at
their pins and pairs registers, while these mutants differ only at idle RAM pins
or in states that no input sequence reaches.

===============  ===========================================  ============  ==========
Proof            Claim                                        Method        Time
===============  ===========================================  ============  ==========
dwell_maxima     maximum of parity 1, channel 9, neither      PDR           5 s
                 reported nor merged before its first clear
result_parity    no ``hold_load``, ``dwell_read`` or          PDR           1 s
                 ``dwell_write`` before the first load
coef_read        coefficient word equal in both registers     PDR           1 s
                 whenever the filter or a register read
                 takes it
bank_window      no bank request pending while                PDR           1 s
                 ``init_active`` is high
rank_accept      ``hyp_rank`` and its mutated copy give the   k-induction,  620 s
                 same list, and the same accepted entries     depth 4
                 at ``list_valid``
===============  ===========================================  ============  ==========

``rank_accept`` assumes no ``dwell_tick`` while a sweep runs, which the sweep's
own assertion states and every bench run checks, and takes the candidates'
scores and next channels as free. PDR found no answer for it in 20 minutes, so
its harness also asserts the invariants that induction needs: the sweep's stage
bits form one run inside ``sweep_active``, the used entries form a sorted
prefix, and within a sweep the used entries' accept bits agree after the first
candidate.

``make test-mutant-proofs`` feeds each proof a design in which its claim is
false, and each failed: the maximum of parity 0, whose reset is needed;
``result_active`` reset to 1; a RAM whose output changes in idle cycles (after
47 s); a register block that takes requests before ``CORE_READY``; and a
ranking copy that loads its whole list in every cycle. A sweep whose first
candidate never comes leaves the rank proof's induction step failed.

Results
-------

=========================  ================  ================
Mutant check               Before            After
=========================  ================  ================
partition, all modules     28 of 30 (93.3%)  29 of 30 (96.7%)
partition, control logic   19 of 20 (95%)    20 of 20 (100%)
top, all modules           27 of 30 (90%)    28 of 30 (93.3%)
top, control logic         18 of 20 (90%)    18 of 20 (90%)
=========================  ================  ================

Both columns are runs of ``--only mutants -j 4``, before at commit ``4e8c872``
(``hopacq_corr-mutants-before``, ``hopacq-mutants-before``) and after at
``de99b67`` (``hopacq_corr-mutants``, ``hopacq-mutants``). The before runs took
506 s (partition) and 745 s (top), the after runs 437 s and 976 s, the top's
longer by the extra bench. At the partition sign-off had already proved two mutants
equivalent and set aside two, and one in control logic, as in R7.

``make bench`` and ``make coverage`` passed at both levels after the change. The
bench figures that ``runs/signoff.csv`` records are unchanged, and coverage
stays at 99.5% of lines and 98.9% of branches in the partition and 99.7% and
99.2% at the top (99.1% of branches in R7).

What stays open
---------------

Sign-off does not read the proofs, so the partition's mutant 17 and the top's 9,
27, 105 and 106 remain survivors in its counts. An extra bench does not count at
a release, and by the bench alone the top still catches 27 of 30 (90%). The
gate-level check was not run, so it is not known what the extra run costs there,
at several minutes for each start if it is included. The proofs hold with the
scan inputs at 0, and ``rank_accept`` only under the sweep's own rule on
``dwell_tick``. ``fe_spacing`` now takes 3.9 s in the local runner, 1.7 s more
than before, and sign-off's bench check gave 20.0 s of simulation for the twelve
runs at the top (21.4 s in R7).

Release 1.4
-----------

The clock gates of release 1.4 changed the mutants, and sign-off's mutant check
of the gated RTL let five through that change no output. Each is proved
equivalent by a harness of ``tests/formal``. Numbers and lines are those of
R13's recorded runs (commit ``8566b1f``); the check of commit ``2fdc55e`` drew
the same five, numbered 15, 8, 20, 29 and 103.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Proof
   * - partition 15
     - ``rtl/corr_ctrl.sv:246``, ``u_corr_ctrl.result_parity`` never reset
     - ``result_parity``
   * - top 8
     - ``rtl/corr_dwell.sv:109``, ``u_corr3`` maximum
       ``g_parity[1].g_chan[9].value`` never reset
     - ``dwell_maxima``
   * - top 20
     - ``rtl/corr_mag.sv:20``, ``u_corr1.u_corr_mag.magnitude_move`` stuck at 1
     - ``magnitude_move``
   * - top 29
     - ``rtl/sram_1p_256x32.sv:36``, ``u_chz_pfb.u_coef.read_q`` stuck at 1
     - ``coef_read``
   * - top 104, control logic
     - ``rtl/hyp_sweep.sv:132``, ``init_active`` stuck at 0 in
       ``window_grant``
     - ``bank_window``

``hyp_rank`` now clocks its ranked list through a gate on ``cand_valid``, so the
mutant of ``rank_accept`` no longer exists and the proof was removed.
``magnitude_move`` is new. It compares ``corr_mag`` with a copy whose magnitude
gate is always open, fed by a result chain that loads with ``result_move``, and
asserts the held-value rules of both stages so that k-induction closes.

Every harness now reads ``clock_gate`` and runs in multiclock mode with the
same clock block. The formal front end does not read the ``gclk`` attribute
of that block (found while writing the gate proofs, ``make gate-proofs``), so
the block never steps and the clock of these harnesses is a free input. That
admits every waveform that a real clock has and more, so a pass still holds,
but the assumption that the clock alternates does nothing here. ``bank_window`` read neither and did not
elaborate. ``regs_core`` and ``hyp_sweep`` gained a ``scan_en`` input, which
``coef_read`` and ``bank_window`` left unconnected, so the proof took it as a
free input. In ``coef_read`` it opened the command gate of ``regs_core`` during
a coefficient write, and PDR failed at step 530 with the trace below (steps of
the global clock, two to a core cycle). The command registers reload
``req_write`` as 0 without ``request_event``, the register block finishes the
write as a read, and it takes the read data register at its reset value, while
the every-cycle register holds the RAM model's output from before any read.
``read_q`` stays 0 in the whole trace. Both harnesses now tie ``scan_en`` to 0
like the other scan inputs, and the proof passes, so the failure lay in the
harness and not in the RTL.

::

    step  scan_en  request_event  state      command_write  u_coef.write  coef_ack  coef_rdata  every_cycle
     524  1        1              IDLE       0              0             0         00000000    00002000
     525  0        0              START      1              1             0         00000000    00002000
     526  1        0              START      1              1             0         00000000    00002000
     527  0        0              UNIT_WAIT  0              0             0         00000000    00002000
     530  0        0              UNIT_WAIT  0              0             1         00000000    00002000

===============  ===========================================  ============  ==========
Proof            Claim                                        Method        Time
===============  ===========================================  ============  ==========
dwell_maxima     maximum of parity 1, channel 9, neither      PDR           5 to 6 s
                 reported nor merged before its first clear
result_parity    no ``hold_load``, ``dwell_read`` or          PDR           1 s
                 ``dwell_write`` before the first load
coef_read        coefficient word equal in both registers     PDR           1 s
                 whenever the filter or a register read
                 takes it
bank_window      no bank request pending while                PDR           17 to 23 s
                 ``init_active`` is high
magnitude_move   ``corr_mag`` and its copy with the           k-induction,  2 s
                 magnitude gate always open give the same     depth 8
                 magnitude
===============  ===========================================  ============  ==========

Times are those that ``make mutant-proofs`` prints, elaboration included, with
one proof at a time, over three runs. A whole run took 27 to 33 s.

``make test-mutant-proofs`` feeds each proof a design in which its claim is
false, and each failed. The seven tests took 47 to 68 s over three runs, most of
it (41 to 63 s) for the RAM whose output changes in idle cycles. The magnitude
test opens the magnitude gate one cycle early, on ``size_move``, and requires
the base case to find the two magnitudes apart, because a failed induction step
alone would not show that the output changes. It failed at step 7. The two
tests of ``rank_accept`` were removed with the proof.

Sign-off does not read the proofs, so the five mutants remain survivors in its
counts. The proofs hold with ``scan_en`` and ``scan_mode`` at 0.
