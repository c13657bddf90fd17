.. ============================================================================
.. first_pass.rst : first full pass to GDS and its sign-off run
.. ============================================================================

================================================
Runs G1, F1 and X1: first full pass and sign-off
================================================

1 Route and finish
==================

Run F1 took the database of tree run C3 (commit f0ec671) through global route
(G1), detailed route, fill, extraction and streaming, on the first core of
168.48 um by 112.32 um with 8 threads.

Global route ended with no overflow in 26 minutes of iterations. M2 carries
most of the demand, and M6, the only layer that crosses the banks, is at
16.6%, so the bank block does not congest the read bus (review finding B2).

===== ========== ========== ========
Layer Resource   Demand     Usage
===== ========== ========== ========
M2    307,104    176,591    57.5%
M3    581,163    227,018    39.1%
M4    479,250    137,340    28.7%
M5    554,519    79,693     14.4%
M6    416,715    69,103     16.6%
M7    415,652    4,223      1.0%
===== ========== ========== ========

After repair at global-route parasitics ``core_clk`` read -4.6 ps on one
endpoint, ``in_clk`` +384.7 ps and hold +2.3 ps. Detailed routing took
88 minutes and 21 GB. Its first pass left 15,287 violations (5,448 of them
M2 end-of-line keep-outs and 1,213 M6 spacing), and later passes brought
them to zero. The final database holds 62,073 placed cells and 400,835 um
of wire.

2 Sign-off run X1
=================

X1 is ``signoff run signoff/stripe_splitter.toml -j 6`` on F1, with the
configuration of commit f0ec671 and the crossing entries of commit f2be5cd.
It ended in SIGNOFF FAIL after 22 minutes. These checks passed: lock,
design, bench, coverage, mutants, size, structure, placement, grid, macros,
lvs, equiv, rtl, crossings, corners, parasitics, exceptions, routing and
goals. The failures and their causes are listed below.

============ ================================================ ========================================
Check        Finding                                          Cause and fix
============ ================================================ ========================================
gatesim,     the netlists lack the RTL's ports ``pix_data``   synthesis split the top ports into
power, ir    and six more buses, so nothing was simulated     bits, so the ports stay buses (aac9deb)
slack        hold -3.0 ps at FF on two scan inputs,           the flow's hold after global route was
             ``u_rotator.area_data[266]`` to                  +2.3 ps, 5.3 ps optimistic, so global
             ``u_rotator.sample_enable[7]/SI``                route repairs hold to 10 ps (aac9deb)
electrical   slew 0.343 ns against 0.32 ns on four pins of    repair keeps a fifth of slew in hand
             one flop output, and reset pins had no buffer    and every port is buffered (aac9deb)
clocks       clock slew 64.4 ps at TT against 60 ps on 7      tree held to 70 ps at SS (f9f0be7)
             pins behind the ingress data gate
drc          6 of M6.W.2, M6 pads of the bank grid's M5 to    M8 straps over the banks 0.544 um
             M8 stacks as tall as the 1.6 um M8 strap         wide (f9f0be7)
sdc          scan ports have delays but no budget             budget of 500 ps stated (f9f0be7)
record       no runs/signoff.csv row yet                      the next full run is recorded
============ ================================================ ========================================

Setup passed in both modes at every corner. The figures are listed below.

========================= ========== ========== ==========
Item                      SS         TT         FF
========================= ========== ========== ==========
Setup slack, func         +30.7 ps   +189.2 ps  +273.1 ps
Hold slack, func          +4.6 ps    +5.8 ps    -3.0 ps
Setup slack, scan_shift   +814.4 ps  +875.0 ps  +910.1 ps
Hold slack, scan_shift    +4.6 ps    +5.8 ps    -3.0 ps
Clock arrival, core_clk   360.8 ps   265.4 ps   212.8 ps
Clock arrival, in_clk     195.4 ps   141.9 ps   111.9 ps
========================= ========== ========== ==========

Clock skew was 79.3 ps and port skew 20.2 ps. The shift mode's setup is
bound by the 1.0 ns crossing bound, not by its 10 ns period.

3 Project scripts on F1
=======================

The scan shift simulation passed on all 16 chains of the final netlist,
and the copy with chain 5 cut failed on chain 5 alone. The floorplan, chain
and SLVT check passed with 54.8% utilization (cells, taps and banks over
the core, fill apart) and an SLVT share of 22.5% of 62,073 cells.

The correlation script compared global-route and extracted setup slack on
the worst 1,000 endpoints::

    correlation: 333 of 1000 endpoints within 20 ps (33.3 %), 95 % required

The kit's wire RC overestimates this block's wires, so global route read
-4.6 ps where extraction gives +30.7 ps. The RC fit to F1's extraction
(11.8% mean error on net capacitance) is now used by the flow.

The stage-margin script found two losses over their margins::

    from     to       clock        from_ps      to_ps  lost_ps   margin
    place    cts      core_clk        21.5       13.8      7.7     20.0
    place    cts      in_clk         450.5      387.2     63.3     20.0 over
    cts      groute   core_clk        13.8       -4.6     18.4     15.0 over
    cts      groute   in_clk         387.2      384.7      2.5     15.0
    groute   final    core_clk        -4.6       30.7    -35.3     10.0
    groute   final    in_clk         384.7      394.6     -9.9     10.0

The ``in_clk`` loss at the tree is the clock latency that the placement
timing leaves out, on a clock with over 380 ps of slack. The ``core_clk``
loss from the tree to global route set the tree's repair margin to 20 ps.

4 Derived outline, run G2
=========================

G2 repeated the flow to global route on the core derived from F1 (172.80 um
by 114.48 um, commit f2be5cd). Placement read +21.0 ps on ``core_clk`` and
+501.9 ps on ``in_clk``, the tree +21.1 ps and +385.7 ps with 3,030 delay
cells, and global route +10.0 ps and +358.4 ps with hold at +4.7 ps and no
overflow. It was stopped in detailed routing once X1 had called for the
changes above, which the next full pass carries.
