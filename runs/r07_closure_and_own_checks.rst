R7: scan-port budget, fitted wire capacitance, SRAM diodes and the recorded sign-off
====================================================================================

The top's full sign-off of R6 missed setup on six ``scan_in`` paths into the
partitions (-0.677 ns) and on two ``scan_out`` ports (-0.230 ns) in the
functional mode. The layout's constraints gave those ports 1.3 ns outside while
the functional mode gives 3.2 ns, so repair left them on weak buffers. They now
take 3.2 ns in the layout too. A first trial then showed a chain of 30
``buf_16`` repeaters from ``scan_mode`` into ``u_corr1/rst_n`` (-0.392 ns).
``scan_mode`` only holds the reset synchronizers' outputs inactive and is
constant in both modes, so the layout now holds it at 0 by case analysis.

The per-layer capacitance check read the rules-derived values against OpenRCX
on the routed levels. The estimate was high on the upper layers, which made
global-route slack about 0.2 ns pessimistic at the top:

=========  =================  ================
Layer      partition, R6      top, R6
=========  =================  ================
Metal2     -4.2%              -2.9%
Metal3     +0.1%              -5.4%
Metal4     +9.5%              -1.7%
Metal5     +44.4%             +21.0%
TopMetal1  -                  +53.0%
=========  =================  ================

Each level now estimates with its own fitted values. The first fit at the top
moved the layout enough to leave Metal3 at -5.1%, so the top's file holds the
mean of two successive fits. The fitted top then failed global routing at the
mouths of the channels between the partitions (GRT-0116, up to 303% of
capacity). An SRAM of the north row lies under every mouth, so the
configuration nets turn there and run along the 10 um between that row and the
partitions, where 22 nets met 16 tracks. The strip is now 16 um, which costs the
band 20,000 um² of rows. Lower layer adjustments alone (Metal2 and Metal3 at
0.3) did not clear it and were not kept.

The partition's first recorded run then failed one antenna net, an address pin
of ``u_smp_in.u_bank1`` at a ratio of 222.65 on Metal4 against 200. The router's
check counted 129.5 on the same net, since it leaves out the Metal2 wire that
sign-off counts::

    Pin:   u_smp_in.u_bank1.u_mem/B_ADDR[2] (RM_IHPSG13_2P_256x32_c2_bm_bist)
      Layer: Metal4
        Cumulative area ratio:  222.65
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

Every SRAM input not driven by a tie cell now gets a diode beside its pin
before global routing, as the partitions' inputs at the top already did (239
diodes in the partition, 821 at the top). Both levels then passed sign-off's
antenna check.

=================================  ==============  ==============  ==============  ==============
Figure                             partition R5    partition R7    top R6          top R7
=================================  ==============  ==============  ==============  ==============
setup WNS, global route (flow)     +0.205 ns       +0.265 ns       -               +0.239 ns
setup WNS, routed (flow)           +0.277 ns       +0.333 ns       +0.406 ns       +0.372 ns
hold WNS, fast corner (flow)       +0.079 ns       +0.086 ns       -               +0.093 ns
sign-off setup, func, slow         +0.181 ns       +0.226 ns         -0.677 ns       +0.260 ns
sign-off hold                      +0.060 ns       +0.075 ns          +0.070 ns       +0.078 ns
utilization after routing          58.9%           58.8%           72.4%           74.1%
band utilization at placement      -               -               79.2%           80.5%
=================================  ==============  ==============  ==============  ==============

Two floorplan trials were routed and dropped. A partition 791 um wide in place
of 815 um reached 62.4% utilization, but it moved the top's channels over the
middle of its north SRAM row and failed global routing there. Opening the
111 um east of the last partition to the top's cells lowered the band to 72.1%
at placement and 66.0% after routing, but the cells there reach the band only
through the gap south of that column, and global routing failed with 441 nets
over 343 tracks. Both stay open (see ``signoff/pending``).

With the top's TopMetal1 capacitance set to the mean of three fits, every
layer of both levels lies within 3.2% of OpenRCX, and the top was routed and
signed off once more. Both recorded runs end in a pass, which the top's
``levels`` check reads from the partition's report::

    hopacq_corr-final
    PASS  antenna      1 of 1 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hopacq_corr: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

    hopacq-final
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hopacq: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks (``make own-checks``) then read these layouts and runs:

============================================  ==============================================
Check                                         Result
============================================  ==============================================
scan chains, count and lengths                8 x 330 (partition), 8 x 794 or 795 (top), pass
shift through all 40 chains                   pass
equivalence of both final netlists            proved
four-state reset, RTL and final netlists      no control output unknown, pass
wire capacitance per layer                    within 3.2% on every layer, pass
IR drop of top and partition added            0.148% (VDD), 0.202% (VSS), pass
stage margins through sign-off                every stage held at both levels
flat timing                                   no negative slack; output hold at the fast
                                              corner 74 ps under the views, open
global-route against sign-off slack           partition 1 and top 39 of 200 endpoints over
                                              150 ps, open
============================================  ==============================================

The flat run counts the output ports' budgets from the mean clock arrival over
every register it sees, the partitions' own included, while the views hide
them, so its reference register and the output hold figure move. At the top,
the worst endpoints at global route were rebuilt by repair after detailed
routing. On the path examined, the global routes also read 0.052 pF where the
extraction gave 0.022 pF on a short net. Neither was changed in this run. The
``record`` check could not be judged in the recording runs themselves, and is
first compared by the next full run.
