.. ============================================================================
.. release_1_2_runs.rst : runs Q2 to X12, release 1.2
.. ============================================================================

==============================
Runs Q2 to X12: release 1.2
==============================

1 Runs
======

Release 1.2 is commit 1945f38. It keeps the RTL of commit 1832f7c and the
flow of the candidate (commit abdbd9c, "Runs Q1 to X10: release 1.2
candidate"), with three changes: global route repairs setup to 30 ps in place
of 25 ps, the ECO stage's setup floor is 40 ps in place of 20 ps, and the
correlation report gives the spread of each term. Runs Q2 and Q3 are
analyses on the final database of F10, Q4 on F8's and Q5 on F10's and F11's;
F11 and X11 are the first clean-checkout run, F12 and X12 the release run.

==== =========== ==========================================================================
Run  Commit      What
==== =========== ==========================================================================
Q2   1945f38     F10's final netlist, the correlation split again with the spread of each
                 term (flow RC, the stage-delay fit of K3)
K4   1945f38     the stage-delay fit (K3's objective) against the extraction that sign-off
                 times, on F10's final netlist, and its correlation
K5   1945f38     the capacitance fit (K1's objective), the same
K6   1945f38     the joint fit of capacitance and Elmore delay (K2's objective), the same
Q3   1945f38     F10's setup slack per endpoint as the ECO stage reads it against the
                 final extraction, and the setup that each of F10's 16 swaps cost
F11  1945f38     ``make signoff`` from a clean checkout into an empty ``build/``: the flow
X11  1945f38     the same ``make signoff``: the sign-off command and the project's
                 scripts; the checkout had no locked limits beside it, so the command's
                 lock check did not compare them (``signoff lock`` afterwards: LOCK PASS)
Q4   1945f38     the correlation report of 1945f38 on F8's final database, against
                 F8's own extraction (X8's reference) and against the command's (Q1's)
Q5   99163d1     clock pin arrivals of the track and address units, estimate against
                 extraction, on F10 and F11
F12  1945f38     a second clean checkout into an empty ``build/``, this time beside the
                 locked limits: the flow
X12  1945f38     the same ``make signoff``: the release run
==== =========== ==========================================================================

2 The spread of the correlation
===============================

The correlation report now gives, for each path class, the standard
deviation of the slack difference and of each of its terms, and each term's
share of the difference's variance (its covariance with the difference over
that variance; the shares sum to 1). On F10's netlist with the flow's RC
(run Q2, 647 of 1,000 within 20 ps, as X10):

========================== ===== ======= ======= ======= ======= ======= ======= =======
Class                      Count Slack   Clock   Short   Moved   Plain   Check   Path
========================== ===== ======= ======= ======= ======= ======= ======= =======
All, std (ps)              1000  17.3    5.2     5.5     3.7     12.0    1.0     6.1
All, share                       1.00    0.12    0.23    0.10    0.56    0.01    -0.02
Rotator and selector, std  411   20.9    3.8     6.2     5.0     14.8    1.0     7.7
Rotator and selector,            1.00    0.09    0.24    0.13    0.57    0.01    -0.04
share
Local, std                 584   9.5     5.9     4.3     2.4     6.3     0.9     4.5
Local, share                     1.00    0.30    0.19    0.09    0.35    -0.02   0.08
========================== ===== ======= ======= ======= ======= ======= ======= =======

The means are as before (short nets -7.7 ps, plain -0.4 ps, clock -1.3 ps,
check +1.9 ps, path -2.1 ps over all 1,000 endpoints), but the spread is not
where the mean is. The short-net term, which carries the local paths'
pessimism, has a standard deviation of 5.5 ps and 23% of the variance; the
term of the other nets (10 um or more, on their guide layers) has 12.0 ps
and 56%, and on the rotator and selector paths 14.8 ps. A difference whose
standard deviation is 17.3 ps cannot have 95% of its values within 20 ps at
any mean: that needs a standard deviation of about 10 ps, which the plain
term alone exceeds.

Per stage, on the nets of 10 um or more, the error has no common sign by
layer: stages routed on M4 alone read 2.1 ps optimistic on average and
those on M5 and M6 4.3 ps pessimistic, with a mean absolute error of 2.75 ps
a stage (Q2, stages on the worst paths). A rotator or selector path has a
dozen such stages, and their errors add.

3 The estimate fitted again against the corrected extraction
============================================================

``make estimate_fit``'s machinery (probe, then the fit script in each mode)
was run on F10's final database against its SS extraction, which now equals
the command's, and each fit was timed by ``correlation.tcl`` on the same
netlist. The flow's RC is K3's fit of F6's netlist, made against the former
extraction.

======================== ============ ============ ============ ============
Figure                   Flow (Q2)    K4 stage     K5 cap.      K6 joint
======================== ============ ============ ============ ============
Within 20 ps             647          640          745          629
Mean (ps)                -10.3        -9.7         +13.4        +19.0
Standard deviation (ps)  17.3         17.6         19.6         21.6
95th percentile (ps)     28.2         29.6         57.2         67.6
Rotator and selector     269 (-0.5)   262 (+0.7)   209 (+24.8)  168 (+32.2)
Local                    375 (-17.1)  375 (-17.0)  531 (+5.4)   456 (+9.8)
Plain term std (ps)      12.0         12.2         15.9         17.8
Stage std a load, nets   5.34         5.28         6.36         6.26
of 10 um or more (ps)
======================== ============ ============ ============ ============

The stage-delay fit (K4) lands on the flow's figures: its values differ
from K3's mainly in the cuts (V2 17.9 and V3 30.7 ohm in place of 7.5 and
10.8, since the estimate lumps each pin's stub with its via), and the
correlation does not move. The capacitance fit (K5) reaches 74.5% by
lowering every layer's capacitance until the local paths centre, and the
rotator and selector paths then read 24.8 ps optimistic on average and the
95th percentile 57.2 ps: a global route that repaired to such an estimate
would leave setup misses after extraction. The joint fit (K6) is worse on
every figure. None is adopted; the flow keeps K3's fit. No fit moves the
per-load spread of the stage delay on the longer nets (5.28 to 6.36 ps
against 5.34), which is what limits the correlation.

4 A finer global-route grid
===========================

The record named the stub from each pin to the centre of its gcell as the
mechanism of the short nets' pessimism, and a finer gcell grid as a change
to try. It was not tried. The global router of this OpenROAD (26Q2) sets its
tile itself from the routing tracks, 0.57 um on this block (570 database
units, the grid written into F10's global-route database), and neither
``global_route`` nor any other command of the tool takes a tile size. The
short-net term also no longer dominates the spread (section 2), so a finer
grid would move the local paths' mean, which K5 shows is not the limit.

5 Margins derived again
=======================

Global route: setup to the 95th percentile of the estimate's optimism over
the worst 1,000 endpoints of F10 against the corrected extraction, 28.2 ps
(Q2), so 30 ps; hold to the largest optimism among the 882 endpoints that
hold repair left at its target (estimated slack 10 to 15 ps), 8.5 ps at FF
(``make hold_correlation`` in X10), so 10 ps as before. All 66 endpoints
whose estimated slack is under 50 ps read 9.7 ps or more below extraction.

ECO stage (run Q3, ``make eco_floor`` on F10): the ECO times the routed
database on the parasitics extracted for it, and the final database is
timed on its own extraction; at every one of the 2,116 worst setup endpoints
(up to 1,000 a path group) the two readings are equal to 0.01 ps. The floor
therefore has only to cover what a swap itself costs, since the ECO reads a
cell's setup slack before it swaps the cell. F10's 16 swaps cost the paths
through each cell 12.2 ps (the ``scan_in[15]`` port buffer, L to R) and 23.5
to 36.6 ps (15 launching ``SDFHx1`` flops, L to R, whose clock-to-output
grows). The floor is 40 ps. The former 20 ps did not cover a flop's swap;
it did no harm in F10 only because every swapped flop had 125 ps or more.
``make eco_floor`` fails where the ECO reads an endpoint more than 1 ps
better than the final extraction; its cut copy lowers the final reading of
the worst endpoint by 5 ps and fails.

The swap costs of Q3 came from a probe of the form that is now ``make
swap_cost`` (commit 99163d1); on F11 that target gives 13 swaps, 11.4 ps for
the ``scan_in[15]`` port buffer and 27.6 to 36.1 ps for the 12 flops, all
under the 40 ps floor.

6 The release run
=================

F11 and X11 were one ``make signoff`` of commit 1945f38 from a clean clone
into an empty ``build/``. The clone stood where no locked limits lay beside
it, so the command's lock check read "not applicable" and the verdict
counted 27 checks; ``signoff lock`` in that clone, with the locked limits
then put beside it, gave LOCK PASS. F12 and X12 repeat the run from a second
clean clone that stands beside the locked limits, and are the release run.
F12's final DEF, netlist and SS extraction are byte for byte F11's, so the
flow's figures below hold for both; X12's are given in section 7.

Stages of F11 (slack at SS on ``core_clk``, ps): placement +12.7, tree +20.0
(1,414 hold buffers), global route +31.8 against its margin of 30 (180 and 2
hold buffers in the two hold repairs), detailed route to 0 violations, ECO
13 swaps with worst setup +42.5 and worst hold +1.8, final +42.5. Placement
and the tree equal F10's; global route gained 5.9 ps from the larger margin.
Every stage loss is within its margin (``make stage_margins``): tree to
global route -11.8 ps (a gain), global route to final -10.7 ps (a gain).

X11: SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt,
levels, faults and record not applicable); 23 of the 24 steps of ``make
signoff`` passed, the correlation failed at 68.1%. The flow's SS extraction
equals the command's ``parasitics/SS.spef`` byte for byte below the header.
The flow's final worst setup (ECO stage and ``make worst_paths``) reads
+42.5 ps, as the command does. The flow's worst hold at FF reads +3.3 ps
where the command reads +2.3 ps, on the same path (``scan_in[15]`` into
``g_lane[4].u_lane.blended[5]``'s scan input): the input delay is taken
from the clock arrival at a reference pin, which the flow's OpenSTA session
puts at 189.0 ps and the command at 188.0 ps; the capture side agrees to
0.1 ps. So on paths from ports constrained by a reference pin the flow's
hold reads up to 1 ps optimistic (X10 had the same, +3.6 against +2.5 ps).

7 Against release 1.1
=====================

X12: SIGNOFF PASS, 28 checks passed, the lock included (frozen, antenna,
rebuilt, levels, faults and record not applicable); 23 of the 24 steps of
``make signoff`` passed, and the correlation failed at 68.1%. Every figure of
the command's report, and every report of the project's scripts compared
(stage margins, worst paths, correlation split, hold correlation, ECO
reading, clock skew), is the same as X11's. ``make signoff`` took 93 minutes
and 52 seconds.

=================================== ========================== ==========================
Item                                X8 (release 1.1, F8)       X12 (release 1.2, F12)
=================================== ========================== ==========================
Setup at SS, TT, FF                 +15.5, +210.1, +289.3 ps   +42.5, +209.8, +288.5 ps
Hold at SS, TT, FF                  +12.6, +11.5, +5.0 ps      +12.1, +6.5, +2.3 ps
Flow's final setup against command  +32.4 against +15.5 ps     +42.5 against +42.5 ps
Flow's final FF hold against        +5.0 against +5.0 ps (Q1)  +3.3 against +2.3 ps
command
Flow's extraction against command's cuts from the estimate     equal below the header
                                    (V2 7.5 against 17.2 ohm)
Worst setup endpoint                ``u_track.start_x[17]``,   ``u_address`` accumulator
                                    through ``hold9212``       ``accumulator_x[23]``, no
                                                               delay cell
Placed cells, cell area             61,109, 7,865.8 um2        61,019, 7,856.4 um2
Hold delay cells (picture count)    n/a                        1,596
SLVT share                          23.1%                      23.1%
Power (estimate, TT)                83.0 mW                    83.0 mW (82.96)
DRC beyond stock rules              0 (44 of 216 windows)      0 (44 of 216 windows)
Static IR drop                      1.21%                      1.19% (8.3 mV)
Clock pin slew at TT                52.5 ps                    57.5 ps (limit 60)
Clock skew (command)                85.7 ps                    73.9 ps
Correlation, worst 1,000            57.8% (578)                68.1% (681)
Mean, std, 95th percentile          -15.0, 18.0, 25.4 ps       -8.2, 18.9, 30.2 ps
Rotator and selector                261 of 363 (-2.3 ps)       298 of 415 (+1.8 ps)
Local                               316 of 632 (-22.2 ps)      378 of 576 (-15.2 ps)
Other                               1 of 5 (-23.7 ps)          5 of 9 (-18.5 ps)
FF hold correlation within 20 ps    1000 of 1000               997 of 1000 (largest 27.0)
=================================== ========================== ==========================

X8's correlation terms come from run Q4, the correlation report of 1945f38
on F8's database against F8's own extraction, which gives X8's 57.8% again.
By term, means and standard deviations over the 1,000 endpoints (ps):

========== =============== =============== ===============
Term       X8 (Q4)         Q1 (F8, kit)    X12 (F12)
========== =============== =============== ===============
Clock      -1.2, 4.4       -1.3, 4.5       +0.4, 10.6
Short      -9.2, 5.9       -8.0, 5.9       -7.5, 5.6
Moved      -0.1, 5.8       -0.1, 6.2       +0.7, 7.8
Plain      -3.4, 9.6       -1.8, 9.6       -0.8, 11.5
Check      +1.5, 1.0       +1.5, 0.9       +2.2, 1.3
Path       -2.6, 6.7       -2.4, 5.6       -3.1, 8.9
Difference -15.0, 18.0     -12.1, 17.7     -8.2, 18.9
========== =============== =============== ===============

8 The clock term in F11
=======================

The clock term's spread doubled from F10 (5.2 ps) to F11 (10.6 ps), and on
the local paths it holds 73% of the variance. Its largest values, up to
27 ps either way, are at the address unit's accumulators and the track
unit's registers: track endpoints read 17.2 ps pessimistic in the clock term
on average (8.1 in F10) and address endpoints 13.2 ps optimistic (1.5 in
F10). ``make clock_estimate`` (run Q5; on F10 a probe of the same form,
before the target was committed) shows why. The estimate puts the
clock of the free registers' leaves 29 to 30 ps later than extraction in both
runs, and that of the gated branches (the address unit's accumulator and
area clocks, the track unit's pass and stage clocks) 44 to 50 ps later in
F11 against 29 to 40 ps in F10, while the extracted arrivals moved by less
than 1 ps. The trees are the same in both runs (F11's tree stage equals
F10's); the change lies in the global route of the trunk ahead of the gated
branches, which the estimate draws 11 ps slower in F11 than in F10. A path
launched from a free register and captured on a gated branch, or the
reverse, carries that difference whole. The clock estimate is pessimistic on
every branch (1.6 ps a stage on the worst paths' trees), and by a
different amount on each.

9 What stays open
=================

- The correlation misses 95%: 68.1% in X12 (and X11), the best figure on any flow
  netlist with the flow's estimate (64.7% on F10, 57.8% on F8 against its
  former reference). Its limit is the spread, not the mean: the difference's
  standard deviation is 17 to 19 ps on every netlist and with every fit
  (K4 to K6), where 95% within 20 ps needs about 10 ps. The spread comes
  from the longer nets' stage delays (5.3 ps a load, which no per-layer RC
  moves) adding along the rotator and selector paths, and in F11 also from
  the clock estimate of the trunk ahead of the gated branches (section 8).
  It stays in ``signoff/pending``.
- FF hold is thin: +2.3 ps at ``scan_in[15]`` into a scan input. The ECO
  stage already swapped the path's only cell, the port buffer, to the
  slowest threshold voltage, and the estimate reads that endpoint 15 ps
  optimistic, so global route's hold repair does not see it; a delay cell
  there would need a detailed route again.
- On port paths whose input delay follows a reference pin, the flow's hold
  reads up to 1 ps better than the command's (section 6).
- The clock pin slew at TT is 57.5 ps against the limit of 60 ps.
- In F10 delay cells remained on ``start_x`` bits 5, 7, 9, 15, 20 and 21,
  whose worst hold paths had 23 to 69 ps at FF, so some may be more than
  needed; their cause was not traced, and F11 was not checked for them.
- The global router's tile could not be made finer in this OpenROAD
  (section 4).

10 Report excerpts
==================

Short excerpts of X12's reports, as written (build/ is not committed).

Verdict of the sign-off command::

    SIGNOFF PASS stripe_splitter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stage margins (``make stage_margins``)::

    from     to       clock        from_ps      to_ps  lost_ps   margin
    place    cts      core_clk        12.7       20.0     -7.3     10.0
    place    cts      in_clk         362.6      362.5      0.1     10.0
    cts      groute   core_clk        20.0       31.8    -11.8     20.0
    cts      groute   in_clk         362.5      354.4      8.1     20.0
    groute   final    core_clk        31.8       42.5    -10.7     30.0
    groute   final    in_clk         354.4      362.6     -8.2     30.0

Worst setup paths at SS (``make worst_paths``, first five)::

    Worst 20 core_clk setup paths, func, SS (ps)
    slack_ps from_unit        to_unit          stages  cell_ps  wire_ps limiter               endpoint                                 delay_cells
        42.5 u_track          u_address            21    740.1     34.0 cells                 u_address.g_accumulator[11].accumulator_x[23]$_DFF_P_/D -
        43.9 u_track          u_address            21    739.0     33.1 cells                 u_address.g_accumulator[11].accumulator_x[22]$_DFF_P_/D -
        45.0 u_packer         g_lane[11]           23    763.5     50.3 cells                 g_lane[11].u_lane.dose[4]$_DFF_P_/D      -
        48.7 u_packer         g_lane[11]           23    758.4     49.0 cells                 g_lane[11].u_lane.dose[3]$_DFF_P_/D      -
        50.3 u_track          u_address            22    736.8     38.6 cells                 u_address.g_accumulator[6].accumulator_x[18]$_DFF_P_/D -

Worst hold paths at FF (first three)::

    Worst 10 hold paths, func, FF (ps)
    slack_ps from_unit        to_unit          stages  cell_ps  wire_ps limiter               endpoint                                 delay_cells
         3.3 top              g_lane[4]             2     24.4     16.6 wire                  g_lane[4].u_lane.blended[5]$_DFF_P_/SI   -
         5.1 u_rotator        u_rotator             2      9.3      0.3 rotator span          u_rotator.bank_lanes[154]$_DFF_P_/D      -
         5.1 u_packer         u_selector            1      0.0      0.3 rotator span          u_selector.quad_fraction_x[16]$_DFF_P_/SI -

ECO reading against the final extraction (``make eco_floor``)::

    eco_floor: 2116 endpoints, largest ECO optimism 0.00 ps, 0 over 1.0 ps

Correlation (``make correlation``)::

    correlation: 681 of 1000 endpoints within 20 ps (68.1 %), 95 % required, 95th percentile 30.2 ps

Clock estimate by branch (``make clock_estimate`` on F11, equal to F12)::

    core_clk                                     9 pins, extracted  254.8 ps, estimate less extraction   40.6 ps
    core_clk_regs                              167 pins, extracted  358.2 ps, estimate less extraction   29.3 ps
    delaybuf_11_core_clk                         1 pins, extracted  283.5 ps, estimate less extraction   41.6 ps
    delaybuf_13_core_clk                         1 pins, extracted  256.0 ps, estimate less extraction   40.5 ps
    u_address.accumulator_clk                  456 pins, extracted  355.3 ps, estimate less extraction   49.6 ps
    u_address.area_clk                         247 pins, extracted  372.5 ps, estimate less extraction   44.0 ps
    u_track.g_pass[0].current_clk               88 pins, extracted  372.7 ps, estimate less extraction   47.2 ps
    u_track.g_pass[0].pending_clk               94 pins, extracted  377.4 ps, estimate less extraction   49.0 ps
    u_track.g_pass[1].current_clk               88 pins, extracted  360.4 ps, estimate less extraction   45.9 ps
    u_track.g_pass[1].pending_clk               94 pins, extracted  376.7 ps, estimate less extraction   47.0 ps
    u_track.g_pass[2].current_clk               88 pins, extracted  373.4 ps, estimate less extraction   47.8 ps
    u_track.g_pass[2].pending_clk               94 pins, extracted  377.5 ps, estimate less extraction   46.8 ps
    u_track.g_pass[3].current_clk               88 pins, extracted  374.8 ps, estimate less extraction   47.7 ps
    u_track.g_pass[3].pending_clk               94 pins, extracted  375.8 ps, estimate less extraction   47.2 ps
    u_track.s0_clk                              48 pins, extracted  373.5 ps, estimate less extraction   46.6 ps
