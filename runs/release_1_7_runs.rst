.. ============================================================================
.. release_1_7_runs.rst : runs Q18 to LX6, release 1.7
.. ============================================================================

==========================================
Runs Q18 to LX6: release 1.7
==========================================

1 Runs
======

Release 1.7 mends the 12-lane block's loss on ``in_clk`` from placement to
the tree, 13.1 ps against its margin of 10 ps in run F18. Placement now gives
each clock gate's clock pin the advance at which the tree clocks it, at both
levels and on both clocks, and each clock's allowance for the rest of the
loss is measured again. Both levels are laid out again from one ``make
signoff``. The runs are listed below.

==== =========== ==========================================================================
Run  Commit      What
==== =========== ==========================================================================
Q18  1ce6917     both levels rebuilt to the tree (the same stage slacks as F18 and LF4),
                 and ``make gate_advance`` on each tree database
T10  uncommitted placement to global route of the working tree that became commit
                 d769a71, from Q18's global placement, 12 lanes, 8 threads
T11  uncommitted the same, 16 lanes, 7 threads
F19  0f9d410     ``make signoff`` of both levels into an empty ``build/``, 12-lane flow;
                 sign-off run X20 inside it
LF5  0f9d410     the same run, derivative flow; sign-off run LX6 inside it
==== =========== ==========================================================================

2 Cause
=======

On F18 the worst ``in_clk`` path after the tree is the input word gate's
enable from ``pix_valid``. Timed with the same constraints on Q18's two
databases (``report_checks``), that enable had +542.0 ps at placement, with 85 ps of setup uncertainty (35
ps and the allowance of 50 ps), and +412.8 ps on the tree database, with 35
ps (the tree stage's own report, which picks the budgets' reference register
before its repairs, reads +416.1 ps). Of the 179.2 ps between them:

- 128.3 ps is the clock: the port budgets count from a register whose late
  arrival is 220.8 ps, while the gate, at the head of its branch of the
  ``in_clk`` tree, is reached at 92.5 ps by the early arrival that captures
  (106.5 ps late, so its advance is 114.3 ps; the rest is the early derate);
- 35.4 ps is a delay cell that the tree stage's hold repair put on
  ``pix_valid`` ahead of the input buffer, for the free registers of
  ``in_clk``, which are clocked after the budgets' reference;
- 5.3 ps is the gate's setup time with the tree's slew;
- 10.2 ps is the input buffer and the three-input AND, slower behind the
  delay cell (3.2 and 7.1 ps), less 0.1 ps on the port and the last wire.

The allowance of 50 ps had been measured before the enable passed the ready
gate. At 16 lanes the allowance of 92 ps was the whole measured loss of the
same enable, and there the hold repair puts two cells on ``pix_valid`` (79.0
ps). On ``core_clk`` the gates are clocked ahead too, and the tree stage's
own setup repair, to a margin of 20 ps, took back what they lost: the track
pass gates' enables had +44.2 ps at placement and +29.4 ps after the tree's
repair in Q18.

``make gate_advance`` (``flow/report/gate_advance.tcl``) lists each gate's
advance, its clock's mean register arrival less the arrival at its clock
pin, at SS on the tree database. On Q18 (ps):

============================== ============ ============== ===============
Gates (registers behind each)  Clock        12 lanes (F18) 16 lanes (LF4)
============================== ============ ============== ===============
lane gates (18 and 31)         ``core_clk`` 65.0 to 97.2   57.5 to 115.1
track, pass, configuration,    ``core_clk`` 98.9 to 119.0  96.2 to 170.3
packer (48 to 97)
rotator, address, selector     ``core_clk`` 175.3 to 206.1 148.8 to 211.3
(211 to 779)
ingress, writer, stage         ``in_clk``   113.6 to 114.7 112.6 to 116.5
(97 to 135)
============================== ============ ============== ===============

The largest advance of the middle group at 16 lanes is the packer's gray
gate (64 registers); the others of that group are at most 123.8 ps.

3 Mend
======

``flow/place.tcl`` gives each gate's clock pin its group's largest advance
as a negative latency of the ideal clock, and the gate's output pin a
latency of zero, so that only the check on the gate's enable moves (commit
d769a71). The groups and advances are per clock and per level in the
settings (``::place(gate_advance,CLOCK)``); a gate with more registers than
its table holds stops the stage (with an ``in_clk`` table that ends at 100
registers: ``place: u_ingress.u_first_gate.u_icg gates 130 registers, more
than the advance table holds``). With the advance applied to F18 and LF4,
each clock's loss from placement to the tree gives its allowance: ``in_clk``
61 ps at 12 lanes (from +477.0 ps at placement without an allowance, on the
same enable, to +416.1 ps) and 89 ps at 16 lanes (from the ``pix_restart``
output, +460.8 ps, to the enable, +372.1 ps); ``core_clk`` keeps 20 and 33
ps. The place and tree stages now also write each clock's worst slack on the
gates' enables and on the other endpoints (``3_place_enables.rpt``,
``4_cts_enables.rpt``).

T10 and T11 checked the change from Q18's global placements to global route
before the release run, and F19 and LF5 repeat them exactly. At placement
the 12-lane block repaired 303 endpoints against 298 in F18 (61 buffers
against 51, 434 resized cells against 312; cell area 10,049 against 10,047
um2), the derivative 154 against 146 (86 buffers against 59; 11,633 against
11,626 um2).

4 The release run
=================

F19 and LF5 are one ``make signoff`` (``tests/signoff.sh``) of commit
0f9d410 in a clean clone, beside the locked limits and the locked bench,
into an empty ``build/`` on a folder of its own, with both levels built side
by side and the detailed routes and sign-off runs taking one lock in turn.
Every stage ran at that commit. It ran 169 minutes, from 08:07 to 10:56.

Stages (slack at SS, ps, ``core_clk`` / ``in_clk``):

======================== =================== ===================
Stage                    F19 (12 lanes)      LF5 (16 lanes)
======================== =================== ===================
Placement                +10.2 / +416.0      +10.5 / +371.8
Tree                     +13.5 / +416.1      +16.6 / +372.1
Global route             +6.1 / +414.3       +35.2 / +363.0
Detailed route           0 markers, 36.9     0 markers, 47.3
                         min, 23.8 GB        min, 28.1 GB
ECO swaps                6 slower            2 slower
Final                    +11.3 / +420.9      +40.3 / +367.8
======================== =================== ===================

Stage margins (``make stage_margins``), loss in ps against the margin of the
stage that it leaves:

=================== ============ ============ ============ ============ ======
Step and clock      F18          F19          LF4          LF5          Margin
=================== ============ ============ ============ ============ ======
Placement to tree,  -7.3         -3.3         -7.2         -6.1         10
``core_clk``
Placement to tree,  13.1 (over)  -0.1         -3.3         -0.3         10
``in_clk``
Tree to route,      2.2          7.4          -17.2        -18.6        20
``core_clk``
Tree to route,      1.8          1.8          9.1          9.1          20
``in_clk``
Route to final,     -8.0         -5.2         -5.4         -5.1         15 / 35
``core_clk``
Route to final,     -5.9         -6.6         -10.3        -4.8         15 / 35
``in_clk``
=================== ============ ============ ============ ============ ======

The route-to-final margin is 15 ps at 12 lanes and 35 ps at 16. The step
passes at both levels; on F18 it failed on placement to the tree on
``in_clk``.

Sign-off. X20 and LX6: SIGNOFF PASS, 28 checks passed at each level.

Of the 50 steps of ``make signoff``, 48 passed: 25 of 26 for the 12-lane
block and 23 of 24 for the derivative, where the correlation failed at each
level. The views with their seen-to-fail copies, scan shift, four-state
reset, scan enable timing, the kit's RC and the ECO floor (each with its
seen-to-fail copy), the floorplan, chain, utilization and SLVT targets,
clock skew, the hold correlation, the guides, the stage margins, the RC fit,
the worst paths, the delay cells, the swap costs and the window proof with
its cut passed.

On the trees of F19 and LF5, ``make gate_advance`` finds every gate within
its group's advance in the settings (largest 96.9, 118.9, 206.1 and 114.7 ps
at 12 lanes; 115.1, 170.3, 211.3 and 116.5 ps at 16). At 12 lanes it lists
49 gates: placement's repair gave the gate ``u_track.g_pass[0].u_pending_gate``
the SLVT cell ``ICGx1_ASAP7_75t_SL``, which the report and the enable-slack
reports, matching the set-up's clock gate cell, leave out (section 6).

The 12-lane block's global route ended at +6.1 ps on ``core_clk``, under
its margin of 15 ps: setup repair reached +15.1 ps, and the hold repair
after it put three delay cells (128.0 ps) on ``trk_valid`` ahead of the
track's first-stage gate, whose enable was then the worst path. In the final
database the worst endpoints at SS are the track start registers
(``u_track.start_x``, +11.3 ps, 25 stages of cells), as in F18 (+23.3 ps),
and that enable is at +18.7 ps. The derivative's ECO left one FF hold path
under its 5 ps target (``u_track.s0_word[43]`` scan input, +2.8 ps).

Correlation. 757 of the worst 1,000 setup endpoints lie within 20 ps on the
12-lane block (75.7%, 82.6% in F18) and 563 on the derivative (56.3%, 79.3%
in LF4), with the estimate's optimism at 1.4 and 0.7 ps in the 95th
percentile. No attempt was spent on it; the rows in ``signoff/pending``
carry the figures.

5 Before and after
==================

The figures of release 1.6 (F18, X19, LF4, LX5) and release 1.7 (F19, X20,
LF5, LX6) are compared below.

========================================= ============== ============== ============== ==============
Figure                                    X19            X20            LX5            LX6
========================================= ============== ============== ============== ==============
Sign-off command                          PASS, 28       PASS, 28       PASS, 28       PASS, 28
Stage margins (project step)              FAIL (in_clk,  pass           pass           pass
                                          13.1 over 10)
Cells at synthesis                        59,904         59,904         72,886         72,886
Setup at SS, TT, FF (ps)                  +23.3, +184.5, +11.3, +176.4, +40.3, +222.4, +40.3, +230.0,
                                          +270.5         +265.6         +293.0         +295.7
Hold at SS, TT, FF (ps)                   +15.9, +12.1,  +20.9, +12.2,  +11.3, +10.0,  +10.1, +9.0,
                                          +5.1           +5.3           +5.4           +2.8
Cells after finish                        63,184         63,194         76,578         76,612
Cell area                                 8,128.5 um2    8,130.4 um2    9,754.9 um2    9,760.5 um2
Utilization (cells, taps, banks)          52.9%          52.9%          52.9%          53.0%
SLVT share                                21.8%          21.9%          22.3%          22.2%
Static IR drop, worst rail                1.02%          1.02%          1.02%          1.02%
Port skew, core_clk, SS                   30.7 ps        32.1 ps        32.7 ps        32.1 ps
Worst clock-pin slew at TT                35.2 ps        40.2 ps        38.6 ps        38.0 ps
Routed wire                               406,605 um     406,036 um     484,191 um     484,178 um
Power at TT, workload                     82.68 mW       82.69 mW       87.24 mW       87.24 mW
Correlation, worst 1,000 endpoints        82.6%          75.7%          79.3%          56.3%
Detailed route, time and peak             51.8 min,      36.9 min,      53.1 min,      47.3 min,
                                          23.7 GB        23.8 GB        29.2 GB        28.1 GB
========================================= ============== ============== ============== ==============

Detailed-route times are not comparable between the runs: F19 and LF5 ran
on another machine of the same kind. The 12-lane block's setup at SS fell
by 12.0 ps and the derivative's FF hold by 2.6 ps; both meet at every
corner.

6 What stays open
=================

- The correlation at both levels (75.7% and 56.3% against 95%); both fell
  from release 1.6 with the new placements.
- The hold repair after the tree delays ``pix_valid`` and ``trk_valid``
  ahead of the gates that they enable, for the free registers clocked after
  the budgets' reference; the ``in_clk`` allowance carries it (section 2),
  and the 12-lane global route ended under its margin on ``trk_valid``
  (section 4).
- Each gate group's advance is its largest on one run, so placement gives
  most gates more advance than the tree does, by up to 33 ps (12 lanes) and
  75 ps (16 lanes, the middle group, from the packer's gray gate).
- ``make gate_advance`` and the stages' enable-slack reports find clock
  gates by the set-up's cell, ``ICGx1_ASAP7_75t_R``. Placement's repair in
  F19 gave one gate (``u_track.g_pass[0].u_pending_gate``) the SLVT cell,
  so the 12-lane reports of the tree and later leave it out, and count its
  enable among the other endpoints. Placement's latencies are set before
  that repair and cover all 50 gates.
- The survivor 108 (106 at 16 lanes) of the mutants, which only a late
  synchronizer resolution reaches; ``make window_proof`` covers it.
- ``flow/route_repair.tcl`` is not a stage of the flow. It ran on release
  1.5's routed 12-lane database (commit 533da93); the routes of releases 1.6
  and 1.7 need no repair.
