.. ============================================================================
.. release_1_5_runs.rst : runs L6 to LX4, release 1.5
.. ============================================================================

==========================================
Runs L6 to LX4: release 1.5
==========================================

1 Runs
======

Release 1.5 closes the 16-lane derivative ``stripe_splitter_16`` on its
fixed outline (core 185.76 by 123.12 um, die 190.08 by 127.44 um, 24,224
um2), which the locked limits now hold as a goal of at most 24,300 um2, and
releases both levels from one ``make signoff``. The runs are listed below.
L6, L7 and L8 ran the flow's stage scripts directly (``openroad -exit
-no_init flow/STAGE.tcl`` with ``BUILD_DIR``, ``SETTINGS_FILE`` and
``THREADS`` set) from the synthesis and floorplan of run L5.

==== =========== ==========================================================================
Run  Commit      What
==== =========== ==========================================================================
L6   uncommitted global placement to global route at 7 threads, free lanes (the working
                 tree between 65b9d04 and 6654828: the port budgets read on the
                 parasitics, registers on tree branches moved onto the nearest leaf)
L7   uncommitted the same with two columns of eight lanes in lane order
Q13  6654828     FF hold of the input ports on LF2's final database, read three ways
                 (``flow/report/worst_paths.tcl`` and a probe session)
Q14  6654828     ``make swap_cost`` on LF2's routed and ECO databases, setup at SS and
                 hold at FF
Q15  6654828     the worst ``in_clk`` paths after the tree on LF2 and L7, and the
                 registers that the tree builder left on branch nets of LF1 and LF2
L8   6654828     the tree stage of commit 6654828 on L6's scan database, 8 threads
Q16  533da93     ``flow/eco.tcl`` with the slew round on LF2's routed database
F17  533da93     ``make signoff`` of both levels from a clean checkout into an empty
                 ``build/``, 12-lane flow; sign-off run X17 inside it
LF3  533da93     the same run, derivative flow; sign-off run LX4 inside it
==== =========== ==========================================================================

2 Lanes on the fixed outline (L6, L7)
=====================================

With the lanes in lane order in 16 bands of the core's height, each lane of
about 280 um2 was stretched into a band of 7.8 by 80 um (LF2): routed wire
rose by 21%, detailed route lost 19.6 ps, and six ``core_clk`` port
registers of lane 13 spread the port skew to 56.1 ps against 50 (design
review, D7). On the fixed outline, two arrangements ran from L5's netlist
and floorplan to global route side by side, 7 threads each:

- L6, free lanes: global placement with no seed, as in run L3;
- L7, two columns of eight: the seed of LF2, with lanes 2k and 2k+1 side by
  side in band k (8 bands of 15.4 um, lane 0 north), lane 2k in the western
  half of the lane box (x = 128 to 155 um) and lane 2k+1 in the eastern half
  (155 to 182 um), so that each band holds the two lanes whose four-bit
  slices lie next to each other in the egress word.

The lanes' shapes come from a lane report on each placed database: for each
lane's own registers (55 a lane, its slice of the selector's output
register and its clock gates left out), the extent that holds the middle 80%
of them in x and in y.

================================================================ ================== ==================
Figure                                                           L6, free lanes     L7, two columns
================================================================ ================== ==================
Placement, setup at SS, core_clk                                 -15.1 ps           +13.7 ps
Placement, setup at SS, in_clk                                   +395.5 ps          +407.0 ps
Tree, setup at SS, core_clk / in_clk                             +19.6 / +420.0 ps  +18.8 / +336.0 ps
Global-route wire (first route)                                  610,391 um         624,884 um
Global route, setup at SS, core_clk                              +35.8 ps           -2.4 ps
Global route, setup at SS, in_clk                                +423.6 ps          +342.5 ps
Overflow                                                         0                  0
Port registers' largest distance from their mean, core_clk, SS   30.1 ps            12.9 ps
The same, core_clk, FF                                           20.9 ps            12.3 ps
The same, in_clk, SS                                             5.1 ps             36.2 ps
Worst register clock-pin slew after the tree, TT                 51.1 ps            58.1 ps
Lanes over 3:1; most stretched lane                              3; 4.0:1           12; 21.0:1
================================================================ ================== ==================

The port registers' spread is read by ``flow/report/clock_skew.tcl`` on the
tree's database with the placement estimate: the registers that capture
from an input or launch to an output of the clock, scan and reset ports
left out. Run LF2's tree database reads 86.2 ps on ``core_clk`` at SS this
way, where the sign-off command read 56.1 ps after routing, so the figure
ranks arrangements and is not the sign-off figure. The clock-pin slew is
read at TT on the same database and estimate.

In L7 the placer moved the two lanes of each band across each other (lanes
0 and 1 have mean x 139.0 and 138.4 um), so each lane again lay in a strip
about 8 um tall and 30 to 43 um long, and lanes 12 to 15 spread west along
the south edge (lane 14's middle 80% spans 130.6 um). The seed orders the
lanes but does not keep a lane compact, and the timing-driven pass moves
cells freely from it. In L6 lanes 8, 12, 13 and 14 lie in the strip north of
the bank block and the others in the east part; 13 of 16 lanes are within
3:1 and the others within 4.0:1.

Free lanes route with 2.3% less wire and with more setup slack at global
route on both clocks (+35.8 against -2.4 ps on ``core_clk``), and their
clock pins are sharper. The two columns spread the port registers of
``core_clk`` less. The flow keeps free lanes: ``flow/lane_order.tcl`` and
``::place(lane_boxes)`` are removed, and ``flow/lanes.tcl`` writes the lane
report of every level at placement
(``build/stripe_splitter_16/place/3_place_lanes.rpt``). The specification,
section 7.6, states the choice.

3 Port hold as the sign-off command reads it (Q13)
==================================================

Run LX3 missed hold at FF on the track word inputs by 9.2 ps
(``trk_word[47]`` to ``u_track.s0_word[47]``), where the flow's ECO had read
every hold path at +5.2 ps or more (design review, D8). The input budgets
count from a reference pin: the register clock pin that ``at_mean_arrival``
picks while the constraints are read, the one nearest the mean clock
arrival. The flow's hold repairs then restate each input's minimum delay
against the pin that a session of the fast corner alone picks
(``note_port_references`` and ``align_port_holds`` in ``flow/hold.tcl``).

Q13 read LF2's final database and the flow's SPEF at FF in three sessions:

- The command's order, the SPEF and then the constraints, FF alone:
  ``trk_word`` -9.15 ps, ``pix_data`` +6.73 ps, ``scan_in`` +6.66 ps; the
  reference pin of ``core_clk`` is ``u_rotator.bank_data[304]/CLK``.
- The flow's order in LF2, the constraints and the pick and then the SPEF,
  two corners: ``trk_word`` +20.74 ps, ``pix_data`` +10.32 ps, ``scan_in``
  +36.56 ps; the pin that the flow took for the fast corner arrived 29.9 ps
  after the command's (``u_track.g_pass[0].due/CLK`` is the constraints'
  own pick, and the flow restated the minimum input delay of ``core_clk`` to
  +6.90 ps against it, where the extraction gives -22.99 ps).
- The constraints, the SPEF and then the pick, two corners: -9.15, +6.73 and
  +6.66 ps, the command's figures.

The command's own report (LX3, ``timing/func/FF/hold.rpt``) reads
``trk_word[47]`` at -9.15 ps, counted from ``u_rotator.bank_data[304]`` at
an early arrival of 191.3 ps, and the capture clock at ``u_track.s0_word[47]``
at 217.1 ps, behind the track stage's clock gate and four delay buffers. The
clock arrivals at the capture register, the derates (0.95 early on cells and
nets) and the extraction are the same in all three sessions; only the pin
that the budgets count from differs. The flow picked before any parasitics
were read or estimated, on arrivals without wire load, where the pin nearest
the mean arrived 29.9 ps after the one that the extraction gives. On release
1.4's layout the same cause gave 1.6 ps; with the lanes in order the core
clock's registers spread more, and the pick moved further.

The fix (commit 6654828): each stage reads its constraints between two
readings of its parasitics, as the command reads its SPEF before and after
the constraints (``read_budgets`` in ``flow/hold.tcl``; a stage that
estimates reads the constraints once before as well, since the estimate
tells clock nets from the clocks). ``align_port_holds`` picks the fast
corner's pin again at every call, on the parasitics that the repair after it
uses. ``flow/report/worst_paths.tcl`` reads in the command's order and
writes the worst hold path from each input group at SS and at FF; on LF2's
final database it reads ``trk_word`` at -9.15 ps (FF) and -8.20 ps (SS),
``pix_data`` at +6.73 and +26.80 ps and ``scan_in`` at +6.66 and +22.13 ps,
the command's figures. No hold margin was added.

4 Clocks, slews, margins and the ECO floor
==========================================

Clock-pin slew (Q15). In LF2 ``u_track.release_block`` read 127.7 ps of
slew at TT against 60. Its clock pin hung on ``clknet_2_0__leaf_core_clk_regs``,
a branch net of the ``core_clk`` register tree that drives 13 leaf buffers
from y = 3.5 to 102.3 um; the tree builder left that register there, and
the register 25 um south of the branch's driver saw the whole net. LF1 had
one such register too (``u_selector.quad_scale[0]`` on a short
``u_selector.quad_clk`` branch, which met the limit). No gate output or
unbuffered branch was involved. ``flow/cts.tcl`` now finds every register on
a net that drives tree buffers right after the tree is built and gives it a
leaf buffer of its own, of the branch's leaf buffer cell, beside it and
driven from the branch, so that it is clocked through as many buffers as
its neighbours; the stage stops if any is left. On LF2's tree database the
search finds ``u_track.release_block`` and nothing else. L6 ran a first
version that moved such a register onto the nearest leaf below its branch,
up to 38.5 um away (L7), which the own buffer replaced; L8 ran the committed
tree stage on L6's scan database: one register (``u_rotator.bank_data[472]``)
was given its own buffer, and the tree stage ended at +19.6 and +420.0 ps,
as in L6.

Slew at SS (Q16). LF2 left two pins at 325.7 ps against the Liberty limit of
320 ps (``_106464_/A1`` and ``_105588_/A``); the ECO session, which reads the
routed extraction at SS and FF, reports the same two pins at 325.73 and
325.70 ps. The ECO stage now has a slew round after its setup round: the
driver of each failing pin's net is swapped to a faster threshold voltage
where its FF hold slack is at least the hold floor, and the hold rounds
leave such a driver alone (commit 533da93). On LF2's routed database (Q16)
the slew round found the two pins, both on one net, swapped its driver and
left no pin over its limit. The same session then stopped at -5.3 ps of FF
hold: it now reads the track word inputs as the command does, and on LF2's
layout the swaps cannot mend them (their paths hold only an input buffer
already at the slowest threshold voltage). In a pass from placement the
tree and global-route stages repair those paths with delay cells, since
they read them the same way.

The tree stage's loss on ``in_clk`` (Q15). Between placement and the tree,
LF2 lost 41.3 ps on ``in_clk`` beyond the allowed skew, which the first pass
put down to the tree stage's hold repair. The worst ``in_clk`` paths after
the tree carry no delay cell: on LF2 they run from ``u_ingress.count[1]`` to
the enables of the clock gates of ``u_writer`` and ``u_config`` (+350.1 and
+362.8 ps), and on L7 from the same register to the enables of
``u_ingress``'s first and second word gates (+336.0 and +340.1 ps). The
input gate's enable path from ``pix_valid`` carries one delay cell (80.7 ps
on LF2, 48.4 ps on L7) and comes third. Once the tree exists, each gate is
clocked at the head of its own branch, well before the register that
launches its enable, so a gate's enable path loses most of that register's
insertion delay; placement, with ideal clocks, sees none of it. Hold repair
did not pay the loss, so there is no repair to size. The allowance of
92 ps on ``in_clk`` stays, as the measured loss of LF2 on those enable
paths; ``in_clk`` keeps over 330 ps of slack in every run, and the
allowance only lowers the slack that placement reports on that clock. On L6
the tree gained 24.5 ps on ``in_clk`` against placement.

ECO floor (Q14). ``make swap_cost`` now also reads each swapped cell's worst
hold slack at FF before and after the ECO, on the parasitics that the ECO
reads. On LF2's ECO the ten swaps to a faster threshold voltage took at most
8.4 ps of hold (``_127633_``, ``INVx3`` from R to L, 138.5 to 130.0 ps);
the ``OA211x2`` swaps took 2.9 to 3.2 ps and a ``BUFx3`` from L to SL 5.3 ps.
The hold floor of the setup round, 15 ps, covers the ECO's hold margin of
5 ps and that largest cost (13.4 ps). Every cell that the setup round
swapped had 59 ps or more of hold slack, so the floor did not bind. The
15 swaps to a slower threshold voltage raised hold slack by 0.5 to 10.4 ps.

5 The release run
=================

F17 and LF3 are one ``make signoff`` of commit 533da93 from a clean clone
into an empty ``build/``, beside the locked limits and the locked bench, with
both levels built side by side and the detailed routes and sign-off runs
taking one lock in turn (``tests/signoff.sh``). It started at 15:49 and
ended at 19:10, 201 minutes in all; the 12-lane sign-off run waited 52 minutes for the
lock while the derivative routed.

Stages (slack at SS, ps, ``core_clk`` / ``in_clk``):

======================== =================== ===================
Stage                    F17 (12 lanes)      LF3 (16 lanes)
======================== =================== ===================
Placement                +12.7 / +362.6      -15.1 / +395.5
Tree                     +20.0 / +381.0      +19.6 / +420.0
Global route             +19.1 / +389.1      +36.1 / +423.6
Detailed route           0 markers, 48.5     0 markers, 65.0
                         min, 21.9 GB        min, 29.9 GB
ECO swaps                1 slower            3 slower
Final                    +43.1 / +400.9      +52.4 / +430.4
======================== =================== ===================

F17's placement, tree and global-route slack equal F16's; the 12-lane
detailed route took 5 minutes longer than F16's with the derivative's stages
on the other cores. The tree stage gave one derivative register
(``u_rotator.bank_data[472]``) a leaf buffer of its own and none of the
12-lane block's. The 12-lane ECO swapped one cell on the ``scan_in[6]`` path
that X16 read at +4.0 ps and F16's ECO at +5.6 ps: with the budgets picked
on the extraction the ECO now reads it as the command does.

Sign-off. LX4: SIGNOFF PASS, 28 checks passed, the lock with the new
die-area goal included. X17: SIGNOFF FAIL, 27 passed; ``routing`` failed on
one marker, ``Corner_Spacing`` on M3 between net ``_036122_`` and the scan
enable net ``scan_enable_region_4_14_net`` at (87.939, 100.308) um, which
the router's own check at the end of detailed route (0 markers) did not
report. F16's route, from release 1.4's flow, had none; F17's differs from it
through the hold repair of the input ports, which now reads them as the
command does.

Port hold, the flow's final report (``make worst_paths``) against the
command's per-endpoint slack (``timing/func/CORNER/sta.tsv``), worst path
from each input group, ps:

=============== ============== ============== ============== ==============
Input group     F17 SS flow /  F17 FF flow /  LF3 SS flow /  LF3 FF flow /
                command        command        command        command
=============== ============== ============== ============== ==============
``pix_data``    39.75 / 39.75  8.78 / 8.78    38.03 / 38.03  7.99 / 7.99
``pix_tag``     51.39 / 51.39  14.11 / 14.11  47.13 / 47.13  12.87 / 12.88
``pix_valid``   50.95 / 50.95  15.23 / 15.23  60.67 / 60.67  19.79 / 19.79
``scan_in``     14.70 / 14.70  5.15 / 5.15    28.57 / 28.57  3.05 / 3.05
``trk_valid``   102.56 / n/a   27.70 / 27.70  70.96 / 70.95  18.68 / 18.68
``trk_word``    32.85 / 32.85  8.26 / 8.26    39.04 / 39.04  6.28 / 6.29
=============== ============== ============== ============== ==============

Every port group reads within 0.01 ps of the command at both corners (n/a:
at SS no endpoint of F17 has its worst hold path from ``trk_valid``, so the
command's table gives no figure for it). The reset and ``scan_en`` inputs
have no hold check in the functional mode.

Before and after, against release 1.4 (X16) and the lane-order pass (LF2,
LX3):

========================================= ============== ============== ============== ==============
Figure                                    X16            X17            LF2, LX3       LF3, LX4
========================================= ============== ============== ============== ==============
Sign-off command                          PASS, 28       FAIL (routing) OPEN, 26       PASS, 28
Die area                                  21,042 um2     21,042 um2     24,914 um2     24,224 um2
Setup at SS, TT, FF (ps)                  +42.2, +216.4, +43.1, +218.6, +9.3, +196.3,  +52.4, +239.3,
                                          +294.1         +297.1         +277.7         +315.3
Hold at SS, TT, FF (ps)                   +17.7, +11.2,  +14.7, +10.5,  -8.2, -9.0,    +25.1, +12.1,
                                          +4.0           +5.2           -9.2           +3.0
Cells after finish                        61,326         61,308         73,548         74,803
Utilization (cells, taps, banks)          51.4%          51.4%          49.9%          51.7%
SLVT share                                23.0%          23.0%          n/a            22.9%
Static IR drop, VDD                       1.11%          1.11%          1.02%          1.09%
Port skew, core_clk, SS                   n/a            26.9 ps        56.1 ps        30.3 ps
Worst clock-pin slew at TT                24.6 ps        24.8 ps        127.7 ps       26.1 ps
Worst signal slew at SS                   met            met            325.7 ps       met
Routed wire                               406,592 um     406,540 um     575,060 um     486,020 um
Power at TT, workload                     82.77 mW       82.77 mW       87.9 mW        87.1 mW
Correlation, worst 1,000 endpoints        60.7%          59.1%          59.6%          67.7%
Detailed route, time and peak             43.2 min,      48.5 min,      67 min,        65.0 min,
                                          23.0 GB        21.9 GB        30.3 GB        29.9 GB
========================================= ============== ============== ============== ==============

The stage-margin script passed at both levels: the derivative lost nothing
from placement to the tree (-34.7 and -24.5 ps, gains), nor from the tree to
global route, nor from global route to the final database (-16.3 and -6.8
ps), against the measured margins of ``flow/settings_16.tcl``.

The derivative's correlation rose to 677 of the worst 1,000 setup endpoints
within 20 ps (67.7%; 59.6% on LF2), with the estimate's optimism at 14.3 ps
in the 95th percentile and a standard deviation of 13.8 ps, against 95%.
``make stage_cause`` on LF3 measured its cause once: on the worst paths'
1,142 loads on 799 nets, each long net's coupling capacitance per length
against its layer's mean carries 90% of the variance of the per-load stage
difference (standard deviation 3.39 ps), and 45% over the design's other
nets. That is the cause found on the 12-lane block (run Q9): coupling to
neighbours, which detailed route sets and no per-layer estimate sees. No new
attempt was spent on it; the row in ``signoff/pending`` carries these
figures.

Of the 50 steps of ``make signoff``, 47 passed: 24 of 26 for the 12-lane
block, where the sign-off run and the correlation failed, and 23 of 24 for
the derivative, where the correlation failed. Among the passed steps are the
views read back with their seen-to-fail copies, scan shift, four-state
reset, scan enable timing, the kit's RC and the ECO floor (each with its
seen-to-fail copy), the floorplan, chain and SLVT targets, clock skew, the
hold correlation, guide fidelity, the stage margins, the RC fit, the worst
paths, the delay cells, the swap costs and, for the 12-lane block, the
window proof and its failing copy. ``make swap_cost`` on LF3: three swaps to
a slower threshold voltage, the largest setup cost 31.9 ps against the
setup floor of 40 ps; no swap to a faster one.

6 What stays open
=================

CI: ``.ci/run`` from a fresh clone of commit 20d4fd1 with an empty HOME
passed 12 of 12 steps in 19 minutes 27 seconds, both levels' flows through
placement side by side; the commits after it change documents only.


- The 12-lane block's sign-off (X17): one ``Corner_Spacing`` marker on M3
  between net ``_036122_`` and ``scan_enable_region_4_14_net`` at (87.939,
  100.308) um, which the router's own check did not report. A scripted
  reroute of the two nets on F17's routed database (``flow/route_repair.tcl``,
  not yet a stage of the flow) stopped after 32 minutes with DRT-1231 on two
  pins of ``g_lane[8].u_lane.blended`` next to them. A second try with those
  pins' nets freed as well got past that point, but the router took the
  whole block again from its first iteration: 425 violations after it, and
  the run was stopped 28 minutes in, during the next iteration, for want of
  session time. A repair of a routed block that does not send the router
  over the whole block is still to be found. The clean
  ``make signoff`` of both levels has therefore not given SIGNOFF PASS at the
  12-lane level, and a new clean run is needed once the repair is a stage.
- The correlation at both levels (59.1% and 67.7% against 95%).
- The 12-lane block's figures differ slightly from release 1.4's: the ECO
  swapped one cell on the ``scan_in[6]`` path (FF hold +5.2 against +4.0 ps
  in X16), and the route differs.
- The tree stage's loss on ``in_clk`` stays covered by an allowance of 92 ps
  rather than by timing the clock gates' enable paths at placement with the
  gates' early clock.
- The port-register spread that ``flow/report/clock_skew.tcl`` reads on a
  tree database ranks arrangements but differs from the command's figure
  after routing (LF3: 31.9 ps at SS on the final extraction against the
  command's 30.3 ps).
- The ECO floor's measurement covers swaps of logic cells from R to L; a
  register's swap from L to SL was not measured.
