.. ============================================================================
.. closure.rst : runs F4, X4, F5a and X5, closure to sign-off
.. ============================================================================

===========================================
Runs F4 to X5: supply grid, chains, closure
===========================================

1 Changes
=========

Run F4 is the full flow of commit 3fea1f3 on a new machine, with these
changes from run F3:

* The supply grid of "Runs P4 and D1: supply grid estimates": M5 straps at
  2.16 um over the banks and M9 straps of 1.0 um at 4.32 um.
* Placement adds each clock's loss from placement to the tree in run F3 to
  its setup uncertainty (20 ps on ``core_clk``, 50 ps on ``in_clk``) and
  repairs to 10 ps ("Stripe splitter: specification", section 4.3).
* ``scan_en`` is fed by a planned tree (port buffer, trunk, 8 column and 128
  region buffers for the 5,490 enable pins) in place of the strings of
  buffers that repair built. Repair at the tree stage then added 6 buffers
  on 4 nets, against 348 on 5 nets in the flow of run F3.

Run F5a is the flow of commit 2443ff5, which adds the chain order by clock
leaf: after the tree, each chain is stitched again with the flops of one
leaf together. Run X5 is ``make signoff`` at commit 83482e9 on F5a's
database. Nothing but the views was built again, because every stage's
stamp matched.

2 Flow figures
==============

The table gives the worst setup slack after each stage at SS, from the
flow's own reports. Placement slack includes the tree term of section 1.

============ ==================== ==================== =============
Stage        F4 core / in (ps)    F5a core / in (ps)   Delay cells
============ ==================== ==================== =============
Placement    +11.6 / +363.4       +11.6 / +363.4       n/a
Tree         +14.6 / +360.7       +14.6 / +365.1       3,184 / 1,771
Global route +12.3 / +357.8       +10.9 / +356.1       234 / 124
Final        +23.0 / +371.2       see section 4        n/a
============ ==================== ==================== =============

The delay cells are the hold buffers that each stage inserted, F4 before
the slash and F5a after it. The chain order by clock leaf cut the chain
links between different leaves from 3,351 to 1,014, the hold buffers from
3,418 to 1,895 and the cell area from 8,046.8 um2 (X4) to 7,891.0 um2 (X5).
Global route ended with no overflow in both runs. It used 35.3% of the M6
track length over the bank block in F4, against 35.9% on F3's grid
(``flow/report/bank_tracks.tcl``). Detailed route of F5a took 39 minutes
and 23.8 GB and ended with no marker, and the flow from synthesis to the
views took about an hour on 6 to 8 threads.

3 Sign-off runs
===============

Run X4 (``signoff run`` on F4, outside ``make signoff``) passed the static
drop, 1.04% on VDD and 1.02% on VSS against 2.5%, so the supply rows left
``signoff/pending``. It failed hold at FF by 0.8 ps on one scan link::

    fail hold/func/FF: -0.000805 ns (at least 0), u_packer.horizontal_last$_SDFF_PN0_/QN
         to u_rotator.area_lanes[128]$_DFF_P_/SI; 1 of 11456 endpoints miss

The link joined two flops on different clock leaves. F5a, whose chains
follow the leaves, was signed off with the same 10 ps hold margin. Run F5b,
with a 15 ps global-route hold margin, was started as a fallback and stopped
in global route when X5a (``signoff run`` on F5a) had passed hold. Neither
left a figure in these records.

Run X5 ended in SIGNOFF PASS with 28 checks passed and none failed::

    SIGNOFF PASS stripe_splitter: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The six checks marked not applicable found nothing to judge in this block or
this configuration. The reasons that the command gave are listed below.

=========== ==================================================================
Check       Reason
=========== ==================================================================
frozen      The configuration freezes nothing.
antenna     The kit has no antenna rules.
rebuilt     No rebuilt view is listed in the configuration. The check does not
            stand for a clean rebuild of the flow.
levels      No macro is a hardened block with a GDS and no netlist.
faults      No fault is listed for this run.
record      ``make signoff`` passes ``--record``, so the 15 figures were
            written to ``runs/signoff.csv`` and not compared.
=========== ==================================================================

The slack and clock figures of X5 are listed below.

============================ ============== ============== ==============
Item                         SS             TT             FF
============================ ============== ============== ==============
Setup slack, func            +11.1 ps       +221.1 ps      +298.6 ps
Hold slack, func             +21.5 ps       +10.3 ps       +1.2 ps
Setup slack, scan_shift      +804.9 ps      +870.9 ps      +907.3 ps
Hold slack, scan_shift       +21.5 ps       +10.3 ps       +1.2 ps
Clock insertion, core_clk    350.0 ps       260.6 ps       210.4 ps
============================ ============== ============== ==============

Clock skew was 78.7 ps, port skew 46.6 ps and clock pin slew 33.0 ps. Power at
the workload's activity is 83.0 mW, 63.8 mW of it in the banks' typical view,
and the static drop is 7.1 mV (1.02%). The drop analysis takes each bank at
3 mW, as the specification states. Both figures are estimates, since the banks
have a typical view only. The design has 61,290 placed cells, uses 51.7% of
the core and has 408,809 um of signal wire. The DRC deck ran on 44 of the
die's 216 windows, as the command draws them, with 24,940 markers in the 15
rules that stock blocks break too. Mutants: 30 of 30 and 19 of 20 control
mutants caught (survivor 103, proved equal at the specified clocks by ``make
window_proof``).

4 Project scripts
=================

On F5a, the scan shift simulation passed on all 16 chains (5,444 flops, 405
shifts) and its cut copy failed on chain 5 alone. The four-state run passed.
The floorplan, chain and SLVT check passed (SLVT 23.1% of 61,290 cells). The
views read back (pins on their edges, 198 setup, 196 hold and 92
clock-to-output arcs at each corner, both modes' SDC matched on the
netlist), all 1,452 port figures of the models agreed with the block's
within tolerance, and each cut copy failed. The stage margins held on both
clocks::

    from     to       clock        from_ps      to_ps  lost_ps   margin
    place    cts      core_clk        11.6       14.6     -3.0     10.0
    place    cts      in_clk         363.4      365.1     -1.7     10.0
    cts      groute   core_clk        14.6       10.9      3.7     20.0
    cts      groute   in_clk         365.1      356.1      9.0     20.0
    groute   final    core_clk        10.9        9.6      1.3     10.0
    groute   final    in_clk         356.1      379.3    -23.2     10.0

The correlation missed, as the only failing step of ``make signoff``::

    correlation: 532 of 1000 endpoints within 20 ps (53.2 %), 95 % required

It now routes the final netlist globally and compares it with that
netlist's extraction. On average the estimate is 13.2 ps more pessimistic:
the launch and capture clocks arrive about 31 ps later in both, so skew
nets out, and the data path carries 21.9 ps more cell delay and 9.6 ps less
wire delay. Short local nets get 2 to 5 times their extracted wire
capacitance in the estimate, which slows their drivers. The refit of every
layer from run F4 (M2 to M7 and V1 to V6, 11.7% mean capacitance error on
F5a) lowered F4's figure from 49.0% to 46.3%, so the flow keeps the fit of
run F1 and the miss stays in ``signoff/pending`` after three attempts.

``make scan_enable`` was written during this closure and run on F5a after
``make signoff``, whose step list it has since joined with its cut copy,
``make window_proof`` and ``make worst_paths``. It gave::

    scan_enable: 5490 pins, 138 tree buffers, setup slack 8812.0 ps, hold slack 101.4 ps, worst pin slew 149.0 ps

and the copy with a 9.9 ns tester budget failed with -588.0 ps of setup.
The clock report of the final database at SS gave a spread of 81.9 ps over
the 4,763 ``core_clk`` registers and 31.5 ps over the 681 ``in_clk``
registers, with the banks' clock pins 46 ps and 31 ps after the registers'
mean (sign-off's skew figure is 78.7 ps).

5 Worst paths
=============

``flow/report/worst_paths.tcl`` lists the 20 worst ``core_clk`` setup paths
at SS and the 10 worst hold paths at FF of F5a, with the units at both ends
and what limits each. Its limiter is the bank when a path passes a bank
pin, the rotator span when it passes the rotator or selector, the wire when
wire takes more than a quarter of the data delay, and the cells otherwise.
All 20 setup paths are limited by cells: 7 are the track unit's 11-stage
start and step arithmetic (+9.6 ps to +34.5 ps), the others the address
generator's accumulators fed from the track unit and the lanes' dose
registers fed from the packer (+39.7 ps to +49.4 ps), with wire at 2% to
19% of the delay::

     slack_ps from_unit  to_unit    stages  cell_ps  wire_ps limiter  endpoint
          9.6 u_track    u_track        11    635.2    145.9 cells    u_track.start_x[2]$_DFF_P_/D
         15.1 u_track    u_track        11    631.3    144.0 cells    u_track.start_x[1]$_DFF_P_/D
         24.1 u_track    u_track        11    633.5    137.1 cells    u_track.step_x[7]$_DFF_P_/D
         39.7 u_packer   g_lane[0]      25    771.5     47.3 cells    g_lane[0].u_lane.dose[3]$_DFF_P_/D
         42.5 u_track    u_address      20    719.5     26.8 cells    u_address.g_accumulator[3].accumulator_y[16]$_DFF_P_/D

The worst hold path at FF is a synchronizer's second stage (+0.9 ps
without clock reconvergence credit, +1.2 ps in sign-off), and the next
nine run into or out of the rotator (+4.7 ps to +7.5 ps)::

     slack_ps from_unit  to_unit    stages  cell_ps  wire_ps limiter       endpoint
          0.9 u_window   u_window        2      2.4      0.8 cells         u_window.u_fill_core.stage2[0]$_DFF_P_/D
          4.7 u_rotator  u_rotator       1      0.0      1.9 rotator span  u_rotator.sample_scale[7]$_DFF_P_/SI
          5.7 u_address  u_rotator       2     13.4      1.1 rotator span  u_rotator.sample_lanes[157]$_DFF_P_/D

The full lists are in ``build/report/worst_paths_SS.rpt`` and
``worst_paths_FF.rpt``.
