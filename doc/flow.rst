Layout flow
===========

``hopacq`` is built in two levels on IHP SG13G2. The correlator partition
``hopacq_corr`` is hardened once, with its five SRAMs, and its routed views
are placed four times in the top level ``hopacq``, which holds the
channelizer, the hypothesis engine and nine SRAMs of its own. Each level goes
from RTL to GDS through the same stage scripts, driven by make, and each stage
saves a database that the next stage reads. The partition is built first,
because the top reads its abstract at placement and its routed views from the
clock tree on.

The flow names its tools only through make variables. Synthesis, the layout
tool, the simulator and the equivalence checker are the team's own tools, and
``tools/README.rst`` gives their versions, commands and the step that each one
runs. The layout tool takes OpenROAD's commands and variables, and the stage
scripts keep to them. Pictures of a layout are drawn by OpenROAD and the GDS is
merged by KLayout. Sign-off is the installed ``signoff`` command, with one
configuration for each level and speed grade under ``signoff/``.

One layout of each level serves both speed grades: a 153.6 MHz core clock
(6.51 ns) and a 172.8 MHz one (5.787 ns), with the control clock at half the
core's rate. The SDCs take the core period from ``CORE_PERIOD`` in the
environment. Synthesis maps at the 153.6 MHz grade's period
(``SYNTH_CORE_PERIOD``), and layout closes the 172.8 MHz grade on that netlist
(``CORE_PERIOD``, 5.787 ns by default). Every stage's input stamp counts both
values. Synthesis at 5.787 ns gave the partition 15,100 um2 more cells (4.7%)
and a utilization of 64.5% after routing, over its bound of 64%, while the
netlist mapped at 6.51 ns closed 5.787 ns in layout at 63.7% (run R14, trials
T2 and T3).

Running the flow
----------------

Every command runs from the repository's root. The Makefile sets
``PDK_ROOT=/opt/pdk`` and ``FLOW_HOME=/opt/orfs/flow`` unless the environment
already gives them.

==============================================  ==============================================
Command                                         Result
==============================================  ==============================================
``make tech``                                   cell lists derived from the kit, in ``build/tech``
``make synth LEVEL=L``                          synthesized netlist of one level
``make floorplan``, ``pdn``, ``gplace``,        one level (``LEVEL``, default ``hopacq_corr``)
``place``, ``scan``, ``cts``, ``groute``,       up to and including that stage
``route``, ``eco``, ``finish``, ``gds``
``make abstract``                               the placed partition's LEF and Liberty
``make views``                                  the routed partition's LEF and Liberty
``make place-all``                              both levels through placement, partition first
``make route-all``                              both levels to GDS, partition first
``make metal-eco``                              a metal-only change of the top on its final database,
                                                by the table in ``flow/eco`` (not run by ``signoff``)
``make handoff``                                hand-off views of the block in ``build/handoff``
``make kit-views``                              the platform's views against the kit's own
``make kit-views-trial KIT_TRIAL=T``            both levels on the kit's own views (see Kit views)
==============================================  ==============================================

A stage target builds every earlier stage that is out of date, synthesis and
the cell lists included, and at the top the partition's abstract or views. On
four threads the partition takes under a minute from its netlist to its final
database, and the top, with the partition's abstract and views, about two
minutes more.

The make variables that a run may set are:

==================  ========================================  ==============================================
Variable            Default                                   Use
==================  ========================================  ==============================================
``LEVEL``           ``hopacq_corr``                           level of the single-level targets
``THREADS``         4                                         threads of every tool
``BUILD_DIR``       ``build``                                 folder of the layout stages' results
``RC_TCL_LEVEL``    ``flow/tech/layer_rc_LEVEL.tcl``          wire RC of the level's estimates
``SDC_LEVEL``       ``constraints/LEVEL.flow.sdc``            constraints of the level's layout stages
``PLATFORM_DIR``    ``$FLOW_HOME/platforms/ihp-sg13g2``       kit views that layout reads (see Kit views)
``PDK_ROOT``        ``/opt/pdk``                              the kit's root
``FLOW_HOME``       ``/opt/orfs/flow``                        the installed flow platforms
==================  ========================================  ==============================================

``tools/tools.mk`` defines the tool commands as make variables, which
``tools/README.rst`` lists, and ``STAGE_HOOKS``, the folder of steps that use
the layout tool's own commands. Note that synthesis and the cell lists always
write under ``build/`` (``build/LEVEL/1_synth.v`` and ``build/tech``), whatever
``BUILD_DIR`` is. A run in another folder therefore needs the netlists copied
into it, as ``make kit-views-trial`` does.

Each stage has a stamp, ``BUILD_DIR/LEVEL/stamps/STAGE.sha``, that holds the
hash of the content of the stage's inputs: the previous database (the netlist
for the floorplan), the flow SDC, the Liberty files (and the LEF files for the
floorplan, which stores them in its database), the cell lists, the level's wire
RC, the stage scripts and the level's settings. The stamp is rewritten only
when that hash changes, so make follows content and not dates, and a copied
build folder stays up to date. The synthesized netlist has its own stamp over
the RTL, the functional SDC, the synthesis script, the cell lists,
``flow/tech/layer_rc.tcl`` and the tool's version. Each stage writes its log to
``BUILD_DIR/LEVEL/logs/STAGE.log``, and a stage that fails prints the last 30
lines of it.

Stages
------

Every stage script starts from ``flow/scripts/setup.tcl``, which sets the
thread count, sources the cell lists, the level's ``settings.tcl`` and the
measurement and report procedures, and reads the stage's Liberty files.
``flow/scripts/timing.tcl`` then reads the level's flow SDC and wire RC and
applies the cells that layout must not use. Up to scan stitching the stages
time the slow corner alone. From the clock tree on, ``flow/scripts/corners.tcl``
defines the slow and the fast corner and reads both corners' Liberty into one
session. At the top, the partition enters as its placement abstract up to scan
stitching and as its routed views from the clock tree on.

Each stage from the floorplan to the finish saves ``BUILD_DIR/LEVEL/STAGE.odb``
and the same layout as ``STAGE.def``, and writes ``reports/STAGE.rpt``, which
holds the stage's run time, the cell counts, the standard-cell area, the
utilization of the rows open to cells and the setup WNS and TNS of each clock
at the slow corner. From the clock tree on, the worst setup and hold slack at
each corner is appended.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 26 32

   * - Stage
     - Target
     - Reads
     - Saves
     - Further reports (``reports/``)
   * - ``1_synth``
     - ``synth``
     - RTL, functional SDC
     - ``1_synth.v``, ``1_synth.stages``, ``1_synth.stats``
     - ``logs/1_synth.results``, ``.cells``, ``.timing``
   * - ``2_floorplan``
     - ``floorplan``
     - ``1_synth.v``
     - ``2_floorplan.odb``
     -
   * - ``3_pdn``
     - ``pdn``
     - ``2_floorplan.odb``
     - ``3_pdn.odb``
     - ``3_pdn_VDD.rpt``, ``3_pdn_VSS.rpt`` when the grid check finds faults
   * - ``4_gplace``
     - ``gplace``
     - ``3_pdn.odb``
     - ``4_gplace.odb``
     -
   * - ``5_place``
     - ``place``
     - ``4_gplace.odb``
     - ``5_place.odb``
     - ``5_place_setup.rpt``, ``5_place_depth.rpt``, ``5_place.png``
   * - ``5s_scan``
     - ``scan``
     - ``5_place.odb``
     - ``5s_scan.odb``, ``scan/chains.txt``
     -
   * - ``6_cts``
     - ``cts``
     - ``5s_scan.odb``
     - ``6_cts.odb``
     - ``6_cts_skew.rpt``, ``6_cts_setup.rpt``, ``6_cts_hold.rpt``, ``6_cts_sram.rpt``
   * - ``7_groute``
     - ``groute``
     - ``6_cts.odb``
     - ``7_groute.odb``
     - ``7_groute_first.rpt``, ``7_groute_congestion.rpt``, ``7_groute_antenna.rpt``, ``7_groute_setup.rpt``
   * - ``8_droute``
     - ``route``
     - ``7_groute.odb``
     - ``8_droute.odb``, ``8_droute.spef``
     - ``8_droute_drc.rpt``, ``8_droute_check.rpt``, ``8_droute_antenna.rpt``, ``8_droute_route.rpt``, ``8_droute_setup.rpt``, ``8_droute_hold.rpt``
   * - ``8_eco``
     - ``eco``
     - ``8_droute.odb``
     - ``8_eco.odb``, ``8_eco.spef``
     - reports of the same names as ``8_droute``'s, with the prefix ``8_eco``
   * - ``9_finish``
     - ``finish``
     - ``8_eco.odb``
     - ``9_finish.odb``, ``9_finish.v``, ``9_finish.spef``
     - ``9_finish_setup.rpt``, ``9_finish_hold.rpt``, ``9_finish_skew.rpt``
   * - ``10_metal_eco`` (top, on demand)
     - ``metal-eco``
     - ``9_finish.odb``, ``flow/eco/rt_queue.tcl``
     - ``10_metal_eco.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - ``10_metal_eco_table.txt`` (the change's connections), ``10_metal_eco_nets.txt``, ``10_metal_eco_paths.txt``, and the route reports of ``8_droute``
   * - abstract
     - ``abstract``
     - partition's ``5_place.odb``
     - ``abstract/hopacq_corr.lef``, ``abstract/hopacq_corr_CORNER.lib``
     - ``logs/abstract_CORNER.log``
   * - views
     - ``views``, ``views-LEVEL``
     - the level's final database and SPEF (``9_finish``)
     - ``views/LEVEL.lef``, ``views/LEVEL_CORNER.lib``
     - ``logs/views_CORNER.log``
   * - GDS
     - ``gds``
     - ``9_finish.def``
     - ``9_finish.gds``
     - ``logs/gds.log``
   * - hand-off
     - ``handoff``
     - both levels' final files and views
     - ``build/handoff``
     - ``SHA256SUMS``

The setup and hold reports list the 20 worst endpoints. The skew reports give
the clock skew for setup and for hold.

Synthesis
~~~~~~~~~

Each level is synthesized alone from its RTL, listed in ``design.json`` for the
top and ``designs/hopacq_corr.json`` for the partition. Synthesis reads the
slow-corner Liberty of the standard cells and of the level's SRAMs, the
technology, cell and SRAM LEF for its wire estimates, the rules-derived wire RC
of ``flow/tech/layer_rc.tcl``, the synthesis exclusion list and tie cells of
``build/tech``, and the functional SDC. At the top, ``hopacq_corr`` is a black
box whose four instances stay. Registers keep their RTL names and polarity for
equivalence and for the sign-off RTL check. ``build/LEVEL/1_synth.stats`` gives
the cell count, mean cell area, register count and run time, and
``make cell-count`` prints them for both levels. ``tools/README.rst`` gives the
synthesis script and its options.

Floorplan
~~~~~~~~~

``flow/scripts/2_floorplan.tcl`` reads the LEF files and the netlist and links
the design. The level's ``floorplan.tcl`` sets the die and core, and rows of
``CoreSite`` fill the core. Routing tracks on Metal1 to Metal5 are made on the
cells' grid (0.48 um in x, 0.42 um in y). TopMetal1's tracks are 3.28 um
apart, the kit's own pitch for its 1.64 um width and spacing, because on the
platform's 2.28 um a wire blocks the next track and global routing counted
two tracks for each wire (trial J of R10). TopMetal2 takes the pitch and
offset of the technology LEF. The level's ``macros.tcl`` places the
SRAMs (and at the top the four partitions), each with a halo, which is a hard
blockage with the rows under it cut to whole sites. The top's ``blockages.tcl``
adds the fuse-bank keep-out and the soft blockages of the channels between the
partitions, and ``pins.tcl`` places the ports.

Every plain flip-flop is then swapped for the scan flop ``sg13g2_sdfrbpq_1``,
with its scan data looped to its own output and its scan enable on
``scan_en``. The swap happens here because scan replacement crashes on this kit
once the power grid exists. A flop whose inverted output was used gets an
inverter. Tie cells are inserted and the signal routing layers set.

Power grid
~~~~~~~~~~

``3_pdn.tcl`` sources the level's ``pdn.tcl``, builds the grid and checks the
connectivity of each rail. Both levels connect the cells' and SRAMs' supply
pins (``VDD``, ``VDDARRAY!``, ``VSS`` and their variants) to ``VDD`` and
``VSS``. The partition has Metal1 rails and TopMetal1 stripes, with its supply
pins on TopMetal1. The top adds TopMetal2 straps across the whole die, which
land on the partitions' TopMetal1 pins. The SRAMs get Metal5 stripes over their
Metal4 pins, except the partition's turned history banks, which TopMetal1
reaches with stacked vias.

Global and detailed placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``4_gplace.tcl`` runs timing-driven global placement at the level's
``place_density``; the partition's 0.75 keeps each correlator lane within some
700 um, where 0.65 spread it over 850 um and its products lost up to 0.8 ns to
wire (run R16, trial T11). ``5_place.tcl`` gives every tie-cell load its own tie cell,
buffers the ports, sources the level's ``placement.tcl`` where it has one, and
legalizes. The top's moves the last butterfly's output registers from the
channel between the reorder RAMs to the north side of the upper RAM, because
detailed routing took their inputs round the RAMs where global routing had
crossed the upper one (run R14). ``spares.tcl`` then inserts the spare
clusters that the specification describes (Spare cells), with the mix, grid
pitch, reach and keep-out boxes of the level's ``settings.tcl``. Each cluster
is fixed on free sites and marked dont_touch with its tie cells and nets, so
no later repair or legalization moves, sizes or removes it, and
``reports/spares.txt`` lists the clusters. The stage then repairs slew,
capacitance and fanout. That repair gives each constant input its own tie
cell, some 150 at each SRAM's test and mask pins, so ``ties.tcl`` then lets the
pins of one macro that one level holds share a tie cell in runs of up to
``macro_tie_fanout`` pins along the macro's edge, keeps the cell at the middle
pin of each run and marks its net dont_touch, since every later repair would
split it again (run R16, trial T2: over 900 of the partition's tie cells go, a
point of its utilization). Each stretch of neighbouring pins is held by two
cells, one on every other pin, because where neighbouring pins shared a net the
router closed rings of wire between them (trials T8 and T9). Setup is then
repaired on ideal clocks, and the stage legalizes. ``5_place_setup.rpt`` and ``5_place_depth.rpt`` (a
histogram of logic depth without buffers and inverters) show the paths that the
RTL has to mend. ``make place`` also draws ``reports/5_place.png``.

Scan stitching
~~~~~~~~~~~~~~

``5s_scan.tcl`` groups the scan flops by the clock port behind them, cuts each
clock's flops into strips of equal count along x and walks each strip in an even
number of columns, so both ends of a chain lie at the south edge where the scan
ports are. Spare flops are left out. The order is then cut into ``scan_chains`` chains of equal length. A
synchronizer's first stage never drives a scan output, a long hop gets a buffer
beside its driver, and a lockup latch (``scan_lockup_cell``) goes where a chain
passes from one clock to another. The tie-off logic that fed the scan outputs is
removed, and the scan inputs are buffered. ``scan/chains.txt`` lists every
chain, position, instance and clock, and is read by the scan chain and scan
shift checks. At the top, the stage first copies the antenna values of the
partition's routed LEF onto its master, so that later antenna repair sees the
wire and gate area behind each partition pin.

Clock tree
~~~~~~~~~~

``6_cts.tcl`` builds the tree from the clock-tree buffers of the cell lists,
with the level's cluster size and skew bound and its root buffer
(``cts_root_buffer``, else the largest clock-tree buffer), and buffers any clock
gate output that the tree left without one. The partition's flow SDC sets a
transition of 0.16 ns on the clock paths, which the tree builder takes as its
aim at the leaves within twice the libraries' own pace (123 ps in place of
84 ps), so that smaller buffers drive the leaves (run R16, trial T8: the
tree's buffers drew 2.8 mW in place of 3.4 mW at the workload). Each SRAM
clock pin is then hung higher up the tree, one buffer level a round for up to
``macro_clock_rounds`` rounds, until it leads the mean clock arrival at its
wrapper's registers by the least lead of ``flow/LEVEL/macro_clocks.txt`` plus
``macro_clock_aim`` and the read data that it launches meet
``setup_margin_cts`` at the slow corner. A net that is full under the fanout
limit is passed on the way up, and a level is taken only where the lead stays
within the schedule's bound. Where the way up is full up to a net that leads
too far, the pin goes to the nearest net of the ungated tree that has room and
arrives at least ``macro_clock_step`` earlier, within the schedule (run R16,
trial T2: two banks stopped at a lead of 0.39 ns, their level-1 net full and the
root net 1.26 ns ahead). Read data leaves a macro up to 5.6 ns after its clock
at the slow corner, while its address, data and enables have time to spare.
The SDC is read again with propagated clocks, so the port budgets count from
the mean arrival of the built tree. Repair follows at both corners: slew,
capacitance and fanout, then setup to ``setup_margin_cts`` and hold to
``hold_margin``. A stage that the level's ``repair_util_limit`` names stops
adding area in setup repair where the standard cells fill that share of the
rows (the repair's own limit counts macros over the core area, and
``repair_utilization_cap`` in ``measure.tcl`` converts); the partition's clock
tree stage stops at 63.0%, since repaired without a limit it sized some 4,500
cells up and added 4 points, most of them on paths that met, and the ends
that it leaves are sized alone after global route (run R16, trial T7). A stage
that the level's ``setup_repair_mode`` names repairs setup through the layout
tool's ``setup_repair`` hook instead (``tools/``): ``failing_paths`` sizes and
buffers only the cells of failing paths, and ``to_margin`` takes every end to
the margin with area priced low. Input buffers that repair took out are put
back.
``6_cts_sram.rpt`` gives each macro's worst read, write and hold slack.

Global route
~~~~~~~~~~~~

``7_groute.tcl`` puts an antenna diode beside every input pin of the SRAMs and
partitions in ``antenna_blocks``, because the router's antenna check counts
less of the lower wire into such a pin than sign-off's does. The level's layer
adjustments reduce the routing capacity, and a first global route is timed
before any repair (``7_groute_first.rpt``). Repair on the global routes then
works to ``setup_margin_groute``, and hold repair keeps that setup margin,
since no later stage gives setup slack back. This is the flow's last repair
before the ECO stage. Antennas are repaired with diodes at ``antenna_margin``
percent, and ``7_groute_antenna.rpt`` lists what is left.

Detailed route
~~~~~~~~~~~~~~

``8_droute.tcl`` places fill (``fill_cells``, without decap cells, which break
the kit's rule M1.b), routes globally and in detail, and runs up to
``antenna_rounds`` rounds of diode insertion and rerouting for nets still over
their antenna ratio. It repairs no timing. The routed database is checked by
the router's design rule check (``8_droute_check.rpt``), the antenna check and
a check that every net is routed. ``8_droute_route.rpt`` gives the three counts
and the wiring faults of the ``route_checks`` hook (see ``tools/README.rst``).
The stage then extracts the layout with OpenRCX, writes ``8_droute.spef`` and
times it.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

``8_eco.tcl`` runs extraction, timing at every corner and mode, and repair of
what is left with legal placement and incremental routing. The extraction is
read at each corner with sign-off's capacitance scaling (1.12 at the slow
corner, 0.88 at the fast one, through the SPEF's capacitance unit), so the
margins hold only what else differs from sign-off. It reads
``8_droute.odb`` and saves ``8_eco.odb``, which ``9_finish`` reads. A database
with nothing to repair is passed on unchanged. Its settings are
``setup_margin_eco``, ``hold_margin_eco`` and ``eco_rounds``.

Setup ends that the rounds leave under the margin at the slow corner then take
useful skew, where the level's ``skew_depth`` is above zero: the register at
such an end is clocked later through buffers of the cell ``skew_buffer`` put
ahead of its clock pin, one at a time and at most ``skew_depth`` of them, while
its end stays under the margin. A buffer stays only where, timed with it in
place, the paths that the register starts keep the setup margin at the slow
corner and its data pins keep the hold margin at the fast corner; otherwise it
is taken out again. The touched nets are then routed incrementally as in a
repair round, and ``8_eco.rpt`` lists each register, its buffers and the slacks
timed before routing. The partition's rounds stop short on lane 0's products,
whose paths from the sample taps have about 0.19 ns of clock skew against them;
the top takes no useful skew. The buffers lengthen the partition's longest
clock path inside, which its timing views give the top as
``max_clock_tree_path``.

Finish
~~~~~~

``9_finish.tcl`` connects the supplies once more and saves ``9_finish.odb``. It
writes the netlist without fill (``9_finish.v``), extracts the layout with
OpenRCX into ``9_finish.spef`` and times it at both corners with the same
scaling (``9_finish_slow.spef``, ``9_finish_fast.spef``). Sign-off reads
the final DEF and GDS, and the equivalence proof and the scan shift simulation
read the netlist.

Checks of the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing stages count router violations, antenna nets and unrouted nets, and
the finish stage times the layout, but no stage stops on what it finds.
``make routed-layout`` (``scripts/routed_layout.py``) reads these reports of
both levels and fails on any such fault that ``signoff/pending`` does not list.
The route counts come from the last stage that routes, which is ``8_eco``, or a
metal-only change where that is the level's final stage. The ECO stage's checks
cover the whole layout that the finish stage saves, so ``8_droute``'s are not
read. The slack is the flow's own, under the flow SDC, from the final stage's
table of slack at each corner.

======================  ========================================================
Pending key             Fails on
======================  ========================================================
``route_drc.L``         a router violation (``8_eco_check.rpt``)
``route_antenna.L``     a net over its antenna ratio
``route_open.L``        a net without wire, or a wiring fault of the
                        ``route_checks`` hook
``route_setup.L.C``     negative setup slack at corner ``C`` (``slow``, ``fast``)
``route_hold.L.C``      negative hold slack at corner ``C``
======================  ========================================================

``L`` is the level. The check also fails when a report or its corner table is
missing, when a line cannot be parsed, when the check report lists another
number of violations than the route report counts, and when the worst endpoint
of the setup or hold report differs from the corner table by more than the
report's 10 ps rounding. A pending key that starts with ``route_`` must name an
item above, and a listed item that passes is a fault of the list. The result
goes to ``build/checks/routed/routed_layout.txt``. ``make test-routed-layout``
runs the check on spoiled copies of both levels' reports.

Views
~~~~~

The abstract and the views are written one corner a session, from a copy of the
flow SDC without ``set_driving_cell``, because the timing model would otherwise
count the driving cell of the clock port into every arc. The slow session also
writes the LEF abstract, which obstructs each used layer over the whole die,
and then cuts every obstruction back around the layout's routing blockages, so
that the top's keep-out stays free in its abstract. The partition's abstract (``make abstract``) comes
from its placed database with estimated wires and serves the top from floorplan
to scan stitching. The partition's views (``make views``) come from its final
database and SPEF and serve the top's later stages and its GDS. The top's views
are hand-off views. Each session reads the cells' and SRAMs' Liberty of its own
corner: ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` for the
cells, and ``fast_1p32V_m55C`` in place of the last for the SRAMs.

``make gds`` merges the final DEF with the cells' and SRAMs' GDS (and at the
top the partition's GDS) in KLayout, by ``flow/scripts/gds.py``. Every cell,
standard cells included, takes its layout from the GDS files, a cell without
layout fails the merge, and the file carries no time stamps.

Hand-off
~~~~~~~~

``make handoff`` collects the top's GDS, LEF and Liberty at three corners, the
netlists of both levels in one file, the SPEF of each level and the SDC of each
mode in ``build/handoff``, with ``SHA256SUMS``. The integration notes describe
these views and ``make check-views``, which compares them with the final
layout.

Settings
--------

The settings of a level live in ``flow/LEVEL/``. ``settings.tcl`` holds the
values that the stage scripts read, grouped by stage. The other files hold the
commands of one step each.

=================  ==================  ================================================
File               Read by             Content
=================  ==================  ================================================
``settings.tcl``   every stage         values by stage, with their derivation
``floorplan.tcl``  ``2_floorplan``     die and core
``macros.tcl``     ``2_floorplan``     SRAM (and partition) placement and halos
``blockages.tcl``  ``2_floorplan``     keep-out and channel blockages (top only)
``pins.tcl``       ``2_floorplan``     port placement
``pdn.tcl``        ``3_pdn``           supply connections and grids
=================  ==================  ================================================

The floorplan's stamp covers every file of the folder except ``pdn.tcl``, the
power grid's covers ``pdn.tcl`` and ``settings.tcl``, and every later stage's
covers ``settings.tcl``. A change of settings therefore reruns the flow from
the first stage that reads the file.

The values that the stage scripts read are:

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 18 28

   * - Stage
     - Setting
     - ``hopacq_corr``
     - ``hopacq``
     - Use
   * - floorplan
     - ``die_width``, ``core_margin``, ``macro_halo``, ``pin_layers``
     - in the file
     - in the file
     - outline, halo around each SRAM, port layers
   * - floorplan
     - ``bank_spacing``, ``pin_cluster``
     - in the file
     - -
     - history bank columns, port cluster
   * - floorplan
     - ``strip_height``, ``partition_spacing``, ``partition_halo``, ``cluster_gap``,
       ``sram_spacing``, ``north_strip``, ``south_pin_gap``, ``reorder_height``,
       ``reorder_channel_halo``, ``keepout``, ``keepout_layers``
     - -
     - in the file
     - SRAM strip, partition row and channels, SRAM rows, fuse-bank keep-out
   * - floorplan, routing
     - ``route_layers``
     - Metal2 to Metal5
     - Metal2 to TopMetal1
     - signal routing layers
   * - global placement
     - ``place_density``
     - 0.75
     - 0.60
     - target density
   * - scan
     - ``scan_chains``
     - 8
     - 8
     - chains per level
   * - scan
     - ``scan_column_width``, ``scan_hop_length``
     - 40 um, 60 um
     - 40 um, 60 um
     - column width of the walk, longest hop without a buffer
   * - scan
     - ``scan_lockup_cell``, ``port_buffer``
     - ``sg13g2_dllrq_1``, ``sg13g2_buf_2``
     - ``sg13g2_dllrq_1``, ``sg13g2_buf_2``
     - lockup latch, buffer at ports and hops
   * - scan
     - ``scan_sync_first``
     - ``u_rst*.stage[0]``
     - ``u_rst*.stage[0]``
     - first stages of the reset synchronizers, kept off chain ends
   * - placement
     - ``spare_pitch``, ``spare_keep_radius``, ``spare_reach``
     - 200, 100, 140 um
     - 200, 100, 140 um
     - spare grid, grid points kept near logic, reach of a cluster
   * - placement
     - ``spare_area_foot``, ``spare_keepouts``
     - 0 um, none
     - 200 um, the reorder RAM pair
     - soft-blocked rows counted as logic, boxes kept clear of clusters
   * - placement
     - ``macro_tie_fanout``
     - 8
     - 8
     - macro pins that one tie cell holds
   * - clock tree
     - ``cts_cluster_size``, ``cts_max_skew``, ``macro_clock_aim``, ``macro_clock_rounds``, ``macro_clock_step``
     - 8, 0.08 ns, 0.1 ns, 6, 0.05 ns
     - 8, 0.15 ns, 0.1 ns, 6, 0.05 ns
     - sinks per buffer, skew bound, SRAM clock advance, least advance off the pin's branch
   * - clock tree
     - ``cts_root_only``, ``cts_root_buffer``
     - ``sg13g2_buf_16``, ``sg13g2_buf_8``
     - ``sg13g2_buf_16``, none (the largest tree buffer, ``sg13g2_buf_16``)
     - buffers kept out of the tree's lower levels, root buffer
   * - clock tree
     - ``repair_util_limit``
     - clock tree stage 63.0%
     - none
     - utilization at which a stage's setup repair stops adding area
   * - clock tree, global route
     - ``setup_margin_cts``, ``setup_margin_groute``, ``hold_margin``
     - 0.1, 0.05, 0.1 ns
     - 0.1, 0.05, 0.1 ns
     - repair margins
   * - clock tree to ECO
     - ``setup_repair_mode``
     - global route ``failing_paths``, ECO ``to_margin``
     - none
     - stages repaired through the layout tool's hook
   * - clock tree to ECO
     - ``cap_margin``, ``slew_margin``
     - 20%, 10%
     - 20%, 10%
     - room under the capacitance and slew limits
   * - global route to ECO
     - ``route_adjustments``
     - Metal2 0.5, Metal3 0.4, Metal4 and Metal5 0.15
     - as the partition, TopMetal1 0
     - capacity taken off each layer
   * - global route to ECO
     - ``antenna_diode``, ``antenna_margin``, ``antenna_blocks``
     - ``sg13g2_antennanp``, 10%, the SRAMs
     - ``sg13g2_antennanp``, 10%, the SRAMs and ``hopacq_corr``
     - antenna repair, macros whose inputs get a diode
   * - detailed route, ECO
     - ``antenna_rounds``, ``fill_cells``
     - 3, ``sg13g2_fill_1`` to ``_8``
     - 3, ``sg13g2_fill_1`` to ``_8``
     - rounds of antenna repair, fill
   * - ECO
     - ``setup_margin_eco``, ``hold_margin_eco``, ``eco_rounds``
     - 0.03 ns, 0.03 ns, 2
     - 0.03 ns, 0.03 ns, 2
     - ends repaired after routing, at sign-off's corner scaling, rounds
   * - ECO
     - ``skew_depth``, ``skew_buffer``
     - 2, ``sg13g2_buf_1``
     - none (0)
     - useful skew: most buffers ahead of a clock pin, their cell
   * - checks
     - ``util_target``, ``util_growth``, ``fe_channel``
     - 62%, 6 points
     - 30 um (``fe_channel``)
     - read by the floorplan check only

Constraints
~~~~~~~~~~~

``constraints/`` holds three SDC files for each level. ``LEVEL.flow.sdc`` is
read by every layout stage, the abstract and the views. ``LEVEL.func.sdc`` is
read by synthesis, sign-off's functional mode and the project's own timing
checks, and ``LEVEL.shift.sdc`` by sign-off's shift mode and the flat timing
check. The top's functional and shift SDC are also hand-off views. The flow SDC
has the functional periods and port budgets, which are the tightest, leaves
``scan_en`` free so that the shift paths are timed and the enable gets a buffer
tree, and holds ``scan_mode`` at 0. The top's flow SDC also limits slew to
1.2 ns, below the kit's 2.5 ns, so that repair keeps weak gates off long band
wires, whose delay would otherwise follow the spread of their wire
capacitance between global routes and extraction. The scan enable arrives a fifth
of a core cycle after the clock at the top and that plus 0.9 ns at a partition's
pin, which stands for the top's tree. Every path between ``clk_core`` and
``clk_ctrl`` takes the 0.25 ns pin skew of the integration notes on top of its
uncertainty, in the flow SDC as in sign-off's. The port budgets count from the mean clock
arrival at the registers through the sign-off command's SDC procedure, so every
session that reads an SDC must reach ``/opt/signoff``.

Technology set-up
-----------------

``flow/tech/tech.mk`` names the kit's folders, the SRAM kinds of each level
(``SRAMS_hopacq``, ``SRAMS_hopacq_corr``) and the stamp procedure
``input_stamp``, and derives the cell lists. ``flow/flow.mk`` names the views
that layout reads, which are described under Kit views below.

Cell lists
~~~~~~~~~~

``make tech`` runs ``flow/tech/cells.tcl`` on the kit's typical-corner Liberty,
the kit's cell LEF, ``flow/tech/layer_rc.tcl`` and the kit's two exclusion
lists (``synth_exclude.cells`` and ``pnr_exclude.cells``). It writes into
``build/tech``:

==========================  ====================================================
File                        Content
==========================  ====================================================
``dont_use.txt``            cells that layout never uses
``dont_use_synth.txt``      those, scan flops and delay cells, for synthesis
``dont_use.report``         every excluded cell with its reason
``cts_cells.txt``           clock-tree buffers and inverters, by input capacitance
``hold_cells.txt``          delay cells for hold repair
``tie_cells.txt``           tie-high and tie-low cell and pin
``cells.tcl``               the lists as Tcl variables for the stage scripts
``*.report``                the figures behind each choice
==========================  ====================================================

A cell is excluded when its Liberty marks it ``dont_use``, when the cell LEF has
no layout for it, when it is a latch or has a three-state output, or when a kit
list names it. Buffers and inverters are found by their function. A buffer at
least 1.5 times slower than the fastest at 0.1 ns input slew and 0.01 pF is a
hold cell. A clock-tree cell must drive the kit's fanout limit of 8 within the
0.150 ns clock slew limit both at a leaf (eight scan flop clock pins and 90 um
of wire) and one level up (eight of its own inputs and 250 um of wire), and
the clock-tree buffer with the largest input capacitance is the root buffer.
Hold cells are never clock-tree cells. The script stops when it finds
no clock-tree, hold or excluded cell, or not exactly one tie-high and one
tie-low cell.

Layer RC
~~~~~~~~

``flow/tech/layer_rc.tcl`` holds the resistance and capacitance per um of a
minimum-width wire on each routing layer, the resistance of each via and the
wire RC of unrouted nets. ``make layer-rc`` rewrites it by
``flow/tech/derive_rc.tcl`` from the kit's nominal OpenRCX rules
(``libs.tech/librelane/openrcx/ihp-sg13g2.nom.magic.rules``), the kit's
technology LEF and its typical ITF stack for the vias. The capacitance is that
of a wire between the neighbouring layers with a neighbour two tracks away on
each side, coupling counted to ground. Unrouted nets take Metal3 horizontally
and Metal2 vertically. Synthesis and the cell lists read this file.

The layout stages read each level's own file, ``layer_rc_hopacq_corr.tcl`` and
``layer_rc_hopacq.tcl`` (make variables ``RC_TCL_hopacq_corr`` and
``RC_TCL_hopacq``). Their capacitance on the signal layers is fitted to the
OpenRCX extraction of the level's routed databases (where a layer's fit moved
between two layouts, the mean of the two), and their resistance is that of
``layer_rc.tcl``. ``make rc-correlation`` extracts both routed levels,
writes each net's drawn wire per layer, and runs ``scripts/rc_fit.py``, which
fits one capacitance per layer by least squares over the nets, compares the
estimate with it (at most 5% on every layer with more than 1% of the wire) and
proposes values for the layer files. The values are entered by hand, and the
file's comment names the run they come from.

Kit views
---------

Layout reads the technology LEF, the standard cells' LEF, Liberty and GDS, the
GDS layer map and the extraction rules from the installed flow platform
(``PLATFORM_DIR``, by default ``$FLOW_HOME/platforms/ihp-sg13g2``). The SRAM
views and every other file come from the kit's own folders under
``$PDK_ROOT/ihp-sg13g2``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Read by layout from
     - Read elsewhere from the kit's own folders
   * - technology LEF
     - ``PLATFORM_DIR/lef/sg13g2_tech.lef``
     - ``libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef`` by synthesis,
       ``make layer-rc`` and ``make check-views``
   * - cell LEF
     - ``PLATFORM_DIR/lef/sg13g2_stdcell.lef``
     - ``libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef`` by synthesis, the
       cell lists and ``make check-views``
   * - cell Liberty
     - ``PLATFORM_DIR/lib/sg13g2_stdcell_CORNER.lib`` at ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - ``libs.ref/sg13g2_stdcell/lib/`` at the slow corner by synthesis, the
       typical corner by the cell lists, each corner by ``make check-views``
   * - cell GDS
     - ``PLATFORM_DIR/gds/sg13g2_stdcell.gds``
     -
   * - GDS layer map
     - ``PLATFORM_DIR/sg13g2.map``
     -
   * - extraction rules
     - ``PLATFORM_DIR/rcx_patterns.rules``, a link to ``IHP_rcx_patterns.rules``
     - ``libs.tech/librelane/openrcx/ihp-sg13g2.nom.magic.rules`` and
       ``libs.tech/parasitics/itf/sg13g2_typ.itf`` by ``make layer-rc``
   * - SRAM LEF, Liberty, GDS
     - ``libs.ref/sg13g2_sram/{lef,lib,gds}/``, Liberty at ``slow_1p08V_125C``,
       ``typ_1p20V_25C`` and ``fast_1p32V_m55C``
     - the same files by synthesis, and by sign-off except the 64x64 SRAM's
       LEF and Liberty
   * - cell and SRAM Verilog models
     - -
     - ``libs.ref/sg13g2_stdcell/verilog/``, ``libs.ref/sg13g2_sram/verilog/``
       by the scan shift simulation
   * - cell exclusion lists
     - -
     - ``libs.tech/librelane/sg13g2_stdcell/`` by the cell lists

Comparison with the kit's own files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make kit-views`` pairs every file that layout reads from the platform with
the kit's own file of the same view, and the platform's copy of the 64x64 SRAM
views, which sign-off reads, with the kit's files that layout reads. The pairs
are listed in ``scripts/kit_views.mk``, and every platform file among the
flow's inputs must have one. ``scripts/compare_kit_views.py`` compares each pair
byte for byte and, where they differ, after normalization: LEF by section and
statement without comments, spacing or number format, Liberty by cell, pin,
timing arc and table with Boolean expressions compared as expressions, GDS by
cell, layer and shape, and other text line by line. The report goes to
``build/checks/kit_views/kit_views.txt``. The check fails when a file is
missing or cannot be read, when a platform file that the flow reads has no
pair, or when either file of a pair has changed since the checksums recorded in
``flow/tech/kit_views.txt``. After a reviewed change of the kit or the platform,
``make kit-views-record`` rewrites that record, and this section must then be
read again. ``make test-kit-views`` runs the check on copies of the files with
one removed, altered, truncated or left without a pair, and passes only if each
of those runs fails.

``make kit-views`` was run on 2026-12-24 on this machine's kit and platform. It
passed, and found:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pair
     - Finding
   * - cell GDS, GDS layer map, extraction rules
     - byte-equal
   * - technology LEF
     - The same 19 layers, 70 vias and 6 via rules. The platform's file adds
       ``WIREEXTENSION 0.1`` on Metal2, sets the TopMetal1 pitch to 2.28 um
       where the kit's has 3.28 um (its width of 1.64 um and spacing of 1.64
       um), and has no width-dependent spacing table on TopMetal2. Its via
       rules from Metal5 to TopMetal1 and from TopMetal1 to TopMetal2 are named
       ``viagen56`` and ``viagen67`` (``viaTop1Array`` and ``viaTop2Array`` in
       the kit's), with enclosures of 0 um on Metal5 and 0.61 um on TopMetal1
       (kit 0.1 um and 0.42 um) and 0.55 um on TopMetal2 (kit 0.5 um). The
       rest differs in comments only.
   * - cell LEF
     - The same 84 cells and ``CoreSite``. Only ``BUSBITCHARS`` differs
       (``<>`` in the platform's, ``[]`` in the kit's), and no cell has a bus
       pin.
   * - cell Liberty, three corners
     - The platform's is revision 0.1.3 of June 2025 and the kit's revision
       0.1.4 of November 2025, with the same 84 cells. The kit's gives each
       input a rise and fall capacitance range (195 and 199 pins) where the
       platform's range is a single value, for example 0.00256 pF against
       0.00238 to 0.00269 pF on ``sg13g2_a21o_1`` pin A1 at the slow corner.
       Delay tables differ in 94 of 511 by at most 0.3% and transition tables
       in 94 of 511 by at most 0.7%. Constraint tables differ in 13, 9 and 4 of
       177 at the slow, typical and fast corner, by up to 11.5%, 21.7% and
       5.1%, on the recovery, removal and hold checks of the reset flops. About
       a fifth of the power tables differ. The kit's adds ``sdf_edges`` to 150
       arcs and renames 48 footprints, and writes some functions and conditions
       differently with the same meaning.
   * - 64x64 SRAM LEF
     - byte-equal
   * - 64x64 SRAM Liberty, three corners
     - One attribute differs: ``max_capacitance`` of ``A_DOUT`` is the string
       ``"6.4e-14"`` in the platform's and 0.064 pF in the kit's.
   * - 64x64 SRAM GDS
     - The kit's adds one box over the whole macro on layer 189/4, the layer
       that the map gives for the die area, and zeroes the header's dates.
       Every other shape and instance is the same.

Why the platform's views are used
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the layout and reads its DEF with the platform's files. The
scripts that the sign-off command wrote in the recorded final runs of R7 read
the platform's technology LEF, cell LEF and cell Liberty at every corner, the
platform's LEF of the 64x64 SRAM and a copy of its Liberty. Layout reads the
same standard-cell files, so it repairs timing on the tables that sign-off
times with and routes on the tracks and via rules of the technology that
sign-off reads. The differences above are the ones that would move the layout
otherwise. The kit's Liberty is a later revision with other pin capacitance and
reset-flop constraints, and the kit's technology LEF gives TopMetal1, on which
the top routes signals, about 30% fewer tracks. Since R11 the layout lays
TopMetal1's tracks at the kit's pitch, so that difference is gone.

``make kit-views-trial`` shows how far. It builds both levels once more in
``BUILD_DIR/kit_trial_KIT_TRIAL`` from the netlists in ``build/``, on a copy of
the platform in which the two LEF files (``KIT_TRIAL=lef``), or those and the
three cell Liberty files (``KIT_TRIAL=all``), are the kit's. ``KIT_TRIAL=none``
builds on the platform's files unchanged. The three were run on 2026-12-24 on
the stage scripts and settings of commit ``545102a``, from R7's netlists, with
``THREADS=4``. Every run routed both levels with no router violation, antenna
net, unrouted net or wiring fault. The figures are the flow's own, at the slow
corner for setup and the fast corner for hold, at the final database:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Files
     - Level
     - Setup WNS
     - Hold WNS
     - Cell area
     - TopMetal1 tracks (x, y)
   * - platform's
     - partition
     - +0.303 ns
     - +0.079 ns
     - 409,300 um²
     - -
   * - kit's LEF
     - partition
     - +0.329 ns
     - +0.086 ns
     - 409,301 um²
     - -
   * - kit's LEF and Liberty
     - partition
     - +0.254 ns
     - +0.092 ns
     - 413,255 um²
     - -
   * - platform's
     - top
     - +0.460 ns
     - +0.076 ns
     - 786,709 um²
     - 1,473, 912
   * - kit's LEF
     - top
     - +0.406 ns
     - +0.055 ns
     - 824,808 um²
     - 1,024, 634
   * - kit's LEF and Liberty
     - top
     - -0.012 ns
     - +0.029 ns
     - 813,517 um²
     - 1,024, 634

On the platform's files the ECO stage found nothing to repair at either level.
On the kit's LEF the top left detailed routing at -0.720 ns setup and -0.064 ns
hold, and the ECO stage needed one round to close it. The top then held 3,479
more buffers and inverters than on the platform's files. With the kit's Liberty
as well, the partition needed 145 more buffers and inverters, and the top still
missed setup by 12 ps after two ECO rounds. The platform's files are therefore
kept, and ``make kit-views`` tells when either side changes.

Three points follow from where the files are read. Synthesis times on the kit's
revision of the cell Liberty and layout on the platform's, which differ in
delay by at most 0.3%. The cell lists are derived from the kit's typical
Liberty and cell LEF, and the same script on the platform's two files gave the
same lists (run on 2026-12-24). Layout reads the kit's 64x64 SRAM Liberty, with
its output load limit of 0.064 pF, where sign-off reads the platform's.

Adding a level
--------------

A new partition ``NAME`` is added beside ``hopacq_corr``, which serves as the
pattern for every file below.

================================================  ==============================================
File                                              Addition
================================================  ==============================================
``rtl/``, ``designs/NAME.json``                   the RTL and its file list, ``top`` set to NAME
``constraints/NAME.flow.sdc``, ``.func.sdc``,     the layout, functional and shift constraints
``.shift.sdc``
``flow/NAME/settings.tcl``                        every setting of the table above
``flow/NAME/floorplan.tcl``, ``macros.tcl``,      outline, macro placement, ports and grid
``pins.tcl``, ``pdn.tcl``
``flow/tech/layer_rc_NAME.tcl``                   a copy of ``layer_rc.tcl`` until a routed
                                                  database can be fitted
``flow/tech/tech.mk``                             ``SRAMS_NAME``, the level's SRAM kinds
``flow/flow.mk``                                  the level's make variables and rules (below)
``tools/tools.mk``                                ``design_json_NAME``, ``blackboxes_NAME``, NAME
                                                  in the synthesis rules' level list, NAME in
                                                  ``blackboxes_hopacq``
``flow/hopacq/macros.tcl``, ``pdn.tcl``,          the new macro at the top, its grid, and NAME in
``settings.tcl``                                  ``antenna_blocks``, with ``floorplan.tcl``,
                                                  ``blockages.tcl`` and ``pins.tcl`` where the
                                                  partitions shape them
``signoff/NAME.toml``, ``signoff/hopacq.toml``    the level's sign-off configuration, and a
                                                  ``[[macro]]`` entry for it at the top
================================================  ==============================================

The edit of ``tools/tools.mk`` is a commit of its own, since that folder holds
everything that names the tools. The level's sign-off configuration includes a
limits file of its own.

In ``flow/flow.mk`` the level needs these additions:

- NAME in ``LEVELS``, so that ``level_rules``, ``backend_rules``,
  ``scan_shift_rules`` and ``view_rules`` are made for it.
- ``RC_TCL_NAME``, ``SDC_NAME``, ``LEFS_NAME``, ``LIBS_NAME``,
  ``LIBS_slow_NAME``, ``LIBS_fast_NAME``, ``GDS_NAME``, ``LEFS_final_NAME``,
  ``BLOCK_LEFS_NAME`` (empty), ``view_libs_NAME``, ``SCAN_MODELS_NAME`` and
  ``SCAN_CHAINS_NAME``.
- Its SRAM kinds in ``LAYOUT_SRAMS``, which collects the SRAM LEF and Liberty.
- A copy of the partition abstract's rules for NAME, since ``ABSTRACT`` and the
  abstract stamps name ``hopacq_corr``.
- At the top, NAME's abstract LEF and slow Liberty in ``LEFS_hopacq`` and
  ``LIBS_hopacq``, its views' Liberty in ``LIBS_slow_hopacq``,
  ``LIBS_fast_hopacq`` and ``view_libs_hopacq``, its views' LEF in
  ``LEFS_final_hopacq`` and ``BLOCK_LEFS_hopacq``, its GDS in ``GDS_hopacq``,
  its final netlist in ``SCAN_MODELS_hopacq``, and its chains in
  ``SCAN_CHAINS_hopacq`` on the top's scan ports that carry them.
- Its views in the top's views rule and in ``views``, and its netlist and SPEF
  in ``handoff``.

Each new partition is built before the top, so ``place-all`` and ``route-all``
take its targets before the top's. The loops over ``hopacq_corr hopacq`` in the
Makefile and in ``scripts/*.mk`` (scan chains, equivalence, the layout and
timing checks) need NAME as well.
