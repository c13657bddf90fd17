.. ============================================================================
.. release_1_3_runs.rst : runs F13 to X15, release 1.3
.. ============================================================================

==============================
Runs F13 to X15: release 1.3
==============================

1 Runs
======

Release 1.3 keeps the RTL of commit 1832f7c. Its flow differs from release
1.2 in two settings: global route assigns layers with resistance awareness
(``-resistance_aware`` on every ``global_route`` call), and it repairs setup
to 15 ps in place of 30 ps. The reports that compare the estimate with
extraction now time the stage's own global route, the guides that detailed
route followed, in place of a second global route of the final netlist.

F13 rebuilt release 1.2 (commit ace7fbd, the flow of 1945f38) on a new
machine; its global route (+31.8 ps), ECO (13 swaps, +42.5 ps setup, +1.8 ps
hold) and correlation (68.1%) equal F12's. Runs Q6 to Q10 and T6, T7 are
analyses and trials on F13, F14 the full run with the adopted router, Q11
its analyses, and F15 and X15 the release run. Commit bf75af6, after the
release, writes the tagged estimates of ``estimate_fit.tcl`` and
``stage_cause.tcl`` in one procedure; both reports' probe files on F13 are
byte for byte those of the release's scripts, and no stage changed.

==== =========== ==========================================================================
Run  Commit      What
==== =========== ==========================================================================
F13  ace7fbd     release 1.2 built again into an empty folder, the reference of the
                 analyses
T6   755dec8     global route of F13's tree database with ``-use_cugr`` and with
                 ``-resistance_aware``, the stage's first steps only
Q6   755dec8     F13's final netlist: the correlation and the guide fidelity with the
                 report's global route made again by FastRoute, by ``-use_cugr`` and by
                 ``-resistance_aware`` (``make router_screen``)
Q7   3aff6bb     F13's final netlist: the correlation and the FF hold correlation on
                 the stage's own global route
Q8   3aff6bb     F13's clock nets: routed wire, stage guides and guides made again, by
                 layer and cut, with their delays (``make clock_routes``)
Q9   f379d56     F13's long nets on the worst paths: the stage delay error split by
                 physical cause (``make stage_cause``), on the stage's own route and
                 on the route made again
Q10  ec8853f     F13's hold delay cells and what each leaves at SS, TT and FF
                 (``make delay_cells``)
T7   uncommitted the tree and global route stages from F13's scan database with hold
                 delay cells sized to the need
F14  d06beb9     global route with ``-resistance_aware`` from F13's tree, detailed route,
                 ECO and finish (the stages run by hand, setup margin still 30 ps)
Q11  3aff6bb     F14's correlation, hold correlation, guide fidelity, clock routes and
                 stage causes
F15  c67b50d     ``make signoff`` from a clean checkout into an empty ``build/``,
                 beside the locked limits: the flow
X15  c67b50d     the same ``make signoff``: the release run
==== =========== ==========================================================================

2 The cause of the long nets' spread
====================================

``make stage_cause`` takes the nets of 10 um or more on the worst 1,000
setup paths and compares, stage by stage, the estimate with the extraction.
It splits each load's stage difference (driving arc and wire, as the timer
gives it) into parts that add up. The capacitance parts are the driver's
resistance times the net's capacitance error, cut into the estimate's value
per layer, the global route's length and layers, and the net's extracted
ground and coupling capacitance per length against the mean of its routed
layers. The resistance parts are the load's capacitance times the error of
the resistance from driver to load, cut into the estimate's values, the
route's length and layers, and its cuts. The mean per layer comes from a
least-squares fit over all 8,511 signal nets of 10 um or more.

On F13's netlist (run Q9) the stage difference has a standard deviation of
3.34 ps over 1,199 loads when the estimate times the stage's own route, and
4.04 ps on the route made again. The parts of the first are listed below.

======================================== ======== ======== ======== ========
Part                                     Mean     Std      Share    Without
======================================== ======== ======== ======== ========
C, estimate's per-layer value            -1.20    1.27     0.11     3.22
C, length and layers of the route        +0.88    1.08     0.03     3.42
C, ground per length (neighbours)        +0.01    1.31     -0.09    3.84
C, coupling per length (neighbours)      +0.61    3.63     0.90     2.10
R, estimate's per-layer and cut values   +1.30    2.31     -0.13    4.41
R, length and layers of the route        -0.02    0.50     0.03     3.27
R, cuts of the route                     -1.55    2.83     0.25     3.69
Elmore, spread of C along the net        +0.61    1.61     -0.08    3.93
Timer against the model                  -0.46    1.81     -0.01    3.83
======================================== ======== ======== ======== ========

Coupling to neighbours carries most of the spread: 90% of the variance, and
the standard deviation falls from 3.34 to 2.10 ps without it. Coupling is
54% of the extracted capacitance of these nets, and a net's capacitance
differs from the mean of its routed layers by 0.92 fF (16%) standard
deviation; a fit that also takes the cuts and the pin count leaves 0.85 fF.
The neighbours of a net are set by detailed route, so no per-layer estimate
can see this. On the rotator and selector nets coupling carries all of the
variance (share 1.31 against a negative share of ground capacitance). On the
route made again (the report's former method) coupling carried 61%, and the
route's length and layers 25%, since that route lies elsewhere than the one
built (section 4). F14's netlist gives the same picture (Q11: 92%, std
3.46 ps).

3 The global router
===================

3.1 Screening
-------------

``global_route`` of OpenROAD 26Q2 takes ``-use_cugr`` and
``-resistance_aware``. On F13's tree database (trial T6), before any repair
(router run time as the tool reports it, FastRoute from F13's stage log):

===================== ============ ============ ============ ============
Router                Run time     Wire         Overflow     WNS
===================== ============ ============ ============ ============
FastRoute (F13)       31 s         513,380 um   0            -22.5 ps
``-use_cugr``         6.7 s        538,290 um   62 left      -24.7 ps
``-resistance_aware`` 123 s        512,471 um   0            +1.1 ps
===================== ============ ============ ============ ============

CUGR left overflow without stopping, where FastRoute stops with an error, so
the stage's check of its congestion reports would not see it.
``estimate_parasitics -global_routing`` timed both routers' results without
a message.

``make router_screen`` (run Q6) then timed the correlation on F13's final
netlist with the report's global route made by each option, against the same
extraction, and compared the routed wire with that route's guides. Off-guide
is the share of the routed wire outside the guides, for the rotator and
selector nets and for the other nets of the worst paths.

========================= ============ ============ ============ ============
Figure                    FastRoute    CUGR         Resistance   Stage's own
                                                    aware        route (Q7)
========================= ============ ============ ============ ============
Within 20 ps              681          309          689          687
Mean, std (ps)            -8.2, 18.9   -26.3, 46.4  -8.5, 18.2   -10.0, 15.8
95th percentile (ps)      30.2         46.7         33.3         27.4
Clock term std (ps)       10.6         37.2         6.6          5.3
Short, moved, plain std   5.6, 7.8,    8.3, 13.0,   5.7, 8.0,    5.6, 1.4,
(ps)                      11.5         4.8          11.4         11.1
Path term std (ps)        8.9          16.1         9.6          4.3
Off-guide, rotator/other  45.2%/36.4%  84.8%/83.0%  45.8%/37.1%  9.2%/6.8%
========================= ============ ============ ============ ============

CUGR screens far worse, mostly in the clock term, and is dropped.
Resistance-aware layer assignment screens better on both the share within
20 ps (68.9% against 68.1%) and the standard deviation (18.2 against
18.9 ps), so it was adopted in the global-route stage (``groute(options)``
in the settings, repeated on the incremental calls, since each call sets
the router's options afresh). The stage refuses ``ROUTER_OPTIONS``, the
variable with which a report session screens another router. A report
session given ``ROUTER_OPTIONS`` without ``ROUTE=reroute`` stops with an
error (seen on F13), so that an option is never screened on the stage's own
route by mistake.

3.2 The adopted router on its own netlist
-----------------------------------------

F14 ran global route with ``-resistance_aware`` from F13's tree, then
detailed route, ECO and finish, with the setup margin of 30 ps.

=============================== ================== ==================
Figure                          F13 (FastRoute)    F14 (resistance)
=============================== ================== ==================
Global route, stage run time    172 s              287 s
Overflow                        0                  0
WNS at first estimate           -22.5 ps           +1.1 ps
WNS after repair                +31.8 ps           +30.5 ps
Hold buffers at global route    180 and 2          211 and 7
Detailed route                  48.8 min, 24.6 GB  41.9 min, 25.5 GB
Router markers                  0                  0
ECO swaps, setup, hold          13, +42.5, +1.8 ps 0, +47.7, +6.2 ps
Correlation, stage's own route  687 (68.7%)        656 (65.6%)
Mean, std, 95th percentile      -10.0, 15.8, 27.4  -12.9, 13.8, 14.4
Clock, short, moved, plain std  5.3, 5.6, 1.4,     3.5, 5.5, 1.9,
                                11.1 ps            8.7 ps
Off-guide, rotator/other        9.2%/6.8%          9.0%/7.4%
FF hold correlation, largest    14.9 ps            8.4 ps
=============================== ================== ==================

On its own netlist the resistance-aware route has the smaller spread
(13.8 against 15.8 ps) but fewer endpoints within 20 ps, because its
estimate reads 2.9 ps more pessimistic on average; the local paths read
17.2 ps pessimistic. It stays the flow's router: it gave 5.2 ps more setup
and 4.4 ps more hold in the flow's reading, needed no ECO swap, and took
7 minutes less in detailed route for 0.9 GB more memory. The margins were
then derived again from F14 (section 6).

4 The correlation on the stage's own route
==========================================

Until release 1.2 the correlation report dropped the routed wire and routed
the final netlist globally a second time. The guide fidelity of Q6 shows
that this second route is not the one that was built: 45% of the rotator and
selector nets' routed wire lies outside its guides, against 9% outside the
stage's guides, which detailed route followed. On F13's global-route
database, a second FastRoute route of the same netlist moved the estimated
clock arrival of the 5,490 register clock pins by 2.8 ps standard deviation,
and by up to 11.1 ps (a probe of the form of ``make clock_routes``, made
before that target). The report thus timed a route whose layers and detours differ from
the built one, which shows up in the moved, path and clock terms.

The reports now time the stage's own route by default (``ROUTE=stage``;
``ROUTE=reroute`` gives the former method): they drop the routed wire, and
the estimate takes the guides kept on the database. The detailed router's
pin access points are dropped as well. With them, the estimate placed some
pins in a gcell that the guides do not reach and left them unrouted (over
1,000 EST-0026 warnings on F13); without them, the estimate of the final
netlist equals the stage's own, +31.8 ps on F13. On F13 this moved the
correlation from 681 to 687 endpoints and the standard deviation from 18.9
to 15.8 ps (run Q7): the moved term fell from 7.8 to 1.4 ps, the path term
from 8.9 to 4.3 ps and the clock term from 10.6 to 5.3 ps. The hold
correlation at FF went from 997 to 1,000 of 1,000 within 20 ps (largest
14.9 ps, 27.0 before).

5 The clock trunk's estimate
============================

``make clock_routes`` (runs Q8 and Q11) gives each of the 821 clock nets'
routed wire, the stage's guides and a second global route with the
settings' router by layer and cut, and each net's driver and wire delay on
the extraction and both estimates. On F13 the routed wire and the stage's
guides agree in length (leaf nets: 11,822 and 11,635 um), and the routed
wire follows the guides by layer, with
twice the V2 cuts (9,959 against 4,971 layer changes in the guides, the
pins' access). The clock nets' layer range (M4 to M7) does not hold in
FastRoute's route: 6,869 um of the leaf nets' wire and 2,728 um of the
trunk's lie on M2 and M3. The second global route of Q5 and of the
correlation report drew the trunk on other layers than the built one, which
made the gated branches 11 ps slower in F11's estimate.

On the stage's own route the estimate still puts every register's clock
late, by 29.1 ps on average on F13 (4.8 ps standard deviation over the leaf
nets). The wire delays agree (0.2 ps a net), and the error lies in the
driving cells. The nets with the tree's non-default rule, double spacing,
carry an estimated capacitance 1.57 times the extracted one (0.185 against
0.117 fF/um), since the rule halves the coupling that a per-layer value
assumes; the plain clock nets carry 1.10 to 1.14 times. Each stage with the
rule reads 1.7 ps slow, each plain one 0.9 ps, and the port nets 12 ps
(``core_clk``) and 9 ps (``in_clk``).

The resistance-aware route moves the clock nets to M6 and M7 (F14: 6,099 of
11,403 um of leaf wire, 5,165 of 7,208 um of trunk), where the estimate's
error is smaller: every register's clock reads 10.7 ps late on average with
3.8 ps standard deviation over the leaf nets, the non-default nets carry
1.27 times their extracted capacitance, and a stage with the rule reads
1.2 ps slow. With the stage's own route timed, the clock term's standard
deviation is 3.5 ps on F14 (10.6 ps in X12). A second global route of F14
draws the clock nets nearly as the stage did (leaf arrivals 0.5 ps apart on
average, 3.3 ps at most), so the term hardly depends on which global route
is timed.

6 Margins derived again
=======================

Setup: the 95th percentile of the estimate's optimism over the worst 1,000
endpoints of F14, on the stage's own route, is 14.4 ps, so global route
repairs setup to 15 ps (30 ps before). All 83 endpoints with an estimated
slack under 60 ps read 11.4 ps or more pessimistic. Hold: the largest
optimism among the endpoints that hold repair left at its target (estimated
slack 10 to 15 ps) is 4.9 ps at FF over 926 endpoints of F14 and 8.8 ps over
897 endpoints of F13's netlist, so the hold margin stays 10 ps.

7 Delay cells that hold no longer needs
=======================================

``make delay_cells`` (run Q10) times every hold delay cell on the final
database, one corner a session, and calls a cell excess where hold at SS, TT
and FF keeps the 10 ps margin with part or all of its delay taken out. On
F13, 1,478 of the 1,596 delay cells are excess (151 whole). The ``start_x``
cells of F10 are still there: one each on bits 5, 7, 9, 15, 20 and 21, all
on scan inputs, with 19.5 to 60.5 ps of FF hold and 669 to 756 ps of setup
slack through them, so they cost no setup. No excess cell lies within
83.5 ps of setup slack.

Repair inserts one master only: 1,575 of the cells are ``HB4xp67`` of RVT,
the cell with the most delay per area, about 43 ps at FF and 75 to 120 ps
at SS; 1,414 come from the tree stage. On the tree's estimate the median
path through a cell needed about 13 ps at FF and got 43.5 ps. FF binds every
cell at every stage. The other candidates were measured and ruled out: the
clock arrivals at these paths moved by 0.6 ps (4.2 ps standard deviation)
from the global-route estimate to the final extraction, SS never binds
(median SS hold 110 ps), the second hold pass added 2 cells, the estimate
reads FF hold through the cells within +0.5 ps on average (5.0 ps standard
deviation), and 2 of the ECO's 13 swaps touch a delay-cell path.

Trial T7 sized each new ``HB4xp67`` after the tree's and global route's hold
repairs to the smallest of ``HB1xp67`` to ``HB3xp67`` that covers its path's
shortfall at both corners, removed those that no path needed, and ended with
a repair by ``HB1xp67`` alone. At global route it took the delay cells' area
from 162.3 to 119.8 um2 and their summed delay on SS setup paths by 40%, for
54 more cells, with worst setup +30.2 ps (31.8) and hold at the margin in the
flow's view. At FF one corner a session, 15 endpoints read under 10 ps
against 8 in F13. The change (336 lines in the tree and global-route
scripts) was not run through detailed route, and it is not in release 1.3.

8 The release run
=================

F15 and X15 are one ``make signoff`` of commit c67b50d from a clean clone
into an empty ``build/``, beside the locked limits. It took 96 minutes and
18 seconds.

Stages of F15 (slack at SS on ``core_clk``, ps): placement +12.7, tree +20.0,
global route +18.9 against its margin of 15 (211 and 7 hold buffers in the
two hold repairs, 231 s), detailed route to 0 markers in 43.2 minutes at
24.0 GB, ECO without a swap (worst setup +40.5, worst hold +5.5), final
+40.5. Placement and the tree equal F13's and F14's. Every stage loss is
within its margin (``make stage_margins``): tree to global route 1.1 ps
against 20, global route to final -21.6 ps (a gain) against 15.

X15: SIGNOFF PASS, 28 checks passed, the lock included (frozen, antenna,
rebuilt, levels, faults and record not applicable); 23 of the 24 steps of
``make signoff`` passed, and the correlation failed at 65.9%. The flow's SS
extraction equals the command's ``parasitics/SS.spef`` below the header. The
flow's final worst setup (+40.5 ps) and FF hold (+5.5 ps) are the command's;
the worst hold path is no longer a port path, so the 1 ps difference of
release 1.2 on paths whose input delay follows a reference pin does not set
the figure.

The margins hold on F15's own netlist: the 95th percentile of the setup
optimism is 13.1 ps (margin 15), all 96 endpoints with an estimated slack
under 60 ps read 5.9 ps or more pessimistic, and the largest hold optimism
at the target is 5.9 ps over 926 endpoints (margin 10). The clock term's
standard deviation is 3.6 ps (3.5 ps on F14). Timed on the final netlist
routed again with the settings' router, F15 gives the same 659 endpoints
with a standard deviation of 13.9 ps and a clock term of 4.5 ps.

9 Against release 1.2
=====================

The release run is compared with X12 below. X12's correlation figures come
from the former method, a second global route of the final netlist; F15's
from the stage's own route, with the second route's figures beside them.
X12's detailed-route time and memory are those of F13, which rebuilt F12
with the same code and gave the same database figures.

=================================== ========================== ==========================
Item                                X12 (release 1.2, F12)     X15 (release 1.3, F15)
=================================== ========================== ==========================
Setup at SS, TT, FF                 +42.5, +209.8, +288.5 ps   +40.5, +216.6, +295.8 ps
Hold at SS, TT, FF                  +12.1, +6.5, +2.3 ps       +20.2, +13.4, +5.5 ps
Flow's final setup against command  +42.5 against +42.5 ps     +40.5 against +40.5 ps
Flow's final FF hold against        +3.3 against +2.3 ps       +5.5 against +5.5 ps
command
Flow's extraction against command's equal below the header     equal below the header
Worst setup endpoint                ``u_address`` accumulator  ``u_track.start_y[15]``,
                                    ``accumulator_x[23]``, no  no delay cell
                                    delay cell
Placed cells, cell area             61,019, 7,856.4 um2        61,053, 7,859.3 um2
Hold delay cells (picture count)    1,596                      1,632
SLVT share                          23.1%                      23.1%
Power (estimate, TT)                83.0 mW (82.96)            82.8 mW (82.79)
DRC beyond stock rules              0 (44 of 216 windows)      0 (44 of 216 windows)
Static IR drop                      1.19% (8.3 mV)             1.09% (7.7 mV)
Clock pin slew at TT                57.5 ps (limit 60)         24.1 ps (limit 60)
Clock skew (command)                73.9 ps                    61.7 ps
Global router                       FastRoute                  FastRoute,
                                                               ``-resistance_aware``
Global-route setup margin           30 ps                      15 ps
Detailed route, time and peak       48.8 min, 24.6 GB (F13)    43.2 min, 24.0 GB
Correlation, worst 1,000            68.1% (681)                65.9% (659); route made
                                                               again 65.9% (659)
Mean, std, 95th percentile          -8.2, 18.9, 30.2 ps        -13.1, 13.1, 13.1 ps; again
                                                               -12.4, 13.9, 14.9 ps
Rotator and selector                298 of 415 (+1.8 ps)       266 of 365 (-6.9 ps)
Local                               378 of 576 (-15.2 ps)      388 of 630 (-16.6 ps)
Other                               5 of 9 (-18.5 ps)          5 of 5 (-13.2 ps)
Term std: clock, short, moved       10.6, 5.6, 7.8 ps          3.6, 5.5, 1.5 ps; again
                                                               4.5, 5.5, 5.4 ps
Term std: plain, check, path        11.5, 1.3, 8.9 ps          9.4, 0.9, 3.0 ps; again
                                                               8.9, 1.0, 4.8 ps
Guide fidelity, off-guide wire      9.2% and 6.8% (F13)        8.8% and 6.9%
(rotator and selector, other)
FF hold correlation within 20 ps    997 of 1000 (largest 27.0) 1000 of 1000 (largest 9.0)
``make signoff`` time               93 min 52 s                96 min 18 s
=================================== ========================== ==========================

The two thin figures of release 1.2 are wider: FF hold went from +2.3 to
+5.5 ps, and the clock pin slew at TT from 57.5 to 24.1 ps, since the
resistance-aware route puts the clock nets on M6 and M7. Setup at SS is
2.0 ps lower, from the smaller global-route margin. The correlation's
standard deviation fell from 18.9 to 13.1 ps, but its estimate reads
4.9 ps more pessimistic on average, so fewer endpoints lie within 20 ps.

10 What stays open
==================

- The correlation misses 95%: 65.9% in X15, with a standard deviation of
  13.1 ps; the best share on any flow netlist is 68.7% (F13's netlist timed
  on its stage's own route, run Q7). It stays in ``signoff/pending``. The
  cause measured in section 2 is coupling to neighbours: a long net's
  coupling capacitance per length, set by detailed route, differs from its
  layer's mean by 16% and carries 90% of the variance of the worst paths'
  stage difference, which no per-layer estimate can see. The mean is the
  other part: the local paths read 16.6 ps pessimistic, and one value a
  layer cannot serve both the short nets' stubs and the long nets.
- Delay cells that hold no longer needs (section 7) are not removed: the
  cause is repair's single master, and the trial fix T7 was not run through
  detailed route. ``make delay_cells`` on F15 (run after X15): 1,493 of
  1,632 delay cells excess (97 whole), none within 77.6 ps of setup slack;
  the ``start_x`` cells remain on bits 7, 9, 15, 20 and 21.
- The clock estimate stays late on every register (10.7 ps on average on
  F14), from the capacitance of the non-default-rule nets (1.27 times the
  extracted) and of the plain clock nets; only its spread between branches
  enters the correlation.
- The global-route setup margin of 15 ps rests on one netlist (F14), checked
  on a second (F15: 95th percentile 13.1 ps). The hold margin of 10 ps is
  above the largest optimism at the target on F13, F14 and F15 (8.8, 4.9 and
  5.9 ps).
- CUGR was screened only with the report's second route; it left overflow
  without an error, so the flow's overflow check would need its own test
  before CUGR could serve.
- ``make estimate_fit`` still fits the per-layer RC on the final netlist
  routed again, not on the stage's own route; no refit was made.

11 Report excerpts
==================

Short excerpts of X15's reports, as written (``build/`` is not committed).

Verdict of the sign-off command::

    SIGNOFF PASS stripe_splitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stage margins (``make stage_margins``)::

    from     to       clock        from_ps      to_ps  lost_ps   margin
    place    cts      core_clk        12.7       20.0     -7.3     10.0
    place    cts      in_clk         362.6      362.5      0.1     10.0
    cts      groute   core_clk        20.0       18.9      1.1     20.0
    cts      groute   in_clk         362.5      359.3      3.2     20.0
    groute   final    core_clk        18.9       40.5    -21.6     15.0
    groute   final    in_clk         359.3      363.0     -3.7     15.0

Worst setup paths at SS (``make worst_paths``, first three)::

    slack_ps from_unit        to_unit          stages  cell_ps  wire_ps limiter               endpoint
        40.5 u_track          u_track              18    717.2     33.4 cells                 u_track.start_y[15]$_DFF_P_/D
        42.4 u_packer         g_lane[11]           23    760.1     43.9 cells                 g_lane[11].u_lane.dose[4]$_DFF_P_/D
        43.5 u_track          u_track              19    733.4     34.2 cells                 u_track.start_y[17]$_DFF_P_/D

Worst hold paths at FF (first two)::

    slack_ps from_unit        to_unit          stages  cell_ps  wire_ps limiter               endpoint
         5.5 u_packer         u_packer              3     18.3      0.2 cells                 u_packer.egr_data[25]$_SDFF_PN0_/D
         5.9 u_packer         u_packer              3     16.5      0.3 cells                 u_packer.egr_data[27]$_SDFF_PN0_/D

Correlation (``make correlation``) and its spread by term::

    correlation: 659 of 1000 endpoints within 20 ps (65.9 %), 95 % required, 95th percentile 13.1 ps, the stage's global route
    class                            count    row    slack    clock    short    moved    plain    check     path
    all                               1000    std     13.1      3.6      5.5      1.5      9.4      0.9      3.0
                                            share     1.00     0.03     0.32     0.03     0.63     0.01    -0.02

Hold correlation and guide fidelity::

    hold_correlation: FF, 1000 of 1000 endpoints within 20 ps, mean 0.8 ps, std 1.2 ps, 95th percentile 2.8 ps, largest 9.0 ps
    guide_fidelity: rotator/selector 1697 nets routed/guide 1.03, resistance 1.15, off-guide 8.8 % (...); other 333 nets routed/guide 1.03, resistance 1.13, off-guide 6.9 % (...)

Router screening (run Q6, F13's netlist, ``make router_screen``)::

    fastroute: correlation: 681 of 1000 endpoints within 20 ps (68.1 %), 95 % required, 95th percentile 30.2 ps
    cugr: correlation: 309 of 1000 endpoints within 20 ps (30.9 %), 95 % required, 95th percentile 46.7 ps
    resistance_aware: correlation: 689 of 1000 endpoints within 20 ps (68.9 %), 95 % required, 95th percentile 33.3 ps
