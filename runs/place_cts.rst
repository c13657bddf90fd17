.. ============================================================================
.. place_cts.rst : placement and clock-tree runs of the first full pass
.. ============================================================================

===============================================
Runs P1 and C1 to C3: placement and clock trees
===============================================

1 Placement, run P1
===================

P1 placed the 12-lane netlist on the 168.48 um by 112.32 um core with the
constraints of commit 0a19d8f, ideal clocks and timing at SS. Scan flops
and clock gates are in, and the chains are not yet stitched.

============================ ==================
Item                         P1
============================ ==================
core_clk WNS, SS             +21.5 ps
in_clk WNS, SS               +450.5 ps
Cells, taps included         60,292
Cell and macro area          9,699 um2
Utilization                  51.3%
SLVT share                   23.9%
============================ ==================

Global placement alone ended at -39.1 ps on ``core_clk`` (14 endpoints),
which the repair after legalization recovered. The placement density of
each region, as ``place.tcl`` reports it, is listed below. The read path in
the east half is no denser than the rest, which answers review finding B1
for this outline.

========== ================== ==========
Region     Size               Density
========== ================== ==========
core       168.5 x 112.3 um   46.1%
west       10.8 x 67.2 um     51.7%
north      74.5 x 23.5 um     45.9%
south      74.5 x 21.6 um     49.9%
channels   63.7 x 67.2 um     48.7%
east       94.0 x 112.3 um    44.8%
========== ================== ==========

2 Clock trees, runs C1 to C3
============================

C1 built the trees on the stitched database and hung each bank clock pin
directly on the nearest register leaf net. It ended with ``core_clk`` at
+1.4 ps and ``in_clk`` at -97.9 ps, and hold repair inserted 4,487 delay
cells for 4,008 endpoints. The worst ``in_clk`` path shows the cause::

     0.3  224.0 ^ u_writer.data[70]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    78.1  302.0 v u_writer.data[70]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   145.8  447.9 v hold7302/Y (HB4xp67_ASAP7_75t_R)
   ... nine more delay cells ...
     3.0 1773.5 ^ g_bank[7].u_bank.u_macro/wdata_in[6] (fakeregfile_128x64)
    42.8 1448.3 ^ clkbuf_3_7__f_in_clk_regs/Y (BUFx12_ASAP7_75t_L)
   312.3 1760.6 ^ g_bank[7].u_bank.u_macro/wclk (fakeregfile_128x64)
   -97.9   slack (VIOLATED)

All eight ``wclk`` pins had gone onto one leaf net. Each bank clock pin loads
25 fF, as much as fifty register clock pins, so that net reached the banks
312 ps late. The banks' 50 ps hold requirement then drew chains of delay
cells into every write input, and those chains broke setup.

C1 also timed both ``in_clk`` scan chains against ``core_clk``, because the
constraints found a scan port's clock by an instance name with brackets,
which matches as a pattern, and by any flop on the net. C2 reran the tree
with that corrected and gave the same figures as C1, so the scan ports were
not the cause of the ``in_clk`` miss. Its global route, stopped early, read
-668 ps before repair.

C3 gives every bank clock pin a BUFx12 of its own beside the pin, driven
from the same net as the nearest ungated register leaf buffer of its clock.

============================ ============ ============
Item                         C1           C3
============================ ============ ============
core_clk WNS, SS             +1.4 ps      +13.8 ps
in_clk WNS, SS               -97.9 ps     +387.2 ps
Hold WNS before repair       -326.3 ps    -71.3 ps
Hold WNS after repair        +6.2 ps      +7.1 ps
Hold endpoints repaired      4,008        3,996
Delay cells inserted         4,487        3,367
============================ ============ ============

Most delay cells serve scan inputs, where a flop's output feeds its chain
neighbour's SI with no logic between them. In C1, 2,568 of the 4,487 cells
fed an SI pin and 792 a bank input.

``flow/report/clock_skew.tcl`` gives these clock figures for C3 at SS, with
estimated wires.

=========== ========== ======= ======== ======== ======== =========
Clock       Sinks      Count   Min      Mean     Max      Skew
=========== ========== ======= ======== ======== ======== =========
core_clk    registers  4,763   387.2 ps 410.5 ps 464.4 ps 77.2 ps
core_clk    banks      8       441.1 ps 450.2 ps 457.8 ps 16.6 ps
in_clk      registers  681     217.2 ps 226.6 ps 236.4 ps 19.2 ps
in_clk      banks      8       257.7 ps 266.5 ps 273.8 ps 16.0 ps
=========== ========== ======= ======== ======== ======== =========
