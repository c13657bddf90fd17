.. ============================================================================
.. estimate_fit.rst : run K1, capacitance fitted to the estimate
.. ============================================================================

===================================================
Run K1: layer capacitance fitted to the estimate
===================================================

1 Cause
=======

The flow's RC in ``flow/rc_fit.tcl`` is fitted to the routed wire of each
layer, and its per-net error is small (11.7% of C, run X6). The global-route
estimate does not see that wire. It routes between gcell centres and joins
each pin to the centre of its 0.57 um gcell on the layer above the pin, so a
short local net gets a wire that its route does not have. On the netlist of
release run F6, the estimate with the flow's RC put 2.2 times the extracted
wire capacitance on the 28,873 nets with under 2 um of estimated wire (run
K1 below), and the correlation of X6 missed with 53.2% of the worst 1,000
endpoints within 20 ps.

2 Fit
=====

``flow/report/estimate_fit.tcl`` (``make estimate_fit``) routes the final
netlist globally as the stage does, and reads each net's estimated length on
each layer from six estimates, each with 1 fF/um on one layer and nothing on
the others. It then fits the layer capacitances of M2 to M7 to the extracted
wire capacitance of the 61,482 nets. Each net's error is weighted by the
inverse of its extracted wire capacitance plus 1 fF of pin load, since a
stage's delay error follows its share of the whole load. The resistances are
left as the flow has them. ``make correlation_estimate_fit`` then times the
correlation with that RC on the same netlist. Run K1 ran both on the build
folder of release run F6 (commit 34043b7). The fitted values are listed
below.

====== ================== ================ ==============
Layer  Flow (fF/um)       Fit (fF/um)      Estimated wire
====== ================== ================ ==============
M2     0.1580             0.1046           170,938 um
M3     0.1709             0.1417           132,005 um
M4     0.1842             0.1746           79,393 um
M5     0.1638             0.1300           42,358 um
M6     0.1813             0.1751           41,894 um
M7     0.1470             0.0765           1,992 um
====== ================== ================ ==============

3 Result
========

The fit brought 74.4% of the endpoints within 20 ps, against 53.2% with the
flow's RC on the same netlist::

    correlation: 744 of 1000 endpoints within 20 ps (74.4 %), 95 % required,
    estimate RC over build/report/estimate_fit.tcl

The differences (estimate less extraction) are compared below, as means over
the endpoints in ps.

============================ ========== ========== ========== ==========
Paths                        Count      Within     X6         K1
============================ ========== ========== ========== ==========
All                          1,000      532 / 744  -13.2      +14.5
Rotator and selector         379        181 / 178  -5.5       +28.7
Other                        621        351 / 566  -18.0      +5.9
============================ ========== ========== ========== ==========

The short nets' term fell from -10.1 ps to +0.7 ps, and 566 of the 621
paths outside the rotator and selector now lie within 20 ps. The rotator and
selector paths did not gain. Their estimated wire delay is 16.2 ps below the
extracted one, as their long nets are routed in part off their guide layers
and with more resistance than the estimate gives, and their lower
capacitance now takes away the cell delay that hid this.

4 Not adopted
=============

The fitted RC was not put into the flow. With it the estimate reads 14.5 ps
more slack than extraction on average (28.7 ps on the rotator paths), so
the global-route stage, which repairs to a setup margin of 10 ps, would
leave paths that fail at sign-off. Adopting it needs a larger global-route
margin and a fit of the long nets' resistance, each with a full run, and the
target would still be missed on the rotator paths. The correlation stays in
``signoff/pending`` with the flow's figure of 53.2%, and K1's 74.4% is the
fourth attempt.
