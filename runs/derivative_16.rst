.. ============================================================================
.. derivative_16.rst : runs L1 to LX3, the 16-lane derivative
.. ============================================================================

==========================================
Runs L1 to LX3: 16-lane derivative
==========================================

1 Runs
======

The derivative ``stripe_splitter_16`` is the RTL of release 1.4 with
``SPLITTER_LANES=16``, built with the flow of release 1.4 and the settings of
``flow/settings_16.tcl`` into ``build/stripe_splitter_16``. The runs are
listed below.

==== =========== ==========================================================================
Run  Commit      What
==== =========== ==========================================================================
L1   5334bed     ``signoff run signoff/stripe_splitter_16.toml --only
                 lock,design,bench,coverage,mutants``: the locked bench on the RTL at
                 16 lanes, coverage and mutants
L2   5334bed     ``make synth LEVEL=stripe_splitter_16``: trial synthesis, with
                 ``flow/report/synth_timing.tcl`` on its netlist
L3   5334bed     ``make place LEVEL=stripe_splitter_16``: floorplan and placement on
                 the first core
L4   82d64d2     ``make place LEVEL=stripe_splitter_16 THREADS=6``: the lanes start
                 global placement in lane order
LF1  5c0193c     ``make signoff SIGNOFF_LEVELS=stripe_splitter_16 THREADS=8`` from a
                 clean checkout into an empty ``build/``: first full pass on the
                 floorplan of L3, with the sign-off run LX1 and the project's scripts
LF2  82d64d2     the same on the floorplan of L4 (lanes in order), from a clean
                 checkout into an empty ``build/``; the ECO stage stopped at -4.0 ps of
                 setup and was run again with ``flow/eco.tcl`` of commit 01a6f97,
                 and the pass went on from there; sign-off run LX2 inside it
LX3  82d64d2     ``signoff run signoff/stripe_splitter_16.toml -j 6`` on LF2's
                 database again, with the derivative's misses in ``signoff/pending``
L5   this record ``make place LEVEL=stripe_splitter_16 THREADS=6`` on the fixed
                 outline with the measured margins
==== =========== ==========================================================================

2 Bench, coverage and mutants (L1)
==================================

The locked bench passes all twelve runs at 16 lanes, each on its ``_16``
case. The figures equal the specification's.

::

    PASS  bench        16 of 16 items passed, 15 s
    PASS  coverage     3 of 3 items passed, 18 s
    PASS  mutants      2 of 2 items passed, 68 s
    figures: bench_track_latency=12 bench_row_cycles=256

Coverage is 100% of lines (457) and branches (163). The draw over all
modules caught 30 of 30, and the control draw 19 of 20, with one mutant
proved equivalent and one set aside by the command's rule for RAM pins. The
survivor, mutant 101, holds ``in_restart_open`` at 0 as the condition of the
``fill_gray`` load in ``window_sync``. It is the same change as the 12-lane
block's mutant 103, which ``make window_proof`` proves changes no output of
the window unit and its writer ("Stripe splitter: verification"). Those
modules hold nothing that the lane count sets, so the proof covers the
derivative, and no case at either lane count can catch the mutant. The
latency of 12 core cycles needed no change to the RTL.

3 Trial synthesis (L2)
======================

Synthesis gave 71,053 cells with the 8 banks (by module 59,718 logic, 6,142
flops and 5,182 buffers) and 10,776.9 um2 with the banks, 8,529.8 um2 without
them. The counts equal run S1's at 16 lanes module by module, and the area
differs by 1 um2. The 12-lane netlist of the same commit is byte for byte that
of release 1.4 (57,948 cells and 8 banks). The table compares the two levels
by unit.

==================== ========== ========== ========
Unit                 12 lanes   16 lanes   Change
==================== ========== ========== ========
interp_lane (all)    22,068     29,424     +7,356
lane_selector        14,818     19,576     +4,758
address_generator    7,690      8,936      +1,246
bank_rotator         6,186      6,570      +384
gray_packer          1,295      579        -716
track_control        3,542      3,616      +74
other units, top     2,349      2,344      -5
total, without banks 57,948     71,045     +13,097
==================== ========== ========== ========

The read path (address generator, rotator, selector, lanes and packer) holds
65,085 of the 71,045 cells (91.6%), against 89.8% at 12 lanes. The packer
shrinks because at 16 lanes a cycle fills one egress word and the word buffer
of the 12-lane packing is left out.

At SS, with ideal clocks and no wires, 96 endpoints miss, all of them the six
``dose`` bits of the 16 lanes (72 at 12 lanes), and the worst is -304.5 ps
(-146.6 ps at 12 lanes). Every path starts at the packer's
``vertical_scale`` register, whose inverter drives the 128 multiplier inputs
of the lanes unbuffered (96 at 12 lanes)::

    Startpoint: u_packer.vertical_scale[7]$_DFF_P_
    Endpoint: g_lane[0].u_lane.dose[4]$_DFF_P_
       128  537.1  586.9 ^ _103593_/Y (INVx1_ASAP7_75t_R)
                  -304.5   slack (VIOLATED)

Placement's electrical repair buffers that net. Every other endpoint has at
least 211 ps of slack at synthesis (``u_track.start_x[23]``, the 24-bit
accumulator of the track start).

4 Floorplan and placement (L3)
==============================

The core starts at 187.92 by 125.28 um, derived in "Stripe splitter:
specification", section 7.6. The synthesized area gave no reason to correct
it. The bank block keeps its columns and its distance from the west edge and
is centred within 0.96 um. Placement met the target at once::

    core_clk  WNS      5.4 ps  TNS        0.0 ps  failing endpoints 0
    in_clk    WNS    424.8 ps  TNS        0.0 ps  failing endpoints 0

These figures are at SS with scan flops, clock gates and the 5% OCV of the
constraints, the setup uncertainty of 30 ps and the tree's expected skew of
20 ps, and after repair to a margin of 10 ps, so the placed slack is +5.4 ps
against the -50 ps allowed. Global placement had read -84.3 ps (12-lane
block: -73.0 ps). The worst paths run from the packer's ``vertical_scale``
registers at the east edge (x = 181 um) to the ``dose`` registers of lanes
13 and 14 (x = 16 and 29 um, north of the bank block). The density by region
is listed below.

========== ================== ========= ========== =========
Region     Size               Cells     Rows       Density
========== ================== ========= ========== =========
core       187.9 by 125.3 um  9,125 um2 20,770 um2 43.9%
west       10.8 by 67.2 um    326 um2   653 um2    49.9%
north      74.5 by 30.0 um    935 um2   2,192 um2  42.6%
south      74.5 by 28.1 um    910 um2   2,050 um2  44.4%
channels   63.7 by 67.2 um    838 um2   1,742 um2  48.1%
east       113.4 by 125.3 um  6,117 um2 14,132 um2 43.3%
========== ================== ========= ========== =========

The east part holds 67% of the placed cell area at 43.3% density, against
42.9% in the 12-lane block, so the extra area went where the read path
grows and no region is crowded. Utilization (cells, taps and banks over the
core) is 48.3% at placement, before the tree and hold repair.

The rotator's registers lie just east of column D (mean x = 83.7 um; column
D ends at 76.7 um) and the selector's east of them (mean x = 117.5 um), as
planned. The lanes are not in lane order: the registers of lanes 9, 11, 12,
13 and 14 lie in the strip north of the bank block, the others along the
east part, as the 12-lane block's lanes do. No fence was added, because
placement met timing and no region is crowded.

5 Lanes in lane order (L4)
==========================

In run L3 the lanes were not in lane order, which section 11 of the
architecture asks for. The lane report of ``flow/lane_order.tcl``, read on
L3's placement, gives each lane's registers' mean height (in um from the
die's south edge)::

    lane  0 ... 15:  34.7 101.1 28.8 25.3 23.1 62.2 61.6 42.1
                    113.7 111.3 86.0 114.5 116.1 101.2 100.2 109.2
    lane order: 6 lanes north of the lane before them

The placer's first pass puts each lane by its connections, and nothing in
them tells one lane from another: every lane reads the whole area bus from
the rotator, the same ``vertical_scale`` and the same valid flags. The order
is therefore set where global placement starts. After the first pass and the
pins, ``seed_lanes`` finds each lane's cells from its registers (the lane's
own and the selector's output register of that lane, 99 a lane), walking
back from their data pins through logic to the next register, and keeps a
cell that feeds only one lane's registers. It places them at random points
of the lane's band: 16 bands of 7.83 um from north to south, lane 0 at the
top, each with a selector box from x = 92 to 128 um (the selector's logic of
the lane) and a lane box from 128 to 184 um (the lane and the lane's slice of
the selector's output register). The timing-driven pass then starts from
those places (``-skip_initial_place``) and moves every cell by its
connections; nothing fences the lanes. The walk found 30,704 lane cells and
17,253 selector cells. Only a level whose settings give
``::place(lane_boxes)`` runs it, so the 12-lane flow is unchanged.

Run L4 placed the same netlist with the seeds::

    core_clk  WNS     10.8 ps  TNS        0.0 ps  failing endpoints 0
    in_clk    WNS    391.4 ps  TNS        0.0 ps  failing endpoints 0

    lane  0 ... 15: 120.1 112.9 102.4  98.3  91.4  86.2  80.3  69.7
                     58.3  48.0  36.3  23.4  11.4  10.0  11.1  11.5
    lane order: 2 lanes north of the lane before them

Lanes 0 to 13 fall in order from north to south across the east part.
Lanes 12 to 15 share the southern end, within 1.6 um of each other in mean
height, and the cells of lanes 13 to 15 spread west along the strip south of the bank
block, where rows were free. Placed slack improved from +5.4 to +10.8 ps at
SS, and the worst paths moved from the lanes' ``dose`` registers to the
track unit's 24-bit start accumulator (``u_track.start_x``), which the lane
count does not change. The global placement estimate read -277.8 ps (L3:
-84.3 ps) before repair, and repair ended with 69,759 cells (L3: 71,084).
Utilization at placement is 48.0% (L3: 48.3%), and the density by region
stays within 41.1% (south) and 47.4% (north).

6 First full passes (LF1, LF2)
==============================

Both passes ran from a clean checkout into an empty ``build/`` with 8
threads, on the core of 187.92 by 125.28 um. LF1 used the floorplan of run
L3, LF2 that of run L4, with the lanes in order. The detailed routes did not
run at the same time. The table compares them with the 12-lane release
(runs F16, X16); the sign-off figures of LF2 are those of run LX3, on the
same database.

================================== ============ ============ ============
Figure                             LF1, LX1     LF2, LX3     F16, X16
================================== ============ ============ ============
Placed slack core_clk (ps)         +5.4         +10.8        n/a
Tree stage core_clk (ps)           +20.2        -1.9         n/a
Global route core_clk (ps)         +16.2        +15.6        +19.1
Global-route wire length (um)      598,605      707,854      510,269
Delay cells from the tree stage    2,087        1,722        n/a
Detailed route, elapsed            52 min       67 min       43 min
Detailed route, peak memory        28.8 GB      30.3 GB      23.0 GB
Detailed route, violations left    0            0            0
ECO: setup after route (ps)        +24.3        -4.0, +6.5   n/a
Cells after finish                 75,022       73,548       61,326
Utilization (cells, taps, banks)   50.3%        49.9%        n/a
SLVT share                         22.6%        22.8%        n/a
Routed wire length (um)            473,671      575,060      n/a
Setup SS, func (ps)                +24.3        +9.3         +42.2
Hold FF, func (ps)                 +2.8         -9.2         +4.0
Power at TT, workload (mW)         87.1         87.9         n/a
Sign-off verdict                   PASS, 28     FAIL, 3      PASS, 28
================================== ============ ============ ============

LF1 signed off at once (``SIGNOFF PASS stripe_splitter_16: 28 passed``),
with hold at SS +13.1 ps, at TT +8.3 ps and at FF +2.8 ps, and setup at TT
+200.2 ps and FF +283.7 ps. IR drop was 1.13% on VDD (7.9 mV) and 1.02% on
VSS. Of the project's 23 steps 21 passed: the correlation (48.5%, 95th
percentile 27.4 ps) and the stage margins (in_clk lost 33.1 ps from the tree
to global route against 20 ps) failed. The scan shift passed through all 16
chains (6,137 flops, 454 shifts), and the four-state run read no unknown in
400 core and 320 ingress samples.

LF2's ECO stage found -4.0 ps of setup after detailed route, the first miss
of that stage in any run, and stopped, as it must. Global route had read
+15.6 ps, so detailed route lost 19.6 ps, more than the global-route margin
of 15 ps. The stage then gained a setup round (commit 01a6f97): a cell of
each path under 5 ps is swapped to a faster threshold voltage, the slowest
stage first, where the cell has at least 15 ps of hold slack. Ten swaps gave
+6.5 ps, and the hold rounds after them 15 swaps to +5.2 ps. The sign-off
command then read +9.3 ps of setup at SS and failed three checks::

    slack       hold/func/FF -0.009155 ns, trk_word[47] to u_track.s0_word[47]$_DFF_P_/D;
                9 of 12849 endpoints miss (7 at SS, 6 at TT)
    clocks      port_skew/func/SS/core_clk 0.056099 ns (at most 0.05),
                g_lane[13].u_lane.lower_row[9]$_DFF_P_/CLK; 6 of 157 port registers over
    clocks      slew/func/TT 127.72 ps (at most 60), u_track.release_block$_SDFF_PN1_/CLK
    electrical  slew/func/SS 2 pins over; worst _106464_/A1 0.3257 ns (at most 0.32)

The flow's ECO stage read every hold path at +5.2 ps or more, so the hold
miss on the track word inputs is a difference between the flow's and the
command's view of those port paths, larger than release 1.4's 1.6 ps; its
cause is not found yet. The four misses are in ``signoff/pending`` under
``stripe_splitter_16``, and run LX3 read them as open (``SIGNOFF OPEN
stripe_splitter_16 (not signed off): 26 passed; open: slack, clocks,
electrical``). LX3 read setup at TT +196.3 ps and FF +277.7 ps, hold at SS
-8.2 ps and TT -9.0 ps, and an IR drop of 1.02% (7.1 mV). Of the project's 23
steps 20 passed; the sign-off step, the correlation (59.6%, 95th percentile
34.2 ps) and the stage margins (placement to the tree lost 12.7 ps on
core_clk and 41.3 ps on in_clk against 10 ps) failed. The scan shift, the
four-state run (0 unknown), the scan enable timing, the ECO's reading
against the final extraction (0 of 2,116 endpoints over 1 ps), the kit's RC
and the floorplan, chain and SLVT targets passed.

The lanes in order cost wire. Global route needed 18% more wire than LF1
and detailed route 21% more, with the timing at global route unchanged. On
the placed databases the increase is in the nets of one to eight loads
inside the lanes and the selector (264,338 against 195,540 um of
half-perimeter), while the area bus from the rotator grew by 2,000 um. A
band of 7.83 um holds a lane of about 280 um2 of cells, so each lane is
stretched over some 80 um from west to east. The plan's order north to south
in 16 bands therefore makes every lane long and thin. Two columns of eight
bands would halve that; it is not tried here.

7 Margins, RC fit and outline
=============================

The stage margins measured on LF2, the pass with the planned floorplan, are
kept in ``flow/settings_16.tcl``: a tree skew of 33 ps on core_clk and 92 ps
on in_clk at placement (the whole measured loss; the 12-lane block uses 20
and 50), the tree stage's margin of 20 ps, which held (global route gained
17.5 and 3.0 ps), and a global-route setup margin of 35 ps, the 95th
percentile of the estimate's optimism on LF2's own route (34.2 ps; 15 ps
in the 12-lane block). No full pass has run with them yet.

The RC fit was checked against LF2's extraction (``make estimate_fit
correlation_estimate_fit``). Refitted to LF2, the estimate put 560 of the
worst 1,000 endpoints within 20 ps (56.0%, 95th percentile 26.4 ps), against
596 (59.6%, 34.2 ps) with the fit that the flow keeps. The share within
20 ps, the project's figure, fell, so the fit is not changed; the narrower
tail is noted for the closure.

The outline is derived again from LF2 by ``flow/check_floorplan.tcl``:
11,752 um2 of cells, taps and banks at 52% and 1.5:1, on the 2.16 um grid,
ask for a core of 185.76 by 123.12 um (86 by 57 steps, 51.4%) and a die of
190.08 by 127.44 um, 24,224 um2 (LF1's 11,837 um2 asked for 185.76 by
125.28 um). The derivative's settings take that core. It is 690 um2 less
die than the first passes' 24,914 um2.

Run L5 (``make place LEVEL=stripe_splitter_16 THREADS=6`` at the commit
that sets the outline and the margins) placed the derivative on that core:
core_clk +11.5 ps and in_clk +335.3 ps at SS, the lanes in order but for
one pair at the southern end, utilization 49.3% at placement and the density
by region between 43.1% (south) and 51.4% (west).

8 What stays open
=================

- The derivative is not signed off: LX3 fails hold on the track word inputs
  (-9.2 ps at FF), the port skew of core_clk (56.1 against 50 ps), one clock
  pin's slew at TT and two pins' slew at SS. LF1, without lane order, passed
  every check.
- The lanes in order cost 21% of routed wire and 19.6 ps of setup in
  detailed route. Two columns of eight bands are the next thing to try.
- The correlation misses its target on both passes (48.5% and 59.6%), and
  the stage margins failed on both; the margins now in the settings are
  untried.
- No full pass has run on the fixed outline.
