R12: metal-only change of the retune queue
==========================================

R12 is release 1.2's top layout (R11) with the retune queue's new rule for a
command that finds the queue full (specification, Retune link), made by
joining spare cells and routing the touched nets again. The partition is R11's.
The layouts were built from commit ``056717d`` and the top was signed off
with ``--record``, then once more to compare the record.

Base
----

``make`` rebuilds release 1.2's layouts from committed files. The top's
synthesis reads ``designs/hopacq_base.json``, whose file list has release
1.2's ``rt_out`` (``rtl/base/rt_out.sv``) in place of the design's. The top's
final DEF of this build is byte-equal to R11's (sha256 ``9490e640...``), and so
was ``8_droute.def``. A first attempt, before the base file list existed,
resynthesized the top from the new RTL and rebuilt its stages up to global
route before it was stopped; the routed databases of R11 had been kept and
were not touched.

The change
----------

The gate-level change was derived by tracing the fan-in of the queue's
registers in release 1.2's final netlist. ``push``, ``pop`` and
``cmd_valid & full`` each exist there as one net, so the change gives the
count and head gates ``advance = pop | (cmd_valid & full)`` in place of
``pop``, turns the gate that formed ``push`` into an inverter of
``cmd_valid`` by tying its ``~full`` input high, and puts a multiplexer in
front of the drop register's buffer that gives 0 when ``pop`` is high.

The first version moved the head's two gates that read ``pop`` onto
``advance``. Sign-off's ``equiv`` and ``rtl`` checks found 32 registers whose
next state differed (``u_rt_out.rt_data[*]``): those two gates also decode the
output register's read address, which must keep ``pop``. The landed version
leaves them on ``pop`` and gives the head two spare nand2 of its own (five
spares in all), and sign-off's ``equiv`` and ``rtl`` pass on it.

=========================  ==========================  ==========================
Item                       First version               Landed version
=========================  ==========================  ==========================
spares joined (c36)        nor2, inv, mux2             nor2, inv, two nand2, mux2
pins of other cells moved  9                           12
touched nets routed again  11                          18
sign-off ``equiv``         32 registers differ         pass
sign-off ``rtl``           32 registers differ         pass
equivalence, design's RTL  exit 2, no relation found   equivalent, 14 s
=========================  ==========================  ==========================

The first ``[frozen]`` configuration listed Metal1 to TopMetal1 and their vias
under ``layers``. The frozen check holds what it names, so it failed on every
wire of the change. ``layers`` now holds TopVia2 and TopMetal2, the layers
that must not change; Metal1 to TopMetal1 and their vias are the layers that
the change uses, and ``base_layers`` holds every layer up to Cont.

Layout
------

``10_metal_eco`` runs in the router with OpenROAD's commands: incremental
global route around the edits, the touched nets' wires destroyed, detailed
route. The spares and their tie nets are ``dont_touch``, which the router
enforces on a disconnect, so the stage lifts it for the rows' cells and nets
and sets it again. On the landed version the stage reported 5 s of run time on 8
threads, and the GDS merge took about 10 s more. From the
stage's reports:

::

    router violations 0, antenna nets 0, all nets routed yes
    wiring faults 0
    slow 0.344 0.00 (0) 0.134 0.00 (0)
    fast 1.959 0.00 (0) 0.059 0.00 (0)

A comparison of the two DEF files found the COMPONENTS, PINS, SPECIALNETS,
DIEAREA and ROW sections equal and the wiring of exactly the 18 touched nets
changed. The worst slack through them in the stage's own timing was
+0.808 ns setup (slow corner) and +0.233 ns hold (fast corner).

Sign-off
--------

The partition was signed off again in full on R11's layout
(``hopacq_corr-r12``), since its bench runs the whole top's RTL: SIGNOFF PASS,
30 checks, and its record of R11 compared (19 of 19 within 2%). The top was
then signed off with ``--record`` (``hopacq-r12``, 44 minutes on 14 threads):

::

    PASS  frozen       9 of 9 items passed, 284 s
    PASS  faults       1 of 1 items passed, 462 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.35196 hold_slack_ns=0.064218 ...
    SIGNOFF PASS hopacq: 32 passed; not applicable: rebuilt, record

The frozen check held placement, base layers, pins, pin order, outline, ports,
clock tree, TopVia2 and TopMetal2, each with 0 changes, and gave
``cells_added 0``, ``cells_removed 0``, ``cells_resized 0``, ``cells_moved 0``
and ``nets_rerouted 18``. These figures are not among those that ``--record``
writes, so they are kept here (``signoff/pending``, ``frozen_record.hopacq``).
The planted fault, which restores release 1.2's rule in ``rt_out``, was caught
by the bench: ``test=multi_node: held link word 2 is ff1416d2, expected
f7890f27 (command 4 of dwell 6)``. The record changed in four of the top's
figures: ``synth_cells`` 36,993 to 37,055 (the synthesis that ``equiv``
compares is now the design's RTL), setup slack, power and wire length by
less than 0.02%.

=============================  ==============  ==============
Top                            R11             R12
=============================  ==============  ==============
setup slack, sign-off (ns)     +0.352          +0.352
hold slack, sign-off (ns)      +0.064          +0.064
IR drop VDD / VSS              0.072 / 0.169%  0.072 / 0.169%
power (mW)                     134.83          134.83
wire length (m)                3.2631          3.2636
spares left                    897             892
=============================  ==============  ==============

The worst paths through the 18 touched nets, timed by ``make eco-paths`` on
sign-off's netlist and extraction of R12, and on those of the base
(``hopacq-base``) for the nets that exist there:

=====================  ==================  ==================  ==================
Path                   R11 setup (slow)    R12 setup (slow)    R12 hold (fast)
=====================  ==================  ==================  ==================
``pop`` (``_01631_``)  +0.836 ns           +0.779 ns           +0.342 ns
``advance``            -                   +0.784 ns           +0.388 ns
``evict``              -                   +1.438 ns           +0.376 ns
head gates             -                   +1.244 ns           +0.320 ns
all touched nets       +0.836 ns           +0.779 ns           +0.215 ns
=====================  ==================  ==================  ==================

``rt_ready``'s path to the output register keeps its logic, and loses 57 ps
to the two spare inputs now on ``pop`` and its new route. No repair was
needed.

Own checks
----------

Run with ``make own-checks`` after the recorded run, on the changed top
where a check reads the final layout:

- spare check: both levels pass, the top with the change's table (23 pins as
  the table has them, 5 spares used, 892 of 897 left, cluster ``c36`` with 8);
- scan chains unchanged (8 of 794 or 795 at the top, the chain list is the
  base's), and shift simulated through all 40 chains of the changed netlist;
- four-state reset testbench on the RTL and on both final netlists, the top's
  changed one: pass;
- flat timing on sign-off's netlists and extraction of R12: pass;
- equivalence of the changed netlist with the design's RTL (the equivalence tool): proved;
- IR drop of the top and a partition added: 0.139% (VDD), 0.230% (VSS);
- floorplan check of the final DEF: pass;
- correlation and stage margins, on the base layout with sign-off's timing of
  it (``hopacq-base``): TopMetal1 +10.4% and 121 of 200 endpoints over 150 ps,
  both open as in R11; every stage margin met.
