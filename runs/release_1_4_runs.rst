.. ============================================================================
.. release_1_4_runs.rst : runs Q12 to X16, release 1.4
.. ============================================================================

==============================
Runs Q12 to X16: release 1.4
==============================

1 Runs
======

Release 1.4 keeps the RTL of commit 1832f7c, the bench and the constraints of
release 1.3. Its flow differs in hold repair alone: each repair runs once
with each delay cell, ``HB4xp67`` to ``HB1xp67`` of RVT, largest first, and
the flow's view of the input ports' hold at FF is that of a session of FF
alone ("Stripe splitter: flow hand-over", section 2.4). Run Q12 measured the
need on release 1.3's databases, T8 and T9 are the two tries, judged at
global route, and F16 and X16 the release run.

==== =========== ==========================================================================
Run  Commit      What
==== =========== ==========================================================================
Q12  3d0b510     F15's hold delay cells on the tree, global-route and final databases,
                 one corner a session: each candidate in place of them, the endpoints
                 under the margin and the shortfall without them
                 (``flow/report/delay_cells.tcl`` with ``STAGE=cts``, ``groute`` and
                 ``final``, run on F15's build)
T8   0115d01     the tree and global-route stages from F15's scan database, with the
                 delay cells largest first
T9   616aecb     as T8, with the input ports' hold at FF as FF alone sees it
F16  3d0b510     ``make signoff`` from a clean checkout into an empty ``build/``,
                 beside the locked limits and bench: the flow
X16  3d0b510     the same ``make signoff``: the release run
==== =========== ==========================================================================

Q12 ran the report's script directly on F15's build, with the platform
set-up of commit 3d0b510 written beside it, since ``make delay_cells`` in
the new checkout would have rebuilt the stages whose set-up changed. T8 and
T9 ran ``flow/cts.tcl`` and ``flow/groute.tcl`` by hand, eight threads as
the flow, in build folders that held copies of F15's synthesis, floorplan,
placement and scan stages; their figures come from the report's script of
commit 3d0b510 with ``STAGE=groute``.

2 The need and the candidates
=============================

On F15's tree database (placement estimate, as the tree stage's repair saw
it), each candidate was put in place of all 1,414 delay cells and timed on
their nets, one corner a session (medians, ps):

============== ========= ========== ========= ========= ================
Master (RVT)   Area um2  Early, FF  Early, SS Late, SS  FF ps per um2
============== ========= ========== ========= ========= ================
``BUFx2``      0.0729    14.2       28.6      34.0      194
``HB1xp67``    0.0583    15.9       33.0      37.5      273
``HB2xp67``    0.0729    23.4       48.1      59.2      321
``HB3xp67``    0.0875    31.5       64.3      83.2      360
``HB4xp67``    0.1021    40.2       81.7      108.6     394
============== ========= ========== ========= ========= ================

Without the delay cells (first order: each endpoint's least slack over the
delay cells' worst paths that end there, with all delay cells' delay on the
path taken out), 1,295 endpoints fall short of the 10 ps margin at FF, 1,026
at TT and 652 at SS. The FF shortfall by 5 ps step:

=========== ========== =========== ==========
Shortfall   Endpoints  Shortfall   Endpoints
=========== ========== =========== ==========
0 to 5 ps   190        30 to 35 ps 155
5 to 10 ps  146        35 to 40 ps 91
10 to 15 ps 120        40 to 45 ps 89
15 to 20 ps 142        45 to 50 ps 22
20 to 25 ps 82         50 to 55 ps 30
25 to 30 ps 105        over 55 ps  123
=========== ========== =========== ==========

Its median is 22.8 ps, the 90th percentile 52.7 ps and the largest 75.9 ps.
Each short endpoint given the fewest cells of one master that cover its
shortfall at every corner (to first order; a cell that serves several
endpoints is counted for each):

=================== ====== ========= ============== ============
Repair by           Cells  Area um2  Left over, FF  Late, SS
=================== ====== ========= ============== ============
``BUFx2``           3,054  222.6     10.5 ns        103.8 ns
``HB1xp67``         2,747  160.2     10.9 ns        102.9 ns
``HB2xp67``         2,108  153.7     16.6 ns        124.8 ns
``HB3xp67``         1,782  155.9     23.4 ns        148.2 ns
``HB4xp67``         1,558  159.1     29.9 ns        169.2 ns
largest first       1,558  120.9     8.4 ns         106.3 ns
=================== ====== ========= ============== ============

No single master lowers the area, so a list that lets repair pick one cannot
do the job: the tool's repair picks the cell with the most delay per area,
and any single cell leaves 154 to 160 um2. Taking the cells largest first,
each down to the shortfall that the next smaller one covers, gives the
least area and the least delay left over at FF, with 3% more SS delay than
``HB1xp67`` alone, and is what ``flow/hold.tcl`` does with four calls of the tool's own repair. No
pass after repair resizes or removes a cell.

3 The two tries at global route
===============================

================================= ============ ============ ============
Global route                      F15          T8           T9
================================= ============ ============ ============
Delay cells                       1,632        1,900        1,910
Delay-cell area                   166.0 um2    134.1 um2    134.8 um2
Summed delay on SS setup paths    196.7 ns     115.3 ns     116.0 ns
Delay that could go, SS           121.1 ns     34.9 ns      35.6 ns
Worst setup, SS                   +18.9 ps     +19.0 ps     +19.1 ps
FF endpoints under 10 ps          19           32           0
Tree stage / global route         147 / 231 s  146 / 251 s  157 / 279 s
================================= ============ ============ ============

The tree stage of T8 inserted 364 ``HB4xp67``, 127 ``HB3xp67``, 243
``HB2xp67`` and 812 ``HB1xp67`` (1,414 ``HB4xp67`` in F15); global route added
6 ``HB2xp67`` and 338 ``HB1xp67``, and its second pass 10 ``HB1xp67`` (211 and
7 ``HB4xp67`` in F15). Worst setup held, but T8 failed the bar on hold: 32
endpoints read under 10 ps at FF alone, against 19 in F15.

All 32 are input port paths: 20 from ``trk_word`` and ``trk_valid`` into
``u_track.s0_word`` and ``s0_valid``, 9 from ``pix_data`` into
``u_ingress.input_word``, and 3 from ``scan_in`` ports into the first flop of a
chain. Timed in the flow's own session (slow and fast corner) each read
exactly 3.42 ps (``core_clk``) or 1.23 ps (``in_clk``) better at FF than at FF
alone. The port budgets count from the register clock pin that
``at_mean_arrival`` picks when the constraints are read, the one nearest the
mean at every corner loaded; with two corners that pin arrives later at FF
than the one FF alone picks. F15's 19 were the same kind (all
``u_track.s0_word``): the larger ``HB4xp67`` had hidden most of them. T9
restates each referenced input's minimum delay against its own pin, less
the early FF arrival of that pin over the pin that FF alone picks, before
each hold repair and in the ECO (3.56 and 1.23 ps on T9's global route). On
T8's database that made the flow's fast view equal FF alone on all 32 paths,
and T9 left none under the margin. T9 met both bars, and its commit with the
report's new table is the release candidate 3d0b510.

The sign-off command reads the extraction before the constraints, so its
pick can differ from the flow's reports, which read the constraints first:
in X15, ``u_track.s0_word[43]`` read +7.3 ps at FF in the command and +8.3 ps
in the flow's final report of one corner.

4 The release run
=================

F16 and X16 are one ``make signoff`` of commit 3d0b510 from a clean clone
into an empty ``build/``, beside the locked limits and the locked bench. It
took 108 minutes and 47 seconds, with the CI run (748 s) sharing the machine
from synthesis to global route and the new ``make delay_cells`` step
(6 minutes) at the end.

Stages of F16 (slack at SS on ``core_clk``, ps): placement +12.7, tree +20.0
(1,547 delay cells: 374 ``HB4xp67``, 117 ``HB3xp67``, 242 ``HB2xp67``, 814
``HB1xp67``; 167 s), global route +19.1 against its margin of 15 (6
``HB2xp67`` and 348 ``HB1xp67``, then 9 ``HB1xp67``; 339 s), detailed route to 0
markers in 43.2 minutes at 23.0 GB, ECO without a swap (worst setup +42.2,
worst hold +5.6), final +42.2. Placement and the tree's timing equal F15's,
and global route gives trial T9's count of each delay cell at each repair
and its slack.
Every stage loss is within its margin (``make stage_margins``): tree to
global route 0.9 ps against 20, global route to final -23.1 ps (a gain)
against 15.

X16: SIGNOFF PASS, 28 checks passed, the lock included (frozen, antenna,
rebuilt, levels, faults and record not applicable); 24 of the 25 steps of
``make signoff`` passed, and the correlation failed at 60.7%. The flow's SS
extraction equals the command's ``parasitics/SS.spef`` below the header. The
flow's final worst setup (+42.2 ps) is the command's. The worst FF hold
differs: the command reads +4.0 ps on ``scan_in[6]`` into
``u_address.g_accumulator[1].accumulator_x[3]/SI`` through one ``HB1xp67``,
where the flow's report of one corner reads that path at +6.2 ps and its
worst at +5.6 ps. The command reads the extraction before the constraints,
so ``at_mean_arrival`` picks the reference pin of the port budgets with the
extraction loaded; the flow's report scripts, and the hold repair's port
budgets (section 3), read the constraints first and pick without
parasitics. The same report with the extraction read first (a probe, not
committed) gives +4.0 ps on that path, equal to the command.

The margins hold on F16's own netlist: the 95th percentile of the setup
optimism is 14.7 ps (margin 15). The FF hold correlation has all of the
worst 1,000 endpoints within 20 ps (largest 9.2 ps, 95th percentile 4.4 ps),
and the ECO's reading equals the final extraction's on all 2,116 endpoints
(``make eco_floor``).

5 Against release 1.3
=====================

The delay-cell figures are ``make delay_cells`` on each release's final
database (F15: run Q12; F16: the step of X16). A cell is excess when hold at
every corner keeps the 10 ps margin with part or all of its delay taken out;
the excess delay is the part of the excess cells' delay on SS setup paths
that hold can spare (the report's "of which could go"), beside the excess
cells' whole delay there.

=================================== ========================== ==========================
Item                                X15 (release 1.3, F15)     X16 (release 1.4, F16)
=================================== ========================== ==========================
Sign-off command                    SIGNOFF PASS, 28           SIGNOFF PASS, 28
Delay cells                         1,632 (1,611 ``HB4xp67``,  1,910 (374 ``HB4xp67``, 117
                                    21 ``BUFx2``)              ``HB3``, 248 ``HB2``, 1,171
                                                               ``HB1xp67``)
Delay-cell area                     166.0 um2                  134.8 um2
Excess delay cells (whole)          1,493 (97)                 1,420 (39)
Excess delay, SS setup paths        122.0 ns (excess cells'    35.4 ns (93.6 ns)
                                    179.3 ns)
All delay cells' delay, SS setup    195.1 ns                   113.7 ns
Placed cells, cell area             61,053, 7,859.3 um2        61,326, 7,827.4 um2
Utilization (cells, taps, banks)    51.6%                      51.4%
Power, leakage (estimate, TT)       82.79 mW, 1.212 mW         82.77 mW, 1.212 mW
Setup at SS, TT, FF                 +40.5, +216.6, +295.8 ps   +42.2, +216.4, +294.1 ps
Hold at SS, TT, FF                  +20.2, +13.4, +5.5 ps      +17.7, +11.2, +4.0 ps
FF endpoints within 5 ps            0                          1 (``scan_in[6]``, +4.0 ps)
Flow's final FF hold against        +5.5 against +5.5 ps       +5.6 against +4.0 ps
command
Clock pin slew at TT                24.1 ps (limit 60)         24.6 ps (limit 60)
Static IR drop                      1.09% (7.7 mV)             1.11% (7.8 mV)
Clock skew (command)                61.7 ps                    61.1 ps
SLVT share                          23.1%                      23.0%
DRC beyond stock rules              0 (44 of 216 windows)      0 (44 of 216 windows)
Detailed route, time and peak       43.2 min, 24.0 GB          43.2 min, 23.0 GB
Correlation, worst 1,000            65.9% (659)                60.7% (607)
Mean, std, 95th percentile          -13.1, 13.1, 13.1 ps       -13.0, 14.7, 14.7 ps
Term std: clock, short, moved       3.6, 5.5, 1.5 ps           3.7, 5.5, 1.2 ps
Term std: plain, check, path        9.4, 0.9, 3.0 ps           9.9, 0.8, 4.4 ps
FF hold correlation within 20 ps    1000 of 1000 (largest 9.0) 1000 of 1000 (largest 9.2)
``make signoff`` time               96 min 18 s (24 steps)     108 min 47 s (25 steps)
=================================== ========================== ==========================

The FF endpoints within 5 ps are counted on the command's list of the ten
worst FF hold paths, whose tenth lies above 5 ps in both runs (X15: 5.5 ps
first; X16: 4.0, then 5.6 ps). The delay-cell area fell by 31.2 um2, and the
cell area by 31.9 um2; the delay that hold does not need fell by 71%, and
the delay cells no longer lie on the near-critical setup paths (the least SS
setup slack through an excess cell is 78.5 ps, 77.6 ps in F15). Worst setup
at SS rose by 1.7 ps, on the same endpoint (``u_track.start_y[15]``), which
holds no delay cell. FF hold is 1.5 ps thinner, on an input port path (see
section 4). The correlation fell from 65.9% to 60.7%: its standard
deviation rose from 13.1 to 14.7 ps, most in the plain-net and path terms,
and the mean stayed at -13 ps; it remains open with release 1.3's row in
``signoff/pending``.

6 What stays open
=================

- The correlation misses 95%: 60.7% in X16 (65.9% in X15, best 68.7% on
  F13's netlist), with a standard deviation of 14.7 ps. ``signoff/pending``
  keeps release 1.3's row and cause (coupling to neighbours), as this
  release left the correlation alone.
- The hold repair's port budgets at FF and the flow's reports of one corner
  pick the reference pin before any parasitics, the command with the
  extraction loaded. On X16's worst FF hold path (``scan_in[6]``) that puts
  the command 2.2 ps below the flow (+4.0 against +6.2 ps), and the flow's
  final FF hold figure (+5.6 ps) is no longer the command's (+4.0 ps).
  Reading the extraction, or the stage's estimate, before the constraints
  in the reports, and picking the pin with the stage's parasitics in
  ``flow/hold.tcl``, would remove the difference; neither is made.
- 1,420 of the 1,910 delay cells are still excess in part (39 whole): a cell
  with any delay to spare at every corner counts, and with four sizes about
  8 ps apart at FF most have some. What hold can spare is 35.4 ns
  summed on SS setup paths, and none lies within 78.5 ps of setup slack.
- The step delays of ``flow/hold.tcl`` (40.2, 31.5, 23.4 and 15.9 ps at FF)
  are the medians measured on release 1.3's tree database (Q12); on F16's
  final database the same medians read 39.4, 30.7, 22.7 and 15.2 ps. They
  are fixed figures, not measured in each run.
- ``make signoff`` took 12.5 minutes longer: 6 for the new
  ``make delay_cells`` step, which times each corner in turn, and the rest
  while the CI run shared the machine (global route 339 s against T9's
  279 s).

7 Report excerpts
=================

Short excerpts of X16's reports, as written (``build/`` is not committed).

Verdict of the sign-off command::

    SIGNOFF PASS stripe_splitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Delay cells (``make delay_cells``)::

    delay_cells: 1910 delay cells, 1420 excess (39 whole), excess cells add 93584.9 ps on setup paths at SS (35360.1 ps could go), least SS setup slack through one 78.5 ps (hold8136)

Hold repair of the tree stage (``build/cts/cts.log``)::

    hold: core_clk inputs' minimum delay -2.05 ps, against the pin that fast alone picks
    hold: HB4xp67_ASAP7_75t_R to -21.5 ps: 374 HB4xp67_ASAP7_75t_R
    hold: HB3xp67_ASAP7_75t_R to -13.4 ps: 117 HB3xp67_ASAP7_75t_R
    hold: HB2xp67_ASAP7_75t_R to -5.9 ps: 242 HB2xp67_ASAP7_75t_R
    hold: HB1xp67_ASAP7_75t_R to 10.0 ps: 814 HB1xp67_ASAP7_75t_R

Stage margins (``make stage_margins``)::

    from     to       clock        from_ps      to_ps  lost_ps   margin
    place    cts      core_clk        12.7       20.0     -7.3     10.0
    place    cts      in_clk         362.6      381.0    -18.4     10.0
    cts      groute   core_clk        20.0       19.1      0.9     20.0
    cts      groute   in_clk         381.0      386.8     -5.8     20.0
    groute   final    core_clk        19.1       42.2    -23.1     15.0
    groute   final    in_clk         386.8      399.3    -12.5     15.0

Worst setup paths at SS and hold paths at FF (``make worst_paths``, first
two each)::

    slack_ps from_unit        to_unit          stages  cell_ps  wire_ps limiter               endpoint
        42.2 u_track          u_track              18    693.3     23.3 cells                 u_track.start_y[15]$_DFF_P_/D
        42.3 u_track          u_address            17    757.4     25.2 cells                 u_address.g_accumulator[11].accumulator_x[22]$_DFF_P_/D
         5.6 u_rotator        u_address             2     16.1      0.2 rotator span          u_address.g_lane_area[6].fraction_y[2]$_DFF_P_/SI
         5.9 u_config         u_address             1      0.0      0.3 wire                  u_address.read_scale[4]$_DFF_P_/SI

Correlation (``make correlation``) and hold correlation::

    correlation: 607 of 1000 endpoints within 20 ps (60.7 %), 95 % required, 95th percentile 14.7 ps, the stage's global route
    hold_correlation: FF, 1000 of 1000 endpoints within 20 ps, mean 0.9 ps, std 1.7 ps, 95th percentile 4.4 ps, largest 9.2 ps
