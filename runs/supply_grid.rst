.. ============================================================================
.. supply_grid.rst : grid estimates D1 on placement P4
.. ============================================================================

=====================================
Runs P4 and D1: supply grid estimates
=====================================

1 Cause
=======

Run X3 failed the static drop at the banks (22.2 mV on VDD at bank 5, 19.7 mV
on VSS at bank 2, limit 17.5 mV). Run P4 is the placement of commit 3e568a4,
the flow of run F3, rebuilt on a new machine. Runs D1 are the flow's grid
estimate (``flow/report/grid_drop.tcl``: OpenROAD's static analysis with the
kit's cut resistances, each bank at 3 mW, cells at an input activity of 0.1,
76.1 mW in all, every M9 strap fed along its length) on P4, with the grid drawn
again from trial settings. The estimate gave 20.7 mV at bank 5, against the
22.2 mV that sign-off measured on F3's own placement, at the same point.

The banks of column B (1 and 5) had one M5 strap of each net over them and
three stacks to M8, where the other columns had two and six. The M5 pitch of
4.32 um against the bank width of 8.36 um left column B, whose banks abut
those of column C, with one strap inside its pins. Taking each layer's
resistance away in turn split bank 5's drop as below.

====================== ==========
Segment without R      Bank 5 VDD
====================== ==========
none (P4 as built)     20.7 mV
M4 rails               17.1 mV
V4                     19.6 mV
M5 straps              15.9 mV
V5, M6, V6, M7, V7     12.5 mV
M8 straps              14.7 mV
V8                     20.0 mV
M9 straps              20.7 mV
====================== ==========

The stacks from M5 to M8 (8.2 mV), M8 (6.0 mV) and M5 (4.8 mV) carried most
of it. The cells' worst drop was 21.2 mV on VSS at the east core edge, where
the last VSS strap stood 5.4 um from the end of the rails, and 14.8 mV on VDD
in the rows cut short by bank 4's halo.

2 Trials
========

Each trial was drawn on P4 and analysed in about 90 s. The table gives the
worst drop at the banks and at the cells, in mV.

================================================ ========= ========= =========
Trial                                            Banks     Cells VDD Cells VSS
================================================ ========= ========= =========
P4 grid drawn again (M5 4.32, M9 7.2 x 1.6)       20.7      16.5      14.5
M5 at 2.16 um                                    7.8       16.5      14.5
M5 at 2.16 um, M8 at 5.4 um                      3.9       14.8      21.2
M5 at 2.16 um, M9 at 5.4 um                      6.8       14.8      10.5
M5 at 2.16 um, M9 at 6.48 um                     7.6       17.9      11.8
M5 at 2.16 um, M9 at 4.32 x 1.0 um, offset 0.8   6.8       8.2       12.5
M5 at 2.16 um, M9 at 4.32 x 1.0 um, offset 1.6   6.8       8.0       10.5
================================================ ========= ========= =========

The M8 trial ran before the trial script removed P4's M9 pins, so its cell
figures are those of P4 as built. P4's own settings drawn again on the placed
cells gave the same bank figures as P4 but other cell figures (16.5 and
14.5 mV against 14.8 and 21.2 mV). The cause of that difference was not found,
so the trials are compared with the redrawn row.

The last row was taken. M5 straps at 2.16 um give every bank three straps of
each net and nine stacks, and M9 straps of 1.0 um at 4.32 um (1.16 um apart,
above the 1.0 um that wide M9 needs) bring every rail within 1.7 um of a
stack, the rails that a bank's halo cuts short too. More M8 straps were not
needed, so the M6 tracks over the banks keep their pads as before. The grid
estimate is 10.5 mV (1.50%) in the worst place.

3 M6 over the bank block
========================

The read bus of the west channel crosses the bank block on M6. Global route
used 35.9% of the M6 track length over the block on F3's grid (run G2's
database, rebuilt as the global route of P4) and 35.3% on the new grid (run
F4), by ``flow/report/bank_tracks.tcl``. Overflow stayed at zero.
