.. ============================================================================
.. flow.rst : ASAP7 flow of stripe_splitter, for the next block
.. ============================================================================

==================================
Stripe splitter: flow hand-over
==================================

1 Flow
======

The stripe splitter was hardened by the project's own flow: Yosys with its
built-in ``read_slang`` for synthesis, OpenROAD for every physical stage,
KLayout for streaming, and OpenSTA for the read-back of the views. Each stage
is one Tcl script under ``flow/`` that reads the checkpoint of the stage
before it and writes its own. ``make`` drives the stages (``flow.mk`` up to
placement, ``flow/back.mk`` from scan onwards) into ``$(BUILD_DIR)``, which is
``build`` by default, with ``$(THREADS)`` threads. ``make test`` and ``make
signoff`` use ``build/`` only.

A stage runs again only when the content of its inputs changes. Each stage
has a stamp in ``build/stamps`` that holds the checksums of its scripts,
settings and constraints and of the stamp of the stage before it, so a change
of ``flow/settings.tcl`` reruns the flow from the floorplan, and a change of
``flow/cts.tcl`` from the clock tree. Dates play no part, and the build
folder's own path is left out, so a build folder can be moved.

The figures in this document name the run that made them. Runs S1 to X6 have
records in ``runs/`` (table in ``runs/index.rst``). Run F5a is the closing
flow run and X5 its sign-off run. The release run F6 (sign-off run X6,
commit 449a75a) rebuilt the flow from an empty build folder and gave the same
final DEF and netlist, byte for byte, so its figures equal those of F5a and
X5.

2 ASAP7 set-up
==============

2.1 Views
---------

``flow/platform.tcl`` builds the set-up into ``build/platform`` from the
installed kit (``$FLOW_HOME/platforms/asap7``) on every run, and rewrites a
file only when its content changes. It selects from the kit and never edits
it: Liberty is unpacked unchanged, and cells or layers are only removed, so
the kit's DRC and LVS decks and extraction rules still apply to the result.
The views it names are listed below.

================== ==============================================================
View               Content
================== ==============================================================
Liberty            AO, INVBUF, OA, SIMPLE and SEQ of LVT, RVT and SLVT, at SS, TT
                   and FF (15 files a corner)
Bank Liberty       ``fakeregfile_128x64``, typical view only, read at every corner
                   with a 10% derate in the constraints
LEF                technology LEF ``asap7_tech_1x_201209``, the three cell LEFs of
                   the 1x set, and the bank's LEF
Site               ``asap7sc7p5t``
Tracks, RC         the kit's ``make_tracks.tcl`` and ``setRC.tcl``
================== ==============================================================

2.2 Cell lists
--------------

The cell lists are written as text files into ``build/platform``, beside the
generated settings. LVT, the first flavour named, gives the flops, clock
buffers, ties, taps and fill. Each list and the reason for its content is
given below.

================ ================================== ===============================================
List             Content                            Reason
================ ================================== ===============================================
Don't use        ``HB1xp67`` to ``HB4xp67``         Delay cells stay out of logic and serve hold
                                                    repair only.
Don't use        ``DFFHQx4``, ``DFFLQx4``,          These flops have no scan twin.
                 ``DFFASRHQNx1``
Don't use        ``*x1p*``, ``*xp*``                These sizes are weak at SS and crowd the M1
                                                    pin access.
Hold buffers     ``BUFx2``, ``HB1xp67`` to          The delay cells are released from the don't-use
                 ``HB4xp67``                        list only around hold repair (tree, global
                                                    route and ECO) and barred again after it.
Clock cells      ``BUFx4``, ``BUFx8``, ``BUFx12f``, Strong buffers and clock inverters of LVT.
                 ``BUFx16f``, ``BUFx24``,
                 ``CKINVDCx5p33`` to ``CKINVDCx20``
Clock gate       ``ICGx2``                          Bound to the RTL's ``clock_gate`` wrapper in
                                                    synthesis, so the timer and the tree builder
                                                    see one cell.
Scan flops       ``DFFHQNx1`` to ``x3`` become      Swapped in place at the floorplan, with SE on
                 ``SDFHx1`` to ``x3``               ``scan_en``.
Ties             ``TIEHIx1``, ``TIELOx1``           One of each from synthesis, split into one
                                                    near each group of loads at placement.
Tap              ``TAPCELL``                        Tap and end cap, at most 25 um apart, and one
                                                    in every short row segment that has none.
Fill             ``DECAPx10`` to ``DECAPx1``,       Placed in every flavour at the finish, because
                 ``FILLER``, ``FILLERxp5``          each flavour sits on its own implant.
================ ================================== ===============================================

All names carry the kit's suffix (``_ASAP7_75t_L``, ``_R`` or ``_SL``), and the
don't-use and hold lists cover all three flavours. The tree stage names its
own buffers in ``flow/cts.tcl`` (``BUFx12`` and ``BUFx8`` of LVT, with
``BUFx12`` at the root) and does not read the clock-cell list, so a new block
must keep the two in step.

2.3 Layers
----------

The layers are assigned as listed below. ``flow/check_floorplan.tcl`` holds the
placed and the final database to them.

=============== =============== ================================================
Use             Layers          Reason
=============== =============== ================================================
Signal routing  M2 to M7        M1 is left to the cell pins and the follow-pins,
                                and M8 and M9 to the supply.
Clock routing   M4 to M7        M2 carries the pin access and M3 the local hops.
                                The trees are estimated on M5.
Supply          M1, M2, M8, M9  Follow-pins on M1 and M2, straps on M8 over the
                                banks only and on M9 over the whole core. The M9
                                straps are the block's supply pins.
=============== =============== ================================================

3 Stages and checkpoints
========================

The stages, their scripts and their checkpoints are listed below. Every path
is under ``$(BUILD_DIR)``. A stage whose checks find a fault ends with an
error, and ``make`` stops there.

============== ================================ ============================================ ==========================================
Target         Script                           Checkpoint                                   Checks
============== ================================ ============================================ ==========================================
``platform``   ``flow/platform.tcl``            ``platform/platform.tcl`` and the lists      every kit file present
``synth``      ``flow/synth.tcl``               ``synth/stripe_splitter.v``                  every cell mapped, cells by module
``floorplan``  ``flow/floorplan.tcl``,          ``floorplan/2_floorplan.odb``                every flop has a scan twin, taps in every
               ``flow/pdn.tcl``                                                              row segment, no unconstrained endpoint,
                                                                                             banks fixed, every supply pin connected
``gplace``     ``flow/gplace.tcl``              ``place/3_gplace.odb``                       no unconstrained endpoint, banks fixed
``place``      ``flow/place.tcl``               ``place/3_place.odb``                        legal placement, supplies, density by
                                                                                             region, then ``check_floorplan``
``scan``       ``flow/scan_stitch.tcl``         ``scan/3_scan.odb``, ``scan_chains.tsv``     every register a scan flop, each chain in
                                                                                             one clock domain, ``scan_en`` tree alone
                                                                                             on its port
``cts``        ``flow/cts.tcl``                 ``cts/4_cts.odb``, ``scan_chains.tsv``       chains stitched again by clock leaf,
                                                                                             legal placement after repair
``groute``     ``flow/groute.tcl``              ``route/5_1_groute.odb``                     no overflow, antenna report
``droute``     ``flow/droute.tcl``              ``route/5_2_route.odb``                      no router marker
``finish``     ``flow/finish.tcl``              ``final/stripe_splitter.odb``, ``.def``,     legal placement with fill
                                                ``.v``, SPEF at SS, TT and FF
``gds``        ``flow/stream_gds.py``           ``final/stripe_splitter.gds``
``views``      ``flow/views.tcl``               ``views/``: GDS, LEF, netlist, Liberty and
                                                SPEF by corner, SDC by mode
``eco``        ``flow/eco.tcl``                 ``eco/stripe_splitter.odb`` and ``.gds``
============== ================================ ============================================ ==========================================

Placement times setup at SS with ideal clocks. The tree, global route and ECO
stages time setup at SS and hold at SS and FF, with ``scan_en`` left free so
that shift paths get hold repair too. Placement, the tree and global route
each repair setup to a margin (section 5), and the tree and global route
repair hold to 10 ps.

The report targets are ``check_final`` (floorplan, chain and threshold-voltage
targets on the final database), ``clock_skew``, ``correlation``,
``stage_margins``, ``rc_fit``, ``scan_shift``, ``scan_enable``, ``grid_drop``,
``bank_tracks``, ``pin_table`` and ``picture``. ``make signoff`` builds
whatever is out of date to GDS and the views, and runs the sign-off command
and the project's own scripts (``tests/signoff.sh``).

``make bank_tracks`` runs ``flow/report/bank_tracks.tcl`` on the global-route
database ``build/route/5_1_groute.odb``. It gives the share of the M6 track
length over the bank block that the global-route guides take, which was 35.3%
in run F4.

4 Fitted RC
===========

Placement, the tree and global route estimate wires with per-layer and via RC
fitted to this block's extracted parasitics. ``flow/report/rc_fit.tcl`` (``make
rc_fit``) extracts the final database with the kit's rules, measures each
routed net's length on each layer and its cuts on each via layer, and fits
capacitance and resistance per unit by least squares, over M2 to M7 and V1
to V6. A layer or cut keeps the kit's value when it carries less than 0.05%
of the block's wire or cuts, or when the standard error of its fit exceeds
25% of the value. It writes ``build/report/rc_fit.tcl``, and the flow reads
``flow/rc_fit.tcl``, which is a copy of that file taken from a chosen run.

The fit now in ``flow/rc_fit.tcl`` comes from the final database of run F1
(62,249 routed nets) and has a mean absolute error of 11.8% on net
capacitance. Its values against the kit's are listed below.

======= ================ ================ ================= =================
Layer   Kit R (ohm/um)   Fit R (ohm/um)   Kit C (fF/um)     Fit C (fF/um)
======= ================ ================ ================= =================
M1      70.4             kit              about 0           kit
M2      46.2             29.7             0.185             0.158
M3      36.3             31.3             0.154             0.171
M4      20.3             18.0             0.189             0.184
M5      19.3             19.0             0.172             0.164
M6      11.9             12.2             0.176             0.181
M7      12.5             kit              0.147             kit
======= ================ ================ ================= =================

The vias are listed below in ohm per cut.

======= ========== ==========
Via     Kit        Fit
======= ========== ==========
V1      17.2       17.5
V2      17.2       17.8
V3      17.2       17.7
V4      11.8       12.4
V5      11.8       14.4
V6      8.2        kit
======= ========== ==========

The fit also sets the default wire RC, 52.4 ohm/um and 0.168 fF/um for
signals (kit 32.3 and 0.173). The tree and global route estimate clock wires
with M5's values instead, because the trees run on M5 at about 19 ohm/um. M8
and M9 carry no resistance in the kit, which stops the grid analysis, so
``flow/common.tcl`` gives them the values of the extraction rules.

The same script on the final database of run F5a (61,482 routed nets) gave
a mean error of 11.7% on net capacitance. Its layer values lie within 3.5% of
the fit of run F1 and its cut values within 3.2%, and it also fits M7
(12.5 ohm/um and 0.164 fF/um) and V6 (8.6 ohm). The fit was not taken again
from run F3, F4 or F5a, so ``flow/rc_fit.tcl`` still holds the fit of run F1.

5 Stage margins
===============

5.1 Margins
-----------

Each stage repairs setup beyond zero slack by a margin that covers the slack
that the next stage loses. The margins and the losses that set them are
listed below.

============= ================= =============== ===================================================
Stage         Setup margin      Hold margin     Derived from
============= ================= =============== ===================================================
Placement     10 ps, with the   none            Run F3 lost 20.8 ps on ``core_clk`` and 51.6 ps on
              tree loss added                   ``in_clk`` from placement to the tree, against a
              to the setup                      margin of 20 ps. The loss is now added to each
              uncertainty                       clock's setup uncertainty at placement (20 ps and
                                                50 ps), and the margin covers the spread.
Tree          20 ps             10 ps           Run F1 lost 18.4 ps on ``core_clk`` from the tree
                                                to global route, against 15 ps.
Global route  10 ps             10 ps           Setup gained 35.3 ps (F1), 2.6 ps (F3) and 10.7 ps
                                                (F4), and lost 1.3 ps (F5a), from global route to
                                                extraction. Sign-off run X1 read hold 5.3 ps below
                                                the flow (+2.3 ps after global route, -3.0 ps at
                                                FF).
ECO           0 ps              5 ps            works on the extracted parasitics
============= ================= =============== ===================================================

Ideal clocks at placement leave out the skew that the tree adds between launch
and capture, which is why the loss to the tree is taken into the uncertainty
and not into the margin. ``flow/report/stage_margins.tcl`` (``make
stage_margins``) compares the worst slack of each clock after each stage and
fails when a loss exceeds the margin of the stage that it leaves.

5.2 Losses by run
-----------------

The losses measured in each full run are listed below, in ps at SS. A negative
loss is a gain. Runs F1 and F3 had a placement margin of 20 ps without the
uncertainty term, and run F1 a tree margin of 15 ps.

========================= ======== ======== ======== ======== ===========
Step and clock            F1       F3       F4       F5a      Margin now
========================= ======== ======== ======== ======== ===========
Placement to tree, core   7.7      20.8     -3.0     -3.0     10
Placement to tree, in     63.3     51.6     2.7      -1.7     10
Tree to route, core       18.4     -21.5    2.3      3.7      20
Tree to route, in         2.5      4.2      2.9      9.0      20
Route to final, core      -35.3    -2.6     -10.7    1.3      10
Route to final, in        -9.9     -14.9    -13.4    -23.2    10
========================= ======== ======== ======== ======== ===========

In run F5a placement ended at +11.6 ps on ``core_clk`` and +363.4 ps on
``in_clk`` with the added uncertainty, the tree at +14.6 ps and +365.1 ps
after 1,771 hold buffers (3,184 in run F4, whose chains were not yet ordered
by clock leaf), and global route at +10.9 ps and +356.1 ps with a worst
hold slack of +9.9 ps. Its extracted slack at SS was +9.6 ps and +379.3 ps,
from ``make correlation``. The stage-margin script found every loss of run
F5a within its margin. It was not run on F4, whose losses above are the
differences of the stage reports.

6 Correlation record
====================

The flow's estimates are compared with extraction and with sign-off in every
full run. ``flow/report/correlation.tcl`` (``make correlation``) times the
worst 1,000 setup endpoints of the routed netlist once with the extracted SS
parasitics and once with global-route estimates, and requires 95% of them
within 20 ps. The record is listed below.

==================================== ============ ============ ============ ============
Item                                 F1, X1       F3, X3       F4, X4       F5a, X5
==================================== ============ ============ ============ ============
RC used by the estimates             kit          fit of F1    fit of F1    fit of F1
Endpoints within 20 ps               33.3%        47.5%        43.5%        53.2%
Global-route WNS, ``core_clk``       -4.6 ps      +20.8 ps     +12.3 ps     +10.9 ps
Extracted WNS, ``core_clk`` (flow)   +30.7 ps     +23.4 ps     +23.0 ps     +9.6 ps
Sign-off setup WNS, SS               +30.7 ps     +25.3 ps     +24.7 ps     +11.1 ps
Flow hold after global route         +2.3 ps      +6.9 ps      +9.8 ps      +9.9 ps
Sign-off hold WNS, FF                -3.0 ps      +5.4 ps      -0.8 ps      +1.2 ps
==================================== ============ ============ ============ ============

The figure of run F5a comes from the current form of the script, which
routes the final netlist globally and compares it with that netlist's
extraction. The earlier figures come from its first form, which timed the
global-route database against the final extraction.

The fitted RC brought the worst slack of global route to within 3 ps of
extraction in run F3, but not the bulk of the endpoints, where the estimate
stays pessimistic on most short paths. In run F5a global route read 1.3 ps
above extraction on the worst slack, and 53.2% of the endpoints were within
20 ps, so the correlation target of 95% is still missed. The differences
(estimate less extraction) of run X5 have a mean of -13.2 ps and a standard
deviation of 18.3 ps over the 1,000 endpoints. A shift that removed the mean
alone would bring at most 77.2% of them within 20 ps. Much of the spread
comes from the estimate's wire model. Global route joins each pin to the
centre of its 0.57 um gcell and routes between gcell centres, so the many
short local nets carry more estimated wire than they are routed with, and a
path's error grows with its number of such stages.

A fourth attempt fitted the layer capacitances to the estimate's own lengths
(``make estimate_fit``, run K1 on the netlist of release run F6, "Run K1:
layer capacitance fitted to the estimate"). Timed with that RC by ``make
correlation_estimate_fit``, 74.4% of the endpoints were within 20 ps. The
short nets then matched, but the estimate read 14.5 ps more slack than
extraction on average and the rotator and selector paths stayed at 47%
within, because their long nets are routed with more resistance than the
estimate gives. That RC is not in the flow, since the global-route margin
of 10 ps would not cover an optimistic estimate. A next block should start
from ``make estimate_fit`` and widen the global-route setup margin to match. The flow's extracted
slack and the sign-off command's agree within 2 ps in all four runs. Hold at
sign-off read 5.3 ps below the flow in run F1 (+2.3 ps after global route,
-3.0 ps at FF in run X1), which set the global-route hold margin of 10 ps. In
run F4 the worst hold at sign-off (-0.8 ps at FF, on one scan link) lay
10.6 ps below the flow's worst after global route, so that margin fell 0.8 ps
short. In run F5a, whose chains follow the clock leaves, the worst hold at
sign-off was +1.2 ps at FF, 8.7 ps below the flow's +9.9 ps, so the margin of
10 ps held.

The records also hold the lessons of the partial runs. Run C1 put all eight
bank write clocks on one leaf net, 312 ps late, so every bank clock pin now
gets a buffer of its own (run C3). Run X1 found the netlists' ports split into
bits, a slew limit missed on a flop output, a clock slew above 60 ps at TT and
M6 width errors in the bank grid's stacks, which set the bus ports, the slew
margin of a fifth, the 70 ps tree slew target and the 0.544 um M8 straps.

7 Settings of this block
========================

``flow/settings.tcl`` holds the values that belong to this block, by stage.
The values below must be set again for a new block.

================================ =========== ==============================================
Setting                          Value       Origin
================================ =========== ==============================================
``floorplan(core_width)``,       172.80 um,  cells, taps and banks of run F1 at 52% and
``floorplan(core_height)``       114.48 um   1.5:1, on the 2.16 um grid
``floorplan(core_margin)``       2.16 um     one grid step around the core
``floorplan(utilization)``       52%         the specification's target
``floorplan(bank_west)``         10.8 um     west strip for the ingress logic
``floorplan(bank_channel)``      15.12 um    channel of at least 14 um between facing banks
``floorplan(halo)``              1.08 um     keep-out around each bank
``floorplan(m9_pitch)``,         4.32 um,    every rail within about 1.7 um of a stack
``floorplan(m9_width)``,         1.0 um,
``floorplan(m9_offset)``         1.6 um
``floorplan(m8_pitch)``,         10.8 um,    straps over the banks, narrow so that the M6
``floorplan(m8_width)``          0.544 um    pad of each M5 to M8 stack meets M6.W.2
``floorplan(macro_m5_pitch)``,   2.16 um,    three or four straps of each net on each bank
``floorplan(macro_m5_width)``    0.408 um
``floorplan(tap_distance)``      25 um       taps at most twice this apart in every row
``place(density)``               0.62        global placement target density
``place(setup_margin)``          10 ps       section 5
``place(tree_skew,core_clk)``,   20 ps,      tree losses of run F3
``place(tree_skew,in_clk)``      50 ps
``place(max_wns_core)``,         -50 ps,     warning limits on placement slack
``place(max_wns_in)``            -62 ps
``power(bank_mw)``               3.0 mW      the specification's bank power
``power(input_activity)``        0.1         mean input activity of the grid estimate
================================ =========== ==============================================

Some scripts also hold block structure, found by query but written for this
floorplan. These are the bank columns and their orientation and the pin edges
in ``flow/floorplan.tcl``, the bank grid in ``flow/pdn.tcl``, the bank clock
pins in ``flow/cts.tcl``, the chain count and the ``scan_en`` tree
(8 columns by 16 regions) in ``flow/scan_stitch.tcl``, and the layer
adjustments in ``flow/groute.tcl``.

8 Supply-grid estimate
======================

``flow/report/grid_drop.tcl`` (``make grid_drop``) estimates the static drop
of the supply grid on the placed database, so that a grid can be judged
before a full run. It loads the cells at a mean input activity of 0.1 and each
bank at 3 mW, feeds every M9 strap along its length at 0.7 V, and runs
OpenROAD's grid analysis on VDD and VSS with the kit's cut resistances. It
prints the drop at each bank and at the worst cell, and fails when the worst
drop exceeds 2.5%. It is an estimate and not the sign-off figure. Four
variables change its run, as listed below.

================ ==============================================================
Variable         Effect
================ ==============================================================
``GRID_ODB``     database to analyse, by default ``place/3_place.odb``
``GRID_SET``     key and value pairs of ``::floorplan`` with which the grid is
                 drawn again before the analysis, to try a grid
``GRID_IDEAL``   layers and cuts whose resistance is removed, to split the
                 drop by segment
``GRID_TAG``     name of the result folder under ``report/grid_drop``, by
                 default ``grid``
================ ==============================================================

The script's first use was the grid trials of runs D1 on placement P4
("Runs P4 and D1: supply grid estimates"). On the grid of run F3 it put
20.7 mV on bank 5, where sign-off run X3 measured 22.2 mV, and its split by
layer found the M5 to M8 stacks (8.2 mV) and M8 (6.0 mV) as the largest parts.
The denser grid now in the settings was estimated at 10.5 mV (1.5%, last trial
of runs D1) in the worst place. Sign-off run X5 measured 7.10 mV (1.015%) on
VDD and 7.13 mV (1.02%) on VSS on this grid, both within the limit and below
the estimate.

9 Starting a new block
======================

A new block starts from a copy of this repository's flow and is set up in
these steps.

1. Copy ``flow/`` (with ``back.mk``), ``flow.mk`` and the ``Makefile``'s flow
   targets, set ``::design`` and the constraint files in
   ``flow/settings.tcl``, and run ``make platform``. Change
   ``flow/platform.tcl`` only when the block needs other flavours, corners or
   macros.
2. Write the constraints by clock and interface, with the specification's
   port budgets, in every mode.
3. Start from the kit's wire RC by emptying ``flow/rc_fit.tcl``, because the
   fit in it was made on this block's wires.
4. Size a first core from the estimated cell and macro area at the target
   utilization, replace the bank columns, pin edges and macro grid in
   ``flow/floorplan.tcl`` and ``flow/pdn.tcl``, and set the chain count in
   ``flow/scan_stitch.tcl``.
5. Run ``make grid_drop`` on the first placement and adjust the straps until
   the estimate is well inside the limit.
6. Run one full pass and ``make back_reports``. Derive the outline again from
   its cell, tap and macro area, copy ``build/report/rc_fit.tcl`` to
   ``flow/rc_fit.tcl``, and set each stage's margin and the placement
   uncertainty terms from the stage-margin report.
7. Run the second full pass and the sign-off command, and keep a record in
   ``runs/`` of every run that decided something.
