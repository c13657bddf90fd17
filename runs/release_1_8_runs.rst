.. ============================================================================
.. release_1_8_runs.rst : runs Q19 to LX7, release 1.8
.. ============================================================================

==========================================
Runs Q19 to LX7: release 1.8
==========================================

1 Runs
======

Release 1.7's new placements lowered the correlation of the worst 1,000
setup endpoints from 82.6% to 75.7% at 12 lanes and from 79.3% to 56.3% at
16 lanes. Release 1.8 finds the endpoints that left the 20 ps band and
traces them to placement's repair of the ``core_clk`` clock gates'
enables, which release 1.7 timed with the gates' advance. Two mends were
tried in full runs before the one that was kept: each gate's own advance in
place of its group's largest, and a new fit of the estimate's RC. In the
release, only the ``in_clk`` gates take their advance at placement. Both
levels are laid out again from one ``make signoff``. The runs are listed
below.

==== =========== ==========================================================================
Run  Commit      What
==== =========== ==========================================================================
Q19  2560f0c     the correlation step on the final databases of F18, F19, LF4 and LF5,
                 with each endpoint's launch and capture clock paths written out, the
                 pending entries timed from each launching register group, and
                 ``make estimate_fit`` with its correlation on F19, LF5, F20 and LF6
T12  uncommitted placement and the tree of the working tree that became commit 00925f9,
                 from the global placement of F19 (placement on 8 threads, scan and
                 tree on 4), 12 lanes
T13  uncommitted the same from the global placement of LF5, 16 lanes
F20  00925f9     ``make signoff`` of both levels into an empty ``build/``, 12-lane flow;
                 sign-off run X21 inside it
LF6  00925f9     the same run, derivative flow, stopped after extraction; its
                 correlation from the project's step run on its final database
T14  uncommitted T12 with F19's estimate fit as the flow's RC, from global placement to
                 the tree, 12 lanes, 8 threads
T15  uncommitted the same, 16 lanes
F21  c54e893     ``make signoff`` of both levels with F19's fit and the gate tables and
                 allowances of T14 and T15, stopped in the 12-lane detailed route
                 (LF7, the derivative flow, stopped at the same time)
T16  uncommitted placement of the working tree that became commit cc70350, from the global
                 placements of F19 and LF5, 8 threads, both levels
F22  cc70350     ``make signoff`` of both levels into an empty ``build/``, 12-lane flow;
                 sign-off run X22 inside it
LF8  cc70350     the same run, derivative flow; sign-off run LX7 inside it
==== =========== ==========================================================================

2 Cause
=======

The correlation step splits each endpoint's difference (global-route slack
less extracted slack) into clock, stage and path terms. On all four
databases the estimate is pessimistic: the mean difference is -13.1, -12.5,
-14.5 and -17.0 ps (F18, F19, LF4, LF5), and the 95th percentile of its
optimism is under 2 ps. The 20 ps band therefore cuts through the densest
part of the distribution, and a shift of a few ps at a large group of
endpoints moves many of them out. The endpoints outside the band, by unit,
are listed below.

================================ ===== ===== ===== =====
Unit of the endpoint             F18   F19   LF4   LF5
================================ ===== ===== ===== =====
track (``u_track``)              64    103   8     235
lanes (``g_lane``)               86    112   138   129
address (``u_address``)          24    26    59    72
other                            0     2     2     1
all                              174   243   207   437
================================ ===== ===== ===== =====

Most of the fall is in the track's pending entries. Among the worst 1,000
endpoints of LF4, 349 are pending entries, whose worst paths start at the
first stage's word (``u_track.s0_word``, 263 endpoints, 7 outside the band)
or at a pass's later tag (86, none outside). In LF5 they start at the
release pointer (``u_track.release_ptr``, 248 endpoints, 198 outside) or at
the configuration entry (88, none outside). Timed from the release pointer
and from the first stage's word to all 352 pending entries (Q19, mean
extracted slack and the estimate's mean difference, ps):

==================================== ============== ==============
Pending entries, 16 lanes            LF4            LF5
==================================== ============== ==============
From ``release_ptr``, slack          153.7          141.4
From ``s0_word``, slack              143.4          172.6
Entries where ``release_ptr`` is     18             352
the worse of the two
From ``release_ptr``, difference     -20.7, 208 out -19.0, 201 out
From ``s0_word``, difference         -10.4, 4 out   -15.6, 75 out
==================================== ============== ==============

The estimate reads the paths from ``release_ptr`` about 20 ps pessimistic
in both releases, 8 ps of it in the clock term. The release pointer is a
free register, launched through the free registers' chain of five delay
buffers on short nets, and at ``u_track.g_pass[1].pending_entry[20]`` in
LF5 the estimate reads that launch clock 11.6 ps late against 3.5 ps on the
gated capture clock. In LF4 the paths from ``s0_word`` were the worse ones,
and the band held them. In LF5 they gained 29.2 ps and those from
``release_ptr`` lost 12.3 ps, so the worst path moved at every pending
entry.

Placement made that move. Release 1.7's placement gave each clock gate the
largest advance of its group of gates by register count, and at 16 lanes
the pending gates took the packer's gray gate's 171 ps, while the tree
clocks them 98 to 124 ps ahead. Placement's repair then worked on their
enables, which share the pass decode with the pending entries' data, and
added buffers in the decode. In LF5 ``rebuffer8718`` (32.7 ps at SS after
extraction) sits between the decode's ``_129130_`` and ``_129167_`` on the
path from ``release_ptr``, and placement inserted 86 buffers against 59 in
LF4. At 12 lanes the pending gates took 119 ps against 99 to 100 ps on the
tree, and their enables were again placement's worst (+10.4 ps). The worst
paths of the pending entries among F19's worst 1,000 endpoints all start at
``release_ptr`` (352 endpoints, 92 outside the band), where in F18 264 did
(33 outside) and 88 started at a later tag (27 outside).

3 Mends tried
=============

Each clock gate first took its own advance (commit 00925f9). The settings
gave one table per level of instance patterns and advances, each the
largest advance of the gates that it matches on the trees of Q18 and of F19
or LF5, rounded up. Clock gates are now found by their cell family, so
``make gate_advance`` and the enable-slack reports no longer leave out a
gate that repair swapped to another threshold voltage (F19's SLVT pending
gate), and ``make gate_advance`` lists the advance that placement gave each
gate. T12 and T13 repeated placement and the tree: at 16 lanes the pass
decode came out as in LF4 on the path from ``release_ptr`` to
``u_track.g_pass[1].pending_entry[20]``, without ``rebuffer8718``, and the
stage losses from placement to the tree were within their margins. The
release run of that commit (F20 and LF6) raised the correlation only to
77.6% and 60.1%. F20 passed the sign-off command (X21, setup +18.0 ps at
SS, hold +5.0 ps) and every stage margin. In LF6 the pending entries still
read 18.7 ps pessimistic (173 of 351 outside the band). Their worst paths
start at ``s0_word`` (175 endpoints, 85 outside), as most did in LF4, but
those read 20.1 ps pessimistic against 14.5 ps in LF4; the rest start at
``release_ptr`` (88, all outside) and the configuration entry (88, none
outside). The pass gates' enables were again
placement's worst enables (+14.0 and +24.2 ps after its repair, 12 and 16
lanes), and at placement the worst path from ``s0_word`` into
``u_track.g_pass[1].pending_entry[20]`` already differed from LF4's.

The estimate's per-layer fit dates from run F6, whose extraction used
release 1.0's fitted cut resistance. Fitted again on F19 by ``make
estimate_fit`` and timed on the same netlists (Q19), it raised the
correlation from 75.7% to 87.8% (F19), 77.6% to 88.0% (F20), 56.3% to
61.9% (LF5) and 60.1% to 74.7% (LF6), with the 95th percentile of the
optimism at most 5.8 ps. LF5's own fit gave 82.9% on F19 and 56.4% on LF5.
The virtual repair inside timing-driven global placement reads the layer
RC, so the new fit moves every cell (median 2.2 um at 12 lanes). On the new
placements each gate's advance moved by up to 39 ps, and at 12 lanes
``in_clk`` lost 104.8 ps from placement to the tree (T14), because hold
repair put two delay cells on ``pix_valid`` (78.6 ps) where F18's
placement took one (35.4 ps). The gate tables and the ``in_clk``
allowance were measured again on T14 and T15 (commit c54e893), and its
release run F21 was stopped in detailed route once F20 and LF6 pointed at
the core gates' enables (commit eb191e9 reverts it). The fit is not
adopted in this release.

4 Mend
======

The correlation follows placement's treatment of the ``core_clk`` gates'
enables at both levels:

====================================== ========== ==========
``core_clk`` gates at placement        12 lanes   16 lanes
====================================== ========== ==========
No advance (F18, LF4)                  82.6%      79.3%
Their own advance (F20, LF6)           77.6%      60.1%
Their group's largest advance (F19,    75.7%      56.3%
LF5)
====================================== ========== ==========

Only the ``in_clk`` gates now take their advance (commit cc70350). The
settings name the clocks whose gates take one (``place(advance_clocks)``)
and list the ``in_clk`` gates, and a gate of a listed clock that no
pattern matches stops the stage. The ``core_clk`` gates stay on the ideal
clock, as in release 1.6: the tree stage's repair, to its margin of 20 ps,
meets their enables, and ``core_clk`` gained 7.3 and 7.2 ps from placement
to the tree without the advance (F18, LF4). The ``in_clk`` loss that
release 1.7 mended lies on the input word gate, which keeps its advance.
T16 placed both levels from the global placements of F19 and LF5,
which equal those of F18 and LF4, and repeated the placements of F18 and
LF4 cell for cell. Only the ``in_clk`` slack differs (+417.0 ps against
+429.2 ps in F18, +371.8 ps against +368.8 ps in LF4), since the input word
gate takes its advance and the allowances are release 1.7's. The flow after
placement has not changed since release 1.6, so the release run is
expected to repeat F18 and LF4 from there on.

5 The release run
=================

F22 and LF8 are one ``make signoff`` (``tests/signoff.sh``) of commit
cc70350 in a clean clone, beside the locked limits and the locked bench,
into an empty ``build/`` on a folder of its own, with both levels built side
by side and the detailed routes and sign-off runs taking one lock in turn.
Every stage ran at that commit. It ran 177 minutes, from 15:00 to 17:57.

From placement on, F22 and LF8 repeat F18 and LF4: the placed cells stand
where they stood, the stage slacks are equal, and the correlation step's
reports of F22 and LF8 equal those of F18 and LF4 line for line. Only the
``in_clk`` slack at placement differs, since the input word gate now takes
its advance.

Stages (slack at SS, ps, ``core_clk`` / ``in_clk``):

======================== =================== ===================
Stage                    F22 (12 lanes)      LF8 (16 lanes)
======================== =================== ===================
Placement                +10.2 / +417.0      +10.5 / +371.8
Tree                     +17.5 / +416.1      +17.7 / +372.1
Global route             +15.3 / +414.3      +34.9 / +363.0
Detailed route           0 markers, 45.8     0 markers, 49.6
                         min, 23.5 GB        min, 29.1 GB
Final                    +23.3 / +420.2      +40.3 / +373.3
======================== =================== ===================

Stage margins (``make stage_margins``), loss in ps against the margin of the
stage that it leaves:

=================== ============ ============ ============ ============ ======
Step and clock      F19          F22          LF5          LF8          Margin
=================== ============ ============ ============ ============ ======
Placement to tree,  -3.3         -7.3         -6.1         -7.2         10
``core_clk``
Placement to tree,  -0.1         0.9          -0.3         -0.3         10
``in_clk``
Tree to route,      7.4          2.2          -18.6        -17.2        20
``core_clk``
Tree to route,      1.8          1.8          9.1          9.1          20
``in_clk``
Route to final,     -5.2         -8.0         -5.1         -5.4         15 / 35
``core_clk``
Route to final,     -6.6         -5.9         -4.8         -10.3        15 / 35
``in_clk``
=================== ============ ============ ============ ============ ======

Sign-off. X22 and LX7: SIGNOFF PASS, 28 checks passed at each level.

Of the 50 steps of ``make signoff``, 48 passed: 25 of 26 for the 12-lane
block and 23 of 24 for the derivative, where the correlation failed its 95%
target at each level. CI (``.ci/run`` from a fresh clone of cc70350 with an
empty HOME) passed 12 of 12 steps in 17.5 minutes, run beside the first 18
minutes of the release run at a low priority.

Correlation. 826 of the worst 1,000 setup endpoints lie within 20 ps on the
12-lane block (82.6%) and 793 (79.3%) on the derivative, as in F18 and LF4,
with the estimate's optimism at 1.2 and 1.9 ps in the 95th percentile.
The target of 95% stays open at both levels (``signoff/pending``).

6 Before and after
==================

The figures of release 1.6 (F18, X19, LF4, LX5), release 1.7 (F19, X20,
LF5, LX6) and release 1.8 (F22, X22, LF8, LX7) are compared below, the
12-lane block first.

========================================= ============== ============== ==============
Figure, 12 lanes                          X19            X20            X22
========================================= ============== ============== ==============
Sign-off command                          PASS, 28       PASS, 28       PASS, 28
Stage margins (project step)              FAIL (in_clk,  pass           pass
                                          13.1 over 10)
Setup at SS, TT, FF (ps)                  +23.3, +184.5, +11.3, +176.4, +23.3, +184.5,
                                          +270.5         +265.6         +270.5
Hold at SS, TT, FF (ps)                   +15.9, +12.1,  +20.9, +12.2,  +15.9, +12.1,
                                          +5.1           +5.3           +5.1
Cells after finish                        63,184         63,194         63,184
Cell area                                 8,128.5 um2    8,130.4 um2    8,128.5 um2
Utilization (cells, taps, banks)          52.9%          52.9%          52.9%
SLVT share                                21.8%          21.9%          21.8%
Static IR drop, worst rail                1.02%          1.02%          1.02%
Port skew, core_clk, SS                   30.7 ps        32.1 ps        30.7 ps
Worst clock-pin slew at TT                35.2 ps        40.2 ps        35.2 ps
Routed wire                               406,605 um     406,036 um     406,605 um
Power at TT, workload                     82.68 mW       82.69 mW       82.68 mW
Correlation, worst 1,000 endpoints        82.6%          75.7%          82.6%
========================================= ============== ============== ==============

The derivative's figures follow.

========================================= ============== ============== ==============
Figure, 16 lanes                          LX5            LX6            LX7
========================================= ============== ============== ==============
Sign-off command                          PASS, 28       PASS, 28       PASS, 28
Stage margins (project step)              pass           pass           pass
Setup at SS, TT, FF (ps)                  +40.3, +222.4, +40.3, +230.0, +40.3, +222.4,
                                          +293.0         +295.7         +293.0
Hold at SS, TT, FF (ps)                   +11.3, +10.0,  +10.1, +9.0,   +11.3, +10.0,
                                          +5.4           +2.8           +5.4
Cells after finish                        76,578         76,612         76,578
Cell area                                 9,754.9 um2    9,760.5 um2    9,754.9 um2
Utilization (cells, taps, banks)          52.9%          53.0%          52.9%
SLVT share                                22.3%          22.2%          22.3%
Static IR drop, worst rail                1.02%          1.02%          1.02%
Port skew, core_clk, SS                   32.7 ps        32.1 ps        32.7 ps
Worst clock-pin slew at TT                38.6 ps        38.0 ps        38.6 ps
Routed wire                               484,191 um     484,178 um     484,191 um
Power at TT, workload                     87.24 mW       87.24 mW       87.24 mW
Correlation, worst 1,000 endpoints        79.3%          56.3%          79.3%
========================================= ============== ============== ==============

The earlier release runs of release 1.8 gave, at 12 and 16 lanes: 77.6% and 60.1%
with each gate's own advance (F20, LF6), and F20 passed the sign-off command
(X21) with setup +18.0 ps at SS and hold +5.0 ps. Detailed route took 45.8
minutes at 23.5 GB (F22) and 49.6 minutes at 29.1 GB (LF8), one after the
other.

7 What stays open
=================

- The correlation's target of 95% at both levels (82.6% and 79.3%). The
  estimate reads the worst endpoints 13.1 and 14.5 ps pessimistic on
  average, so the band's lower edge cuts through them, and a few ps of
  shift at a large group of endpoints moves the figure by several points.
  The estimate's RC fitted again to F19's extraction gave 87.8% and 88.0%
  on the 12-lane netlists of F19 and F20 and 61.9% and 74.7% on the
  derivative's of LF5 and LF6 (Q19). It moves the global placement, so its
  gate advances and ``in_clk`` allowance must be measured on that placement
  (T14, T15), and a full run of it was stopped (F21); it is not adopted.
- Placement times the ``core_clk`` gates' enables on the ideal clock, 57 to
  211 ps later than the tree clocks the gates, and leaves them to the tree
  stage's repair, as release 1.6 did.
- How many delay cells the tree stage's hold repair puts on ``pix_valid``
  (one in F18, two in LF4 and T14) depends on the placement, and the
  ``in_clk`` allowance is measured on the placement that it serves.
- LF6 was not signed off: its run was stopped after extraction, once its
  correlation was known, to free the route lock for F21.
