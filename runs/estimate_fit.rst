.. ============================================================================
.. estimate_fit.rst : runs R1, K1 to K3 and T1 to T4, estimate fits
.. ============================================================================

=====================================================
Runs R1, K1 to K3 and T1 to T4: the estimate's fit
=====================================================

1 Cause
=======

Release run F6 met sign-off with 53.2% of the worst 1,000 setup endpoints
within 20 ps of their extracted slack (run X6). The differences (estimate
less extraction) had a mean of -13.2 ps and a standard deviation of 18.4 ps,
so the spread and not the offset was the miss. The estimate had two faults.
Short local nets carried too much capacitance, because global route joins
each pin to the centre of its 0.57 um gcell, and the long nets of the rotator
and selector too little resistance. Every run below worked on the final
netlist of F6 (commit 449a75a), so that a difference comes from the estimate
alone.

2 Why detailed route leaves the guides (run R1)
===============================================

``make guide_fidelity`` compares each routed net with the guides that
detailed route used, on the data nets of the worst 1,000 endpoints, and
measures the tracks that the supply shapes block. Run R1 (commit e3d11e2)
gave the figures below for the 1,808 rotator and selector nets.

==================================== ============ ============ ===========
Where                                Routed um    Off guide um Off guide
==================================== ============ ============ ===========
Bank block                           1,862        74           4.0%
Within 0.6 um of an M9 strap         7,694        788          10.2%
Elsewhere                            6,782        610          9.0%
Within one gcell of a pin            5,381        935          17.4%
Away from pins                       10,958       537          4.9%
==================================== ============ ============ ===========

The nets are routed 3% longer than their guides. Of the wire off its guide,
63% lies within one gcell of a pin, where only 33% of the wire is, and 79%
of it is a move to another layer rather than a detour (M3 where the guide has
M2, M2 where it has M3, M4 where it has M2). Detailed route used 14,409 V2
cuts where the guides change layer 5,792 times, 6,572 of the extra cuts at
pins. With the flow's former RC the routed resistance of these nets was 1.33
times that of their guides, the vias giving 83% more than estimated and the
wire 3% more. Pin access is therefore the cause. The supply stacks are not:
the off-guide share near the M9 straps is 1.2 points above the rest, and
global route's own gcell use is the same where the route leaves its guide
and where it keeps it (M2 0.90 against 0.88).

Global route counts the supply-blocked tracks within 0.23 tracks a gcell of
the detailed router's view on every layer and region but one. Over the banks
the M5 straps and their stacks block 5.1 of 11.9 M5 tracks a gcell, where
global route counts 3.6. The layer adjustments derived from the blocked
tracks, 1 - (1 - a)(T - Bd)/(T - Bg), came out at M2 0.50, M3 0.29, M4 0.20,
M5 0.17, M6 0.16 and M7 0.15. Global route takes whole tracks from each gcell
edge, so none of these differs enough from the present value to change a
track count, and the layer adjustments stay. M5 over the banks was to give up
one more track by ``set_global_routing_region_adjustment`` at 0.10 on each
bank outline (trial T3), but the command raised M5's derated capacity from
566,054 to 1,149,262, above the 684,567 of the layer itself::

    M5         Vertical       684567       1149262          -67.88%

T3 was stopped and the region adjustment is not used. The bank block has the
lowest off-guide share, so this costs the estimate little. M6 use over the
bank block at global route was 35.7% in run F6 and 35.5% in trial T4, with
no overflow in either.

3 Fits on one netlist (runs K1 to K3)
=====================================

``make estimate_fit`` writes the estimate of the final netlist twice from
one global route, once with a resistance per layer 1e8 apart and once with
one per cut layer 1e3 apart, so that each resistor splits back into length
by layer and cuts by cut layer. ``flow/report/estimate_fit.py`` then rebuilds
every net's estimated RC tree and the extracted one, with the pins' Liberty
capacitance, and fits R and C of M2 to M7 and R of V1 to V6 by alternating
least squares, each within a quarter and four times the routed fit's value.
A value that ends on its bound is held at the routed fit of F6, since the
data does not decide it. The three objectives were these.

==== ============= ============================================================
Run  Objective     Residual per net or load
==== ============= ============================================================
K1   capacitance   wire C error over (extracted C + 1 fF), per net
K2   joint         K1's, and the Elmore delay error over (extracted delay +
                   1 ps), per load
K3   stage delay   driver resistance (Liberty slope at 40 ps input slew) times
                   the net's C error, plus the Elmore delay error, in ps, per
                   load
==== ============= ============================================================

K1 is the fit of the first attempt at this (commit 34043b7), repeated with
the new script and giving the same capacitances. Clock nets are fitted with the
others in every run. The override of the clock estimate with M5's values at
global route was found to change nothing: the correlation with and without it
gave the same report, line for line, because the global-route estimate takes
each segment's own layer. It was removed from the stage.

``make correlation_estimate_fit`` timed each fit on the same netlist. The
differences are listed below in ps. Local paths have half or more of their
data stages on nets under 10 um, and a positive difference is an optimistic
estimate.

================================ ============ ============ ============ ============
Figure                           Flow (X6)    K1           K2           K3
================================ ============ ============ ============ ============
Within 20 ps                     53.2%        74.4%        68.8%        67.1%
Mean, all 1,000                  -13.2        +14.5        +18.1        -9.3
Standard deviation               18.4         22.6         24.8         18.3
95th percentile of optimism      22.8         61.8         71.3         24.9
Rotator and selector, 379        181, -5.5    178, +28.7   148, +35.3   227, +1.0
Local paths, 600                 333, -18.7   562, +4.8    538, +6.5    427, -15.8
Other paths, 21                  18, +3.6     4, +37.4     2, +37.9     17, -10.1
FF hold, within 20 ps            98.8%        n/a          n/a          99.1%
FF hold, largest optimism        25.9         n/a          n/a          23.4
================================ ============ ============ ============ ============

The class rows give the endpoints within 20 ps and the mean difference. K1
and K2 lower the capacitance of every layer to match the short nets, and the
long nets, many driven by single-stage cells, then read 20 to 35 ps
optimistic. The worst of them were selector paths with 180 ps of slack on
which an INVx1 drives 12 fF, where 24% less capacitance took 35 ps. K3 weighs
each error by the delay that it costs, centres the rotator and selector paths
and keeps the estimate on the safe side near the critical slack. Of the 98
endpoints whose estimated slack is under 50 ps, none reads more than 1.7 ps
optimistic with K3. The fitted values of K3 are listed below, next to the
routed fit of F6 that they start from.

======= ============== ============== ============== ==============
Layer   Routed R       K3 R           Routed C       K3 C
        (ohm/um)       (ohm/um)       (fF/um)        (fF/um)
======= ============== ============== ============== ==============
M2      29.7           61.3           0.164          0.138
M3      31.3           41.6           0.167          0.156
M4      18.0           18.1           0.187          0.194
M5      19.0           12.8           0.162          0.157
M6      11.9           17.2           0.179          0.178
M7      12.5           held           0.164          0.085
======= ============== ============== ============== ==============

The cuts are listed below in ohm. V1, V5 and V6 are held at the routed fit.

======= ========== ==========
Via     Routed     K3
======= ========== ==========
V1      17.8       held
V2      18.3       7.5
V3      18.2       10.8
V4      12.8       18.8
V5      14.9       held
V6      8.6        held
======= ========== ==========

M2 and M3 take about twice and 1.3 times their routed resistance, which
carries the extra cuts and layer moves at the pins that run R1 found, and V2
gives back part of it. These are values of the estimate, not of the wire.
K3 is in the flow (``flow/rc_fit.tcl``, written by ``make estimate_fit``).
It misses the target of 95% mainly on the local paths, which stay 15.8 ps
pessimistic: one value a layer cannot give both the short nets' stubs and
the long nets their extracted capacitance.

4 Margins
=========

The global-route margins come from K3's differences on F6's netlist
("Stripe splitter: specification", section 4.3). Setup repairs to the 95th percentile of the
optimism over the worst 1,000 endpoints, 24.9 ps, so 25 ps. Hold keeps 10 ps,
since 858 endpoints are left at the hold target (estimated slack 10 to 15 ps)
and the largest optimism among them is 9.0 ps (FF, ``make
hold_correlation``).

5 Trials
========

Four trials checked the flow with the new RC before the release run.

==== ===================================== =================================================
Run  What                                  Result
==== ===================================== =================================================
T1   full flow, placement wire RC refitted placement -27.4 ps against +11.6 in F6, tree
     to F6 as well                         -21.7 ps, global route +1.2 ps and hold -0.7 ps
T2   global route on F6's tree, K3 RC,     setup +25.3 ps, hold -1.0 ps on ``scan_in[13]``
     setup margin 25 ps                    after the hold buffers were legalized
T3   T2 with an M5 region adjustment       capacity raised instead of lowered, stopped
T4   T2 with a second hold repair          setup +25.3 ps, hold +10.0 ps, 1 more buffer,
                                           no overflow
==== ===================================== =================================================

A refit of the placement wire RC changed it by 2% (53.4 against 52.4 ohm/um,
0.169 against 0.168 fF/um), and global placement then read -120.9 ps in
place of -94.9, which the repairs did not recover (T1). Placement and the
trees therefore keep the wire RC of run F1, now written in the settings.
Placement still differs from F6's, because the virtual repair inside
timing-driven global placement reads the layer RC too (174 nets repaired at
the first step in place of 175). The second hold repair of T4 is in
``flow/groute.tcl``.

6 Not done
==========

The M5 region adjustment over the banks is not in the flow, as the command
did not lower the capacity. The fit's objective was not tried with other
weights. T1 was stopped in detailed route, so that the release run had the
machine, and has no extracted figures. The hold margin of 10 ps, derived on
F6's netlist, did not hold on the release candidate's (run X7), which led
to the ECO stage ("Runs F7 to X8: release 1.1").
