.. ============================================================================
.. release_1_2_runs.rst : runs Q2 to X11, release 1.2
.. ============================================================================

==============================
Runs Q2 to X11: release 1.2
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
Q5   1945f38     clock pin arrivals of the track and address units, estimate against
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

======================== ========== ========== ========== ==========
Figure                   Flow (Q2)  K4 stage   K5 cap.    K6 joint
======================== ========== ========== ========== ==========
Within 20 ps             647        640        745        629
Mean (ps)                -10.3      -9.7       +13.4      +19.0
Standard deviation (ps)  17.3       17.6       19.6       21.6
95th percentile (ps)     28.2       29.6       57.2       67.6
Rotator and selector     269 (-0.5) 262 (+0.7) 209 (+24.8) 168 (+32.2)
Local                    375 (-17.1) 375 (-17.0) 531 (+5.4) 456 (+9.8)
Plain term std (ps)      12.0       12.2       15.9       17.8
Stage std, nets of 10 um 5.34       5.28       6.36       6.26
or more (ps a load)
======================== ========== ========== ========== ==========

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
