.. ============================================================================
.. release_1_6_runs.rst : runs Q17 to LX5, release 1.6
.. ============================================================================

==========================================
Runs Q17 to LX5: release 1.6
==========================================

1 Runs
======

Release 1.6 mends three sequences of configuration packets that the stream
and track rules allow but that stopped the block or gave a track the wrong
entry, closes the ports from the edge where the synchronized reset falls,
clears ``egr_data`` in a core reset, names the clock gate that the netlist
holds, and narrows the utilization check to the specification's tolerance
(design review, findings C1 to C7). Both levels are laid out again from one
``make signoff``. The runs are listed below.

==== =========== ==========================================================================
Run  Commit      What
==== =========== ==========================================================================
Q17  uncommitted synthesis to global route of the new pass table, 12 lanes, 6 threads
                 (the working tree of commit de8e90d)
L9   uncommitted the same, 16 lanes
V6   de8e90d     ``signoff run --only lock,design,bench,coverage,mutants``, 12 lanes,
                 with the cases of commit 01196c1
V7   de8e90d     the same, 16 lanes
F18  a35794b     ``make signoff`` of both levels into an empty ``build/``, 12-lane flow;
                 sign-off run X18 inside it
LF4  a35794b     the same run, derivative flow; sign-off run LX5 inside it
X19  f483d58     ``signoff run signoff/stripe_splitter.toml -j 6 --record`` on F18's
                 database, the release 1.5 routing row removed from ``signoff/pending``
==== =========== ==========================================================================

2 Configuration packets (C1 to C3)
==================================

On release 1.5 a packet that had to wait for a track of its own pass held
the only crossing register: ``stage_ready`` in ``config_sync`` stayed low
until the core took the entry, and the core took it only when the pass had
no pending entry or one with the same 6-bit tag. The next packet of any pass,
and every pixel word behind it, waited too. With an idle pass updated twice
(C2), or with the sequencer running another pass's track on later groups
first (C3), the block stopped until a reset. The equal-tag rule also let a
packet one lap of 64 groups later replace a due entry (C1).

The fix (commit de8e90d): each pass keeps a waiting entry after its pending
one, so the core takes every packet at once. The waiting entry replaces the
pending one when the release pointer reaches its tag, and a track that
starts at or past its tag takes it directly. A packet whose tag the pointer
has reached drops the pass's older entries. Whether a packet replaces an
entry is decided in the ingress domain, where a packet of a pass with no
pixel word taken since that pass's previous packet belongs to the same
group; a replace bit crosses with the entry. A third packet from a new group
while both entries are held still waits at the core, and stream rule 2 now
forbids it (interface definition, section 3.4). The block grew by 386
flops, the waiting entries and the same-group marks, and their multiplexers:
at synthesis ``track_control`` holds 6,305
cells in F18, against 3,613 for release 1.5's RTL with the ready gate of
section 3 synthesized by the same flow.

The new sequences are parts of the ``due_flag`` and ``config_update`` cases,
since the bench has twelve runs at most. On release 1.5 with the locked
bench, both levels fail:

- ``due_flag``: ``egress word 495 of case due_flag (word 0 of track 160):
  expected start=1 data=ffdca988879bceb8, seen start=1
  data=6666666778999999`` (the track at group 182 ran with the packet of
  the next lap).
- ``config_update``: ``watchdog: no transfer or egress word for 20000 core
  cycles (track 22 of 90, ingress word 610 of 2010, groups 37)``. Each of
  its new parts, played alone after the old content, stops on the watchdog
  too (groups 37, 38, 35 and 40).

On the new RTL both pass at both levels, and runs V6 and V7 give 100% line
and branch coverage and catch 30 of 30 and 19 of 20 control mutants
("Stripe splitter: verification", section 2.4).

3 Reset edges and egress data (C4, C5)
======================================

The ready registers were cleared by the synchronized reset, so at the edge
after the synchronizer's output fell they were still high, and a word or
track offered then was taken at the edge where the logic behind the port
took its reset. Each ready output is now its register ANDed with the
domain's synchronized reset (the synchronizer's last stage, so the reset
crossings stay two-flop chains), and is low from the second edge after the
pin is seen low. The egress data register loads zero while the core reset
is active. On release 1.5 the locked bench fails ``test=reset_core`` and
``test=reset_ingress`` at both levels (``trk_ready high in the cycle after
the second rising edge since core_rst_n fell``); with the ready gate alone,
``test=reset_core`` fails on ``egr_data bbbcccccccddcccb with egr_valid
low``; with both, 16 of 16 items pass at each level.

4 Clock gate and utilization check (C6, C7)
===========================================

The set-up named ``ICGx2`` of LVT, while the RTL's wrapper instantiates
``ICGx1`` of RVT and the binding step skipped any wrapper that names a cell,
so every netlist held ``ICGx1``. The set-up now names ``ICGx1_ASAP7_75t_R``,
the binding step is gone, and synthesis stops unless every clock gate is that
cell. On release 1.5's RTL and set-up it stops with ``synth: clock gates
must all be ICGx2_ASAP7_75t_L: 46 gates``; now it prints ``synth: 50 clock
gates, all ICGx1_ASAP7_75t_R``.

The utilization check passed 46% to 58%. The specification (section 7.1)
now holds the final database within one point of 52%. The trees, hold
repair and ECO added 2.1 points in F18 and LF4 (50.8% placed, 52.9% final
at both levels), so the placed design is held from 49% to 51% (commit
d7bfaa1; commit f6bbbda had allowed 50% to 53% on a guess of one point).
With a target of 54% the placed check misses (``CHECK MISS: utilization
50.8 % ..., placed 51 % to 53 %``).

5 The release run
=================

F18 and LF4 are one ``make signoff`` (``tests/signoff.sh``) of commit
a35794b in a clean clone, beside the locked limits and the locked bench,
with both levels built side by side and the detailed routes and sign-off
runs taking one lock in turn. The build folder started empty; the flow ran
to global route of both levels under the same commands from commit de8e90d,
whose RTL, flow, settings and constraints are those of a35794b (it differs in
cases and documents), for 30 minutes, and ``make signoff`` then took every
stage from where the content stamps left it. It ran 169 minutes, from 03:35
to 06:24.

Stages (slack at SS, ps, ``core_clk`` / ``in_clk``):

======================== =================== ===================
Stage                    F18 (12 lanes)      LF4 (16 lanes)
======================== =================== ===================
Placement                +10.2 / +429.2      +10.5 / +368.8
Tree                     +17.5 / +416.1      +17.7 / +372.1
Global route             +15.3 / +414.3      +34.9 / +363.0
Detailed route           0 markers, 51.8     0 markers, 53.1
                         min, 23.7 GB        min, 29.2 GB
ECO swaps                8 slower            3 slower
Final                    +23.3 / +420.2      +40.3 / +373.3
======================== =================== ===================

Q17 and L9 reached the same slack at each stage as F18 and LF4 to global
route, so the flow repeats exactly at a pinned thread count.

Sign-off. LX5: SIGNOFF PASS, 28 checks passed. X18: SIGNOFF FAIL, 27
passed; ``routing`` found 0 violations, opens and shorts, and failed only
on the pending row of release 1.5's marker: ``nothing fails under the
pending row stripe_splitter:routing:rules/Corner_Spacing/M3: remove the
row``. The row was removed (commit f483d58), and X19, the same command on
F18's database, gives SIGNOFF PASS with 28 checks.

Of the 50 steps of ``make signoff``, 46 passed: 23 of 26 for the 12-lane
block, where the sign-off run (X18, above), the correlation and the stage
margins failed, and 23 of 24 for the derivative, where the correlation
failed. The views with their seen-to-fail copies, scan shift, four-state
reset, scan enable timing, the kit's RC and the ECO floor (each with its
seen-to-fail copy), the floorplan, chain, utilization and SLVT targets,
clock skew, the hold correlation, the guides, the RC fit, the worst paths,
the delay cells, the swap costs and the window proof with its cut passed.

Stage margins (F18). ``in_clk`` lost 13.1 ps from placement to the tree
against its 10 ps margin. At placement its worst path is the ``pix_restart``
output (+429.2 ps); after the tree it is the input word gate's enable from
``pix_valid`` (+416.1 ps), which now passes the three-input AND of the ready
gate, while the gate is clocked at the head of its branch about 131 ps
before the registers' mean arrival from which the budgets count. Every
``in_clk`` stage of F18 has more slack than F17's, and the derivative's
margins pass. The miss is a row in ``signoff/pending``; a larger ``in_clk``
allowance at placement would need a new pass.

Correlation. 826 of the worst 1,000 setup endpoints lie within 20 ps on the
12-lane block (82.6%, 59.1% in F17) and 793 on the derivative (79.3%, 67.7%
in LF3), with the estimate's optimism at 1.2 and 1.9 ps in the 95th
percentile. No attempt was spent on it; the rows in ``signoff/pending``
carry the figures.

6 Before and after
==================

The figures of release 1.5 (F17, X17, LF3, LX4) and release 1.6 (F18, X19,
LF4, LX5) are compared below.

========================================= ============== ============== ============== ==============
Figure                                    X17            X19            LX4            LX5
========================================= ============== ============== ============== ==============
Sign-off command                          FAIL (routing) PASS, 28       PASS, 28       PASS, 28
Cells at synthesis                        57,948         59,904         71,045         72,886
Setup at SS, TT, FF (ps)                  +43.1, +218.6, +23.3, +184.5, +52.4, +239.3, +40.3, +222.4,
                                          +297.1         +270.5         +315.3         +293.0
Hold at SS, TT, FF (ps)                   +14.7, +10.5,  +15.9, +12.1,  +25.1, +12.1,  +11.3, +10.0,
                                          +5.2           +5.1           +3.0           +5.4
Cells after finish                        61,308         63,184         74,803         76,578
Cell area                                 7,826.4 um2    8,128.5 um2    9,458.7 um2    9,754.9 um2
Utilization (cells, taps, banks)          51.4%          52.9%          51.7%          52.9%
SLVT share                                23.0%          21.8%          22.9%          22.3%
Static IR drop, VDD                       1.11%          0.95%          1.09%          0.84%
Port skew, core_clk, SS                   26.9 ps        30.7 ps        30.3 ps        32.7 ps
Worst clock-pin slew at TT                24.8 ps        35.2 ps        26.1 ps        38.6 ps
Routed wire                               406,540 um     406,605 um     486,020 um     484,191 um
Power at TT, workload                     82.77 mW       82.68 mW       87.1 mW        87.24 mW
Correlation, worst 1,000 endpoints        59.1%          82.6%          67.7%          79.3%
Detailed route, time and peak             48.5 min,      51.8 min,      65.0 min,      53.1 min,
                                          21.9 GB        23.7 GB        29.9 GB        29.2 GB
========================================= ============== ============== ============== ==============

The 12-lane block's setup at SS fell by 19.8 ps. Its worst endpoints are
lane registers (``g_lane[2].u_lane.upper_row``), the address accumulators
and the track start registers behind the new three-way selection of
``u_track``; all meet at every corner.

7 What stays open
=================

- The correlation at both levels (82.6% and 79.3% against 95%).
- The 12-lane stage margin on ``in_clk`` from placement to the tree (13.1
  against 10 ps).
- The survivor 108 (106 at 16 lanes) of the mutants, which only a late
  synchronizer resolution reaches; ``make window_proof`` covers it.
- ``flow/route_repair.tcl`` is not a stage of the flow. It ran on release
  1.5's routed 12-lane database (commit 533da93) and did not finish; the
  new route needs no repair.
- The ready gate's output path and the figures of the interface definition
  for the crossing wait (five ``in_clk`` cycles), the ready time after a
  track (max(L, 2) - 1) and the ready rise after an ingress reset (L + 3)
  were measured in a probe simulation outside the repository, not by a
  committed test.
