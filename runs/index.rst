Runs
====

Each row is one run of the flow that decided something. Figures are at the
slow corner (1.08 V, 125 C) with 5% derates and 200 ps setup uncertainty, on
``clk_core`` unless stated. Area is standard-cell area without fill. A dash
means that the stage was not reached or the figure was not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - R1
     - hopacq_corr
     - working tree before a06ff71
     - synthesis, NUM_BINS 2 to 6
     - -
     - -
     - -
     - -
     - -
     - 273,000 to 519,000
     - :doc:`r01_trial_synthesis`
   * - R2
     - hopacq_corr
     - 75383e0
     - synthesis, NUM_BINS 3
     - -
     - -
     - -
     - -
     - -
     - 328,231
     - :doc:`r01_trial_synthesis`
   * - R2
     - hopacq
     - 75383e0
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 584,440
     - :doc:`r01_trial_synthesis`
   * - R3
     - hopacq_corr
     - 9e03230
     - placement
     - +0.090
     - 0.00
     - -
     - -
     - -
     - 391,513
     - :doc:`r03_first_placement`
   * - R3
     - hopacq
     - 9e03230
     - placement
     - -1.121
     - -11.25
     - -
     - -
     - -
     - 836,718
     - :doc:`r03_first_placement`
   * - R4
     - hopacq
     - 2d7a40d
     - placement
     - +0.191
     - 0.00
     - -
     - -
     - -
     - 864,558
     - :doc:`r04_top_threshold_paths`
   * - R5
     - hopacq_corr
     - bb794f0
     - detailed route, GDS
     - +0.277
     - 0.00
     - +0.159
     - 16 tracks
     - 0
     - 409,147
     - :doc:`r05_first_route`
   * - R5
     - hopacq
     - bb794f0
     - detailed route, GDS
     - +0.178
     - 0.00
     - +0.192
     - 430 tracks
     - 0
     - 795,767
     - :doc:`r05_first_route`
   * - R6
     - hopacq
     - after d2f46e4
     - detailed route, GDS, full sign-off
     - +0.406 (flow), -0.677 (sign-off, scan paths)
     - 0.00 (flow)
     - +0.070 (sign-off)
     - 1,229 tracks
     - 0
     - 790,042
     - :doc:`r06_top_signoff_fixes`
   * - R7
     - hopacq_corr
     - bed7d41
     - detailed route, GDS, full sign-off, recorded
     - +0.333 (flow), +0.226 (sign-off)
     - 0.00
     - +0.075 (sign-off)
     - 0
     - 0
     - 408,028
     - :doc:`r07_closure_and_own_checks`
   * - R7
     - hopacq
     - da2678b
     - detailed route, GDS, full sign-off, recorded
     - +0.372 (flow), +0.260 (sign-off)
     - 0.00
     - +0.078 (sign-off)
     - 0
     - 0
     - 793,931
     - :doc:`r07_closure_and_own_checks`
   * - E1
     - hopacq_corr
     - 228158a
     - eco stage, GDS, sign-off slack and electrical
     - +0.333 (flow), +0.226 (sign-off)
     - 0.00
     - +0.075 (sign-off)
     - 0
     - 0
     - 408,028
     - :doc:`eco_note`
   * - E1
     - hopacq
     - 228158a
     - eco stage, GDS, sign-off slack and electrical
     - +0.372 (flow), +0.260 (sign-off)
     - 0.00
     - +0.078 (sign-off)
     - 0
     - 0
     - 793,931
     - :doc:`eco_note`
   * - E2
     - hopacq
     - 228158a, global-route margins made small
     - eco stage
     - -0.292 (routed), +0.202 (eco)
     - -0.29 (routed), 0.00 (eco)
     - +0.040 (eco, fast)
     - -
     - 0
     - 793,575
     - :doc:`eco_note`
   * - R8
     - hopacq_corr
     - 7e1a94b
     - detailed route, eco, GDS, full sign-off, recorded
     - +0.303 (flow), +0.239 (sign-off)
     - 0.00
     - +0.080 (sign-off)
     - 0
     - 0
     - 409,300
     - :doc:`r08_floorplan_closure`
   * - R8
     - hopacq
     - f91977c
     - detailed route, eco, GDS, full sign-off, recorded
     - +0.460 (flow), +0.370 (sign-off)
     - 0.00
     - +0.071 (sign-off)
     - 0
     - 0
     - 786,709
     - :doc:`r08_floorplan_closure`
   * - R9 A to F
     - hopacq
     - working trees on 73525c2
     - detailed route, eco, sign-off slack only
     - -0.047 to +0.514 (global route), -0.040 to +0.488 (sign-off)
     - -
     - -
     - 20 to 316 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - -
     - :doc:`r09_route_estimate`
   * - R9
     - hopacq_corr
     - 4d569a7
     - rebuilt to R8's DEF, full sign-off, record compared
     - +0.303 (flow), +0.239 (sign-off)
     - 0.00
     - +0.080 (sign-off)
     - 0
     - 0
     - 409,300
     - :doc:`r09_route_estimate`
   * - R9
     - hopacq
     - 4d569a7
     - detailed route, eco, GDS, full sign-off, recorded
     - +0.491 (flow), +0.469 (sign-off)
     - 0.00
     - +0.073 (sign-off)
     - 281 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - 790,960
     - :doc:`r09_route_estimate`
   * - release 1.0
     - both
     - 82d8dbd
     - clean clone, make signoff, full sign-off of both levels, own checks
     - +0.239 (partition), +0.469 (top), sign-off
     - 0.00
     - +0.080 (partition), +0.073 (top)
     - as R9
     - 0
     - 409,300 and 790,960
     - :doc:`release_1_0`
   * - R10
     - hopacq
     - 54bdfa6 (record 0429dfe)
     - detailed route, eco, GDS, full sign-off, recorded
     - +0.492 (flow), +0.325 (sign-off)
     - 0.00
     - +0.073 (sign-off)
     - 381 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - 782,498
     - :doc:`r10_clock_tree_repair`
   * - R10 J to N, J2
     - hopacq
     - working trees on 54bdfa6
     - detailed route, eco, sign-off slack only (J, J2, L)
     - -3.602 to +0.502 (global route), -0.013 to +0.372 (sign-off)
     - -
     - -
     - 9 to 283 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - -
     - :doc:`r10_clock_tree_repair`
   * - release 1.1
     - both
     - 0429dfe
     - clean clone, make signoff, full sign-off of both levels, own checks
     - +0.239 (partition), +0.325 (top), sign-off
     - 0.00
     - +0.080 (partition), +0.073 (top)
     - as R10
     - 0
     - 409,300 and 782,498
     - :doc:`release_1_1`
   * - R11 P to T
     - hopacq
     - working trees of 54bdfa6 and of the spare step
     - detailed route, eco, sign-off slack only
     - -1.255 to +0.572 (flow), -0.120 to +0.569 (sign-off)
     - -
     - -
     - 15 to 79 gcell edges over the adjusted capacity, 3 short of tracks in P250
     - 0
     - -
     - :doc:`r11_spares`
   * - R11
     - hopacq_corr
     - 1dd35ec (record 9035360)
     - detailed route, eco, GDS, full sign-off, recorded
     - +0.400 (flow), +0.300 (sign-off)
     - 0.00
     - +0.078 (sign-off)
     - 0 gcell edges short of tracks
     - 0
     - 421,260
     - :doc:`r11_spares`
   * - R11
     - hopacq
     - 1dd35ec (record 9035360)
     - detailed route, eco, GDS, full sign-off, recorded
     - +0.344 (flow), +0.352 (sign-off)
     - 0.00
     - +0.064 (sign-off)
     - 15 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - 820,717
     - :doc:`r11_spares`
   * - release 1.2
     - both
     - 9035360
     - clean clone beside the locked limits, make signoff, full sign-off of both levels, own checks
     - +0.300 (partition), +0.352 (top), sign-off
     - 0.00
     - +0.078 (partition), +0.064 (top)
     - as R11
     - 0
     - 421,260 and 820,717
     - :doc:`release_1_2`
   * - R12
     - hopacq_corr
     - 056717d
     - R11's layout, full sign-off again with the new bench
     - +0.300 (sign-off)
     - 0.00
     - +0.078 (sign-off)
     - as R11
     - 0
     - 421,260
     - :doc:`r12_metal_eco`
   * - R12
     - hopacq
     - 056717d
     - release 1.2's routed top, metal-only change, GDS, full sign-off, recorded
     - +0.344 (flow), +0.352 (sign-off)
     - 0.00
     - +0.064 (sign-off)
     - 18 nets routed again, no router violation
     - 0
     - 820,717
     - :doc:`r12_metal_eco`
   * - release 1.3
     - both
     - 9bdd286
     - clean clone beside the locked limits, make signoff, full sign-off of both levels, own checks
     - +0.300 (partition), +0.352 (top), sign-off
     - 0.00
     - +0.078 (partition), +0.064 (top)
     - as R12
     - 0
     - 421,260 and 820,717
     - :doc:`release_1_3`
   * - R13
     - hopacq_corr
     - 456fe4e
     - clock-gated RTL, GDS, full sign-off, recorded
     - +0.268 (flow), +0.221 (sign-off)
     - 0.00
     - +0.068 (sign-off)
     - no router violation
     - 0
     - 412,792
     - :doc:`r13_power`
   * - R13
     - hopacq
     - 456fe4e
     - clock-gated RTL, channels blocked, GDS, full sign-off, recorded
     - +0.457 (flow), +0.429 (sign-off)
     - 0.00
     - +0.074 (sign-off)
     - no router violation
     - 0
     - 784,616
     - :doc:`r13_power`
   * - release 1.4
     - both
     - 84284e4
     - clean clone beside the locked limits, make signoff, full sign-off of both levels, own checks
     - +0.221 (partition), +0.429 (top), sign-off
     - 0.00
     - +0.068 (partition), +0.074 (top)
     - as R13
     - 0
     - 412,792 and 784,616
     - :doc:`release_1_4`
   * - R14 gap
     - hopacq_corr
     - R13's layout
     - sign-off timing at 172.8 MHz
     - -0.502
     - -40.48
     - +0.068
     - -
     - -
     - 412,792
     - :doc:`r14_speed_grade`
   * - R14 gap
     - hopacq
     - R13's layout
     - sign-off timing at 172.8 MHz
     - -0.294
     - -0.44
     - +0.074
     - -
     - -
     - 784,616
     - :doc:`r14_speed_grade`
   * - R14 T1
     - hopacq_corr
     - working tree before 8c5ef65
     - GDS, synthesis and layout at 5.787 ns
     - -0.035 (flow)
     - -1.80
     - +0.086 (flow)
     - -
     - -
     - 426,444 (global route)
     - :doc:`r14_speed_grade`
   * - R14 T1
     - hopacq
     - working tree before 8c5ef65
     - GDS, synthesis and layout at 5.787 ns
     - -0.121 (flow)
     - -9.16
     - +0.059 (flow)
     - -
     - -
     - 784,100
     - :doc:`r14_speed_grade`
   * - R14 T2
     - hopacq_corr
     - working tree before 8c5ef65
     - GDS, SRAM clock lead schedule
     - +0.017 (flow)
     - 0.00
     - +0.071 (flow)
     - 4 tracks
     - 0
     - 429,708
     - :doc:`r14_speed_grade`
   * - R14 T2
     - hopacq
     - working tree before 8c5ef65
     - GDS, SRAM clock lead schedule
     - +0.160 (flow)
     - 0.00
     - +0.077 (flow)
     - 22 tracks
     - 0
     - 787,167
     - :doc:`r14_speed_grade`
   * - R14 T3
     - hopacq_corr
     - working tree before 8c5ef65
     - GDS, synthesis at 6.51 ns
     - +0.104 (flow)
     - 0.00
     - +0.087 (flow)
     - 3 tracks
     - 0
     - 424,604
     - :doc:`r14_speed_grade`
   * - R14 T3
     - hopacq
     - working tree before 8c5ef65
     - GDS, synthesis at 6.51 ns
     - +0.094 (flow)
     - 0.00
     - +0.080 (flow)
     - 12 tracks
     - 0
     - 787,996
     - :doc:`r14_speed_grade`
   * - R14
     - hopacq_corr
     - bbf2bc4
     - GDS, full sign-off at 172.8 and 153.6 MHz, recorded
     - +0.104 (flow), +0.085 (172.8 MHz), +0.808 (153.6 MHz)
     - 0.00
     - +0.082 (sign-off)
     - 3 tracks
     - 0
     - 424,604
     - :doc:`r14_speed_grade`
   * - R14
     - hopacq
     - bbf2bc4
     - butterfly outputs out of the reorder channel, GDS, full sign-off at 172.8 and 153.6 MHz, recorded
     - +0.150 (flow), +0.020 (172.8 MHz), +0.343 (153.6 MHz)
     - 0.00
     - +0.079 (sign-off)
     - 21 tracks
     - 0
     - 798,937
     - :doc:`r14_speed_grade`
   * - release 1.5
     - both
     - afb3b38
     - clean clone beside the locked limits, make signoff, full sign-off of both levels at both grades, own checks
     - +0.085 and +0.808 (partition), +0.020 and +0.343 (top), sign-off at 172.8 and 153.6 MHz
     - 0.00
     - +0.082 (partition), +0.079 (top)
     - as R14
     - 0
     - 424,604 and 798,937
     - :doc:`release_1_5`
   * - R15
     - hopacq_corr
     - b1a9853
     - dwell metric RTL, GDS, full sign-off at 172.8 and 153.6 MHz, recorded
     - -0.021 (flow, sign-off's corner scaling), +0.017 (172.8 MHz), +0.740 (153.6 MHz)
     - -0.06 (flow)
     - +0.067 (sign-off)
     - 25 tracks
     - 0
     - 435,739
     - :doc:`r15_release_1_6`
   * - R15
     - hopacq
     - b1a9853
     - register block RTL, clock-pin skew, GDS, full sign-off at 172.8 and 153.6 MHz, recorded
     - +0.111 (flow), +0.110 (172.8 MHz), +0.589 (153.6 MHz)
     - 0.00
     - +0.083 (sign-off)
     - 14 tracks
     - 0
     - 788,379
     - :doc:`r15_release_1_6`
   * - R16 T2
     - hopacq_corr
     - working tree before a16e4fc
     - GDS, SRAM tie pins sharing cells, nets kept whole
     - -0.166 (flow)
     - -4.85 (flow)
     - +0.067 (flow)
     - 16 tracks
     - 0
     - 423,258
     - :doc:`r16_partition_targets`
   * - R16 T7
     - hopacq_corr
     - working tree before 0a6a907
     - GDS, SRAM clock walk on read slack, clock tree repair held at 63.0%
     - -0.008 (flow), +0.025 (172.8 MHz, timing only)
     - -0.01 (flow)
     - +0.072 (flow)
     - 14 tracks
     - 0
     - 422,351
     - :doc:`r16_partition_targets`
   * - R16 T8
     - hopacq_corr
     - working tree before 8b01a5c
     - GDS, T7 with clock-path slew 0.16 ns and the 8x buffer as root
     - +0.035 (flow), +0.055 (172.8 MHz, timing only)
     - 0.00
     - +0.071 (flow)
     - 67 tracks
     - 0 (2 rings)
     - 421,511
     - :doc:`r16_partition_targets`
   * - R16 T9
     - hopacq_corr
     - working tree before 8b01a5c
     - GDS, T8 with tie cells on every other pin
     - -0.040 (flow), -0.051 (172.8 MHz, timing only)
     - -0.31 (flow)
     - +0.066 (flow)
     - 40 tracks
     - 0
     - 422,309
     - :doc:`r16_partition_targets`
   * - R16
     - hopacq_corr
     - 8b01a5c
     - GDS, T9 at density 0.75 and skew bound 0.08 ns, full sign-off at 172.8 and 153.6 MHz, recorded
     - +0.024 (flow, sign-off's corner scaling), +0.066 (172.8 MHz), +0.789 (153.6 MHz)
     - 0.00
     - +0.064 (sign-off)
     - 3 tracks
     - 0
     - 419,279
     - :doc:`r16_partition_targets`
   * - R16
     - hopacq
     - 8b01a5c
     - GDS with R16's partition, full sign-off at 172.8 and 153.6 MHz, recorded
     - +0.141 (flow), +0.154 (172.8 MHz), +0.642 (153.6 MHz)
     - 0.00
     - +0.066 (sign-off)
     - 26 tracks
     - 0
     - 783,839
     - :doc:`r16_partition_targets`
   * - R17 T1
     - hopacq
     - working tree before 3a93207
     - GDS, both levels' layer capacitances fitted to R16 (the top's Metal4 then +6.40%)
     - +0.049 (flow), +0.099 (172.8 MHz, timing only)
     - -
     - +0.036 (172.8 MHz, timing only)
     - -
     - -
     - -
     - :doc:`r17_layer_rc`
   * - R17 T2
     - hopacq
     - working tree before 3a93207
     - GDS, T1 with the top's Metal4 at the mean of two fits (TopMetal1 then +7.57%)
     - +0.033 (flow)
     - -
     - -
     - -
     - -
     - -
     - :doc:`r17_layer_rc`
   * - R17 T3
     - hopacq
     - working tree before 3a93207
     - GDS, the top's layer capacitances at the means of three fits (TopMetal1 then +9.73%)
     - -0.451 (flow)
     - -
     - -
     - -
     - -
     - -
     - :doc:`r17_layer_rc`
   * - R17
     - hopacq_corr
     - 3a93207
     - GDS, layer capacitances fitted to R16, full sign-off at 172.8 and 153.6 MHz, recorded
     - -0.020 (flow, sign-off's corner scaling), +0.022 (172.8 MHz), +0.745 (153.6 MHz)
     - -0.02 (flow)
     - +0.083 (sign-off)
     - 19 tracks
     - 0
     - 420,790
     - :doc:`r17_layer_rc`
   * - R17
     - hopacq
     - 3a93207
     - GDS (T4: T2 with TopMetal1 fitted to T2) with R17's partition, full sign-off at 172.8 and 153.6 MHz, recorded
     - +0.060 (flow), +0.059 (172.8 MHz), +0.721 (153.6 MHz)
     - 0.00
     - +0.081 (sign-off)
     - 19 tracks
     - 0
     - 780,776
     - :doc:`r17_layer_rc`
   * - R18
     - hopacq_corr
     - 1c9b5de
     - GDS, useful skew in the eco stage (four product registers of lane 0), full sign-off at 172.8 and 153.6 MHz, recorded
     - +0.037 (flow, sign-off's corner scaling), +0.077 (172.8 MHz), +0.800 (153.6 MHz)
     - 0.00
     - +0.083 (sign-off)
     - 19 tracks
     - 0
     - 420,819
     - :doc:`r18_useful_skew`
   * - R18
     - hopacq
     - 1c9b5de
     - GDS with R18's partition, full sign-off at 172.8 and 153.6 MHz, recorded
     - +0.040 (flow), +0.139 (172.8 MHz), +0.764 (153.6 MHz)
     - 0.00
     - +0.060 (sign-off)
     - 33 tracks
     - 0
     - 781,233
     - :doc:`r18_useful_skew`

The flat timing check was run again on R7's layouts and sign-off runs once its
port budgets took sign-off's reference registers (:doc:`flat_timing_note`).

The stage and sign-off setup slack of every recorded run are kept in
``stage_slack.csv``, one row for each run, level and stage, from which the
stage margins of the integration notes are derived (section Stage margins).

The mutants that R7's sign-off let through, and the bench runs and proofs that
now answer them, are recorded in :doc:`mutants`, with release 1.4's survivors.
The power of R12 and R13 by unit is generated into the integration notes
(``make power-tables``), with the items in ``power_R12.tsv`` and
``power_R13.tsv``.
