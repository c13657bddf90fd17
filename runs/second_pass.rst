.. ============================================================================
.. second_pass.rst : full pass on the derived outline and its sign-off
.. ============================================================================

=======================================================
Runs F3 and X3: derived outline and make signoff
=======================================================

1 Changes from the first pass
=============================

Run F3 is the full flow of commit f9f0be7 on the core derived from run F1
(172.80 um by 114.48 um), with the fixes that run X1 called for: bus ports in
the netlists, a buffer on every port, design repair with a fifth of slew and
capacitance in hand, a global-route hold margin of 10 ps, M8 straps of
0.544 um over the banks, a clock slew target of 70 ps at SS, and the RC fitted
to F1's extraction. X3 is ``make signoff`` on F3 at commit f98d1cb. Nothing
was rebuilt by it, because every stage's stamp matched.

2 Flow figures
==============

The table gives the worst setup slack after each stage at SS, from the
flow's own reports.

============ ======== ========= ======= ======== ===========
Stage        core_clk in_clk    Hold    Overflow Delay cells
============ ======== ========= ======= ======== ===========
Placement    +20.1 ps +413.4 ps n/a     n/a      n/a
Tree         -0.7 ps  +361.8 ps met     n/a      3,015
Global route +20.8 ps +357.6 ps +6.9 ps 0        n/a
Final        +23.4 ps +372.5 ps n/a     0        n/a
============ ======== ========= ======= ======== ===========

Detailed routing took 85 minutes and ended with no marker. The final
database holds 63,011 cells with taps, and the cells, taps and banks take
52.9% of the core (fill and decap apart), against the 52% the outline was
derived for. The SLVT share is 22.4%.

3 Sign-off run X3
=================

X3 ended in SIGNOFF FAIL with one failing check, ir. These checks passed:
lock, design, bench, coverage, mutants, gatesim (24 runs on both
netlists), size, structure, placement, grid, macros, lvs, equiv, rtl,
crossings, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, routing, power, drc and goals. The record check
wrote its first row to runs/signoff.csv. The deck ran on 44 of the die's
216 windows, as the command draws them, and 16,206 markers lie in 15 rules
that stock blocks break too.

========================= ========== ========== ==========
Item                      SS         TT         FF
========================= ========== ========== ==========
Setup slack, func         +25.3 ps   +216.0 ps  +303.8 ps
Hold slack, func          +22.0 ps   +12.9 ps   +5.4 ps
Setup slack, scan_shift   +833.7 ps  n/a        n/a
Hold slack, scan_shift    n/a        n/a        +5.4 ps
========================= ========== ========== ==========

Clock skew was 82.4 ps, port skew 49.8 ps, clock pin slew 33.7 ps and
insertion 349.7 ps (SS). Power at the workload's activity is 83.0 mW.

The static IR drop failed at the banks::

    FAIL  ir           0 of 2 items passed, 997 s
            fail drop/VDD: 3.1736 % (at most 2.5), 22.2 mV at g_bank[5].u_bank.u_macro (40.63, 76.464)
            fail drop/VSS: 2.8119 % (at most 2.5), 19.7 mV at g_bank[2].u_bank.u_macro (49, 42.48)

X1 could not measure the drop, so the grid's margin was not known before
the M8 straps over the banks were narrowed to clear the M6 width rule. The
drop sits in the bank grid, and more M8 straps or vias (rather than width)
are the next change. It stands in signoff/pending.

4 Project scripts
=================

The scan shift simulation passed on all 16 chains of the final netlist, and
the cut copy failed on chain 5 alone. The four-state run and the floorplan,
chain and SLVT check passed. The correlation rose from 33.3% to 47.5% with
the fitted RC, which is still short of 95%::

    correlation: 475 of 1000 endpoints within 20 ps (47.5 %), 95 % required

The stage margins gave these losses::

    from     to       clock        from_ps      to_ps  lost_ps   margin
    place    cts      core_clk        20.1       -0.7     20.8     20.0 over
    place    cts      in_clk         413.4      361.8     51.6     20.0 over
    cts      groute   core_clk        -0.7       20.8    -21.5     20.0
    cts      groute   in_clk         361.8      357.6      4.2     20.0
    groute   final    core_clk        20.8       23.4     -2.6     10.0
    groute   final    in_clk         357.6      372.5    -14.9     10.0

Global route now reads within 3 ps of the extracted worst slack. Both
misses stand in signoff/pending.
