.. ============================================================================
.. specification.rst : function, clocking and floorplan of stripe_splitter
.. ============================================================================

==============================
Stripe splitter: specification
==============================

1 Function
==========

The stripe splitter is one rasterizer slice of the mask writer's data path. It
receives 8-bit dose pixels from the decompressor, keeps a window of 256 by 32
pixels of the stripe in eight SRAM banks, and computes a 4-bit gray level for
each of the slice's 4,096 beams in every row. Configuration packets travel in
the pixel stream and set the beam steps, offsets and dose scale of up to four
passes, which are interleaved track by track. In each core cycle ``LANES``
beam positions of one track are stepped, read from the window and
interpolated bilinearly with 5-bit fractions. The results are scaled by the
pass's dose, rounded with saturation and packed into 64-bit words for the
blanking-plate serializer.

Ports, field layouts, arithmetic and the ordering rules are given in
"Stripe splitter: interface definition", which is binding for the RTL, the
reference model and the testbench. This document covers the design behind
them. The block is built as two levels from the same RTL (section 8), and
their main figures are listed below.

======================================== ========================== ==========================
Figure                                   ``stripe_splitter``        ``stripe_splitter_16``
======================================== ========================== ==========================
Core clock (``core_clk``)                1.0 GHz                    1.0 GHz
Ingress clock (``in_clk``, asynchronous) 800 MHz                    800 MHz
Lanes (``LANES``, accepted 12 to 16)     12                         16
Window                                   256 by 32 pixels, 8 bits   256 by 32 pixels, 8 bits
Banks                                    8 x ``fakeregfile_128x64`` 8 x ``fakeregfile_128x64``
Samples per core cycle                   12                         16
Egress words per core cycle              0.75 on average            1
Cycles per 4,096-beam row                342                        256
Track start to first egress word         12 core cycles (run X5)    12 core cycles
Cells at first synthesis (run S1)        57,956                     71,053
======================================== ========================== ==========================

2 Window and banks
==================

2.1 Mapping
-----------

A bank word holds a block of 4 columns by 2 rows. Block ``(bc, br)`` is
stored in bank ``(bc + 4*br) mod 8`` at address ``{br, bc[5:3]}``, as given in
"Stripe splitter: interface definition", section 2.2. The window is a ring
over x, so a column group is stored in ring group ``g mod 32`` and the fill
and release pointers count two laps of the ring in 6 bits.

2.2 Conflict-free read
----------------------

Four adjacent block columns ``bc0`` to ``bc0 + 3`` in one block row map to
four consecutive banks modulo 8. The next block row adds 4 to the bank
number, which gives the other four. Any area of four block columns by two
block rows therefore holds each of the eight banks exactly once, and one read
of all banks at their own addresses returns an area of 16 columns by 4 rows.
Because 64 block columns are a multiple of 8, this also holds where the area
crosses the end of the ring. The area starts at ``bc0 = floor(x_min) >> 2``
and ``br0 = floor(y_min) >> 1``, where ``x_min`` and ``y_min`` are the lowest
coordinates among the lanes of the cycle.

2.3 Step limits
---------------

Every tap of one cycle must lie inside that area. The lanes span
``N = LANES - 1`` beam steps, and each lane also needs the column and the row
after its own. The worst case for x has lane 0 just below the end of the last
column of a block, at ``x0 = 4*bc0 + 4 - 2^-15``. The last needed column
``floor(x0 + N*dx) + 1`` must not pass ``4*bc0 + 15``, which gives

``(LANES - 1) * dx <= 11`` pixels, with ``dx >= 0``.

The worst case for y has the lowest lane just below the end of an odd row,
and the highest needed row ``floor(y_min + N*|dy|) + 1`` must not pass
``2*br0 + 3``, which gives

``(LANES - 1) * |dy| < 1`` pixel.

The x bound is tight, since one more step of ``2^-15`` needs a fifth block
column. The packet decoder clamps the steps to ``floor(11 * 2^15 / N)`` and
``floor((2^15 - 1) / N)``, which keeps both bounds. The resulting limits are
listed below in units of 2^-15 pixel, with the step in pixels in parentheses.
The ``step_y`` limit holds for either sign.

======== ================= ================== ===================
Lanes    ``step_x`` limit  ``step_y`` limit   Largest angle
======== ================= ================== ===================
12       32768 (1.0000)    2978 (0.0909)      5.19 degrees
16       24029 (0.7333)    2184 (0.0667)      5.19 degrees
======== ================= ================== ===================

Every track within 5 degrees of the x axis therefore fits at the largest
step.

2.4 Read enables
----------------

Only the banks whose block holds a column that some lane needs in that cycle
are read. The read registers of the other banks load zero. The writer writes
only group ``fill`` and a passing cycle reads only groups from ``release`` to
``fill - 1``, so a read and a write never meet on one address. A cycle that
fails the window check reads no bank.

3 Data path and pipeline
========================

3.1 Units
---------

Each unit is one module in its own file. SRAMs, clock gates and synchronizers
are placed behind the wrappers ``sram_bank``, ``clock_gate`` and
``sync_cell``. The cell counts below are the planning estimates for 16 lanes.
The counts measured at the first synthesis are given in "Run S1: first full
synthesis, LANES".

===================== ======= ================================================ ============
Unit                  Clock   Function                                         Cells (est.)
===================== ======= ================================================ ============
``ingress_port``      in      input register, two-entry skid buffer            700
``packet_decoder``    in      word kinds, configuration staging, clamping      900
``tile_writer``       in      bank writes, fill pointer, full stall            1,200
``window_sync``       both    pointer synchronizers, restart handshake         300
``config_sync``       both    toggle handshake for one pass entry              600
``track_control``     core    track port, pass table, release, ``trk_error``   2,300
``address_generator`` core    lane accumulators, window check, bank addresses  4,500
``sram_bank`` x 8     both    ``fakeregfile_128x64``, write ``in_clk``,        macro
                              read ``core_clk``
``bank_rotator``      core    512 read registers, 8-word rotation              2,500
``lane_selector``     core    2x2 quad of each lane from the 16 by 4 area      11,000
``interp_lane`` x 16  core    interpolation and dose scale                     25,600
``gray_packer``       core    rounding, saturation, packing, egress register   800
Total                                                                          50,400
===================== ======= ================================================ ============

Coordinates are unsigned Q9.15 pixels in 24 bits. The nine integer bits of x
cover two laps of the ring, so ``x[23:18]`` compares directly with the 6-bit
pointers. Each lane keeps its own x and y accumulator and adds ``LANES`` times
the beam step in every cycle. That 24-bit add is the only one that must close
in one cycle, and it is a stage by itself.

3.2 Pipeline
------------

A track moves through a fixed pipeline. The stages are listed below.

======= ==========================================================
Stage   Content
======= ==========================================================
S0      ``trk_word`` registered
S1      pass entry read, track origin added
S2      lane accumulators loaded, then stepped every cycle
S3      window check, read origin, bank addresses and read enables,
        rotation, lane offsets in the area
S4      SRAM samples the address
S5      bank read registers (512 bits)
S6      rotator output in canonical order
S7      selector output, four pixels a lane
S8      horizontal interpolation
S9      vertical interpolation
S10     dose scale
S11     rounding, saturation and packing
S12     egress register
======= ==========================================================

The latency from the edge that takes ``trk_word`` into S0 to the edge that
loads the first egress word into S12 is exactly 12 core cycles, against a
limit of 15. The testbench measures it on every track, with 12 lanes (run X5)
and with 16 lanes on the RTL of ``stripe_splitter_16``. It does not depend on
earlier tracks, because every track starts on an egress word boundary. The
remaining cycles are a timing reserve.

The packing in S11 depends on the lane count. With 16 lanes S11 registers the
rounded levels of one cycle, which fill exactly one egress word, and S12 loads
that word on the next edge. With 12 lanes S11 is a buffer that holds up to 15
levels waiting for a word. A word is loaded into S12 as soon as 16 levels are
there, and a track's last cycle that starts a word is loaded at once, padded.
The first word of a track therefore takes lanes 0 to 3 of its second cycle
and is loaded on the same edge as with 16 lanes. The only word of a one-cycle
track is held in the buffer for one edge to keep the same latency. Levels
that a track's last cycle leaves over after a full word are loaded as a padded
word on the next edge, at which the next track's first cycle can only fill the
buffer, so the words of two tracks never meet.

``trk_ready`` rises early enough for a sequencer that holds ``trk_valid`` high
to get back-to-back tracks, so a 4,096-beam row takes 342 cycles with 12
lanes and 256 with 16. A track is at most 256 cycles long, so with 12 lanes a
row is sent as two tracks of 171 cycles and with 16 lanes as one track of 256
cycles. A row fills 258 egress words with 12 lanes, because the last word of
each track holds only 4 levels, and exactly 256 with 16. Every parameter of a
track is sampled at its start, and the release pointer moves only after the
track's last bank read.

4 Clocking
==========

4.1 Clocks and modes
--------------------

The block has two asynchronous clocks. ``core_clk`` runs the track pipeline
and the SRAM read ports, and its 1.0 GHz follows from the serializer's
64 Gb/s payload. ``in_clk`` runs the ingress port, the packet decoder, the
tile writer and the SRAM write ports. Full scan is shifted at 100 MHz on both
clocks. Clock gates are instances of ``clock_gate``, whose test enable is
``scan_en``. Both modes name their clocks ``core_clk`` and ``in_clk`` on the
same ports. The modes are listed below.

============== ============== ============ ==========================
Mode           ``core_clk``   ``in_clk``   Held by case analysis
============== ============== ============ ==========================
``func``       1.000 ns       1.250 ns     ``scan_en`` = 0
``scan_shift`` 10.0 ns        10.0 ns      ``scan_en`` = 1
============== ============== ============ ==========================

4.2 Uncertainty, derates and port budgets
-----------------------------------------

Setup uncertainty is 30 ps on ``core_clk`` and 35 ps on ``in_clk``, and hold
uncertainty is 10 ps on both. Timing derates are 5% early and late on cells
and nets, and 10% on the SRAMs, which have only a typical view. Setup is
signed off at SS, 0.63 V and 100 C with OCV, and hold at SS and FF. The port
budgets below hold in both modes, since the neighbours' timing does not
change while the chains shift. The scan ports are budgeted at 500 ps each
way against the clock of their chain, as a tester allows.

============================== ============ ============ ===========================
Interface                      Input delay  Output delay Reason
============================== ============ ============ ===========================
``pix_`` (``in_clk``)          500 ps       500 ps       adjacent decompressor
``trk_`` (``core_clk``)        450 ps       450 ps       sequencer on the south side
``egr_`` (``core_clk``)                     550 ps       serializer at the die edge
``scan_in``, ``scan_out``      500 ps       500 ps       tester, chain's own clock
============================== ============ ============ ===========================

4.3 Stage margins
-----------------

Each stage of the flow repairs setup to a margin above the slack that it can
see, so that what the next stage loses does not take the block below zero.
The losses below were measured on run F3 (slack at SS, worst endpoint of
each clock, ps).

======================= ============ ==========
Step                    ``core_clk`` ``in_clk``
======================= ============ ==========
Placement to tree       20.8         51.6
Tree to global route    -21.5        4.2
Global route to final   -2.6         -14.9
======================= ============ ==========

With ideal clocks, placement cannot see the skew that the tree adds between a
launching and a capturing register, and that skew is the loss from placement
to the tree. Most of it lies at the clock gates, which the tree clocks at the
head of their branches, ahead of the registers. Placement therefore gives the
clock pin of each ``in_clk`` gate its own advance, measured on earlier trees,
as a negative latency, and leaves the ``core_clk`` gates, whose enables the
tree stage's repair meets, on the ideal clock. It times each clock with the
rest of its measured loss
added to the setup uncertainty (20 ps on ``core_clk``, 61 ps on ``in_clk``;
33 and 89 ps in the derivative), and repairs to a margin of 10 ps, which
covers the spread of that loss from run to run. The tree stage repairs to 20 ps, since global route lost up to 18.4 ps on
the first full pass (run F1). A stage meets its margin when its loss to the
next stage is no larger than the margin.

Global route repairs to margins taken from its estimate's error against the
extraction that sign-off times. The global router assigns layers with
resistance awareness, and the estimate keeps the stage-delay fit of run K3.
The error is measured on the stage's own route, the guides that detailed
route followed, timed on the final netlist of run F14 (run Q11). Setup
repairs to the 95th percentile of the estimate's optimism over the worst
1,000 setup endpoints, 14.4 ps, so 15 ps. Hold repairs to the largest
optimism among the endpoints that hold repair leaves at its target
(estimated slack 10 to 15 ps), 4.9 ps at FF over 926 endpoints of F14 and
8.8 ps over 897 endpoints of F13's netlist (run Q7), so 10 ps.

Near the critical slack the estimate is pessimistic (all 83 endpoints of F14
with an estimated slack under 60 ps read 11.4 ps or more below extraction),
so the setup margin also covers what detailed route and fill change. The
hold margin covers less on another netlist: on that of run F7 the largest
hold optimism was 15.9 ps, and on F13's the largest over the worst 1,000
hold endpoints was 14.9 ps, at an estimated slack above the target. The ECO
stage therefore repairs hold to 5 ps on the extracted parasitics of the
routed database, by threshold-voltage swaps that change no wire.

The ECO stage swaps a cell only where its setup slack, read before the swap,
is at least 40 ps. Its reading equals the final extraction's at every one of
the worst 2,116 setup endpoints of F10 (run Q3), so the floor has only to
cover what one swap costs the paths through the cell: up to 36.6 ps at SS,
for a launching ``SDFHx1`` from L to R, the largest of F10's 16 swaps.

Before the hold rounds, the ECO stage mends setup misses that detailed route
leaves: on each path under 5 ps of setup slack it swaps one cell to a faster
threshold voltage (R to L, L to SL), the slowest stage of the path first,
where the cell has at least 15 ps of hold slack, and repeats on what still
misses. The first run that needed it was the derivative's pass LF2, which
went from -4.0 to +6.5 ps with ten swaps ("Runs L1 to LX3: 16-lane
derivative"); where setup is met the round swaps nothing. The hold floor of
15 ps covers the hold margin of 5 ps and what one faster swap takes from the
hold paths through the cell. ``make swap_cost`` reads every swapped cell's
worst hold slack at FF before and after the ECO on the parasitics that the
ECO reads: on LF2's ECO the ten faster swaps took at most 8.4 ps (an
``INVx3`` from R to L; ``OA211x2`` from R to L took 2.9 to 3.2 ps). The
floor is 5 + 8.4 = 13.4 ps rounded up to 15 ps. The measurement covers R to L
swaps of logic cells only; a swap of a launching register from L to SL was
not measured, and the release pass's own figure is in its record.

5 Crossings
===========

Every crossing goes through ``sync_cell``, two flops in the receiving domain,
and is constrained with ``set_max_delay -ignore_clock_latency`` of at most
1.0 ns and ``set_false_path -hold``. The crossings are listed below.

===================================== ============= =================================
Signal                                From, to      Scheme
===================================== ============= =================================
fill pointer (6-bit Gray)             in to core    synchronizer
release pointer (6-bit Gray)          core to in    synchronizer
configuration request and acknowledge both ways     toggle synchronizers
reset request and acknowledge         both ways     level synchronizers
staged pass entry (about 110 bits)    in to core    held stable, qualified by the
                                                    request toggle
``in_rst_n``, ``core_rst_n``          pin to domain reset synchronizer
===================================== ============= =================================

The SRAMs are written on ``in_clk`` and read on ``core_clk``. The pointers keep
a group from being read before it is complete and from being written while a
track can still read it. The writer sees the release pointer through its
synchronizer, so it can stop longer than needed but never shorter.

6 Resets
========

Each domain has its own active-low reset pin, synchronized in that domain and
used as a synchronous reset. A reset of either domain restarts the window
through a request and acknowledge handshake, during which both ports are not
ready and ``pix_restart`` is high. After the handshake both pointers and the
release target start again at zero and the decompressor resends the stream
from group 0. A core reset clears the pass table, the pipeline and
``trk_error``. A reset of the ingress domain alone keeps the current pass
entries and ``trk_error``, and tracks already in the pipeline run to their end
with zero samples. The outcome of each reset alone is defined in
"Stripe splitter: interface definition", section 6.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a 1.5:1 rectangle with the long side east-west, because data
flows from the pixel pins on the west edge to the egress pins on the east
edge. The first estimate below sized the core for the first full pass.

====================================== ====================================
Item                                   Area
====================================== ====================================
Standard cells                         about 7,500 um2
SRAM macros, 8 x 8.36 um x 33.6 um     2,247 um2
Core at 52% utilization                about 18,740 um2
Core at 1.5:1                          168.48 um by 112.32 um
====================================== ====================================

Scan, the clock trees and repair add area that this estimate leaves out. On
the final database of the first full pass (run F1) the standard cells take
8,035 um2, the taps 95 um2 and the banks 2,247 um2, which is 54.8% of that
core. Fill and decap are not counted. The core is derived again from these
areas in the table below. Its sides are multiples of 2.16 um, which is 8
rows, 40 sites and 45 tracks of M4 and M5, so that rows, sites and pins stay
on one grid.

====================================== ====================================
Item                                   Value
====================================== ====================================
Cells, taps and banks of run F1        10,377 um2
Core at 52% utilization                19,956 um2
Core at 1.5:1                          173.0 um by 115.3 um
Core on the 2.16 um grid               172.80 um by 114.48 um (1.51:1)
Run F1's area on that core             52.5%
Die, with a margin of 2.16 um          177.12 um by 118.80 um
====================================== ====================================

The floorplan uses this core from run G2 on. Utilization of the final
database, with cells, taps and banks over the core, must be within one point
of 52%. One point is about 200 um2 of cells on this core, which holds the
usual change between runs, while a larger change means that the outline no
longer fits the design. The clock trees, hold repair and ECO add about two
points after placement (2.1 points in runs F18 and LF4), so the placed
design must be from 49% to 51%.

7.2 Bank block
--------------

Each bank is 8.36 um wide and 33.6 um tall, with every pin on one long edge
on M4. The eight banks stand as four columns of two, centred vertically and
close to the west edge. Columns face in pairs, so that two pin edges share
one channel of at least 14 um that holds the read, write and address
registers and the hold buffers. From west to east the order is column A
mirrored (pins east), a channel, column B (pins west), column C mirrored (pins
east), a channel, and column D (pins west). The bank block is about 62 um wide
and 67 um tall, which leaves strips of about 22 um north and south of it.

7.3 Placement regions
---------------------

The read path from the address generator to the packer holds about 88% of the
estimated cells, so the bank block is kept as far west as the write side
allows. The ingress port, packet decoder, tile writer and synchronizers (about
3,700 cells) use a narrow west strip and the strip north of the bank block.
The address generator and the track control use the strip south of it, near
the ``trk_`` pins. The rotator is placed just east of column D, the selector
and the lanes fill the east part, and the packer lies along the east edge. The
flow reports placement density for the west strip, the bank strips and the
east part as well as for the whole core.

7.4 Pins
--------

The pins are placed by edge as listed below.

======= ==================================================================== =====
Edge    Ports                                                                Pins
======= ==================================================================== =====
west    ``in_clk``, ``in_rst_n``, ``pix_valid``, ``pix_ready``, ``pix_tag``, 135
        ``pix_data``, ``pix_restart``
east    ``egr_valid``, ``egr_start``, ``egr_data``                           66
south   ``core_clk``, ``core_rst_n``, ``trk_valid``, ``trk_ready``,          92
        ``trk_word``, ``trk_fill``, ``trk_error``, ``scan_en``,
        ``scan_in``, ``scan_out``
======= ==================================================================== =====

7.5 Routing and power grid
--------------------------

Signal routing uses M2 to M7, and M1 is left to the cell pins and the
follow-pins. The macros block M1 to M4, and M5 and M7 run north-south, so only
M6 crosses the bank block east-west. About 580 nets cross column D on its
1,050 M6 tracks, and part of the read bus of the west channel is therefore
routed around the bank block through the north and south strips.

The power grid uses M1 and M2 follow-pins on the standard-cell rows, stacked
vias, and straps on M8 (horizontal, over the banks only) and M9 (vertical).
The M9 straps are the block's supply pins, 1.0 um wide at a pitch of 4.32 um
for each net. Static IR drop must stay within 2.5% per rail (17.5 mV) with
each SRAM taken at 3 mW, which is 4.3 mA on each rail of a bank.

A bank's M4 rails (43 of each net, 0.096 um wide) join M5 straps of 0.408 um
at a pitch of 2.16 um, so that every bank has at least three of each net. M8
straps of 0.544 um at 10.8 um cross them, and each crossing holds a stack of
V5, V6 and V7 with 14 cuts a layer. The M8 width is set by the M6 pad in the
stack, which may be at most 0.64 um across (M6.W.2). The drop that a bank's
own current takes through this grid follows from the kit's resistances, as the
table below shows for one rail. The sheet resistance is 0.46 ohm per square on
M4 and M5 and 0.34 on M8, and a cut is 11.8 ohm on V4 and V5, 8.2 on V6 and V7
and 6.3 on V8.

=================== ================================ ========== ========
Segment             Elements of one net, one bank    Resistance Drop
=================== ================================ ========== ========
V4                  129 arrays of 7 cuts             0.013 ohm  0.06 mV
M4 rails            43 rails, 2 um past a strap      n/a        0.12 mV
M5 straps           3 straps, 5.4 um to an M8 strap  n/a        0.73 mV
V5 to V7 stacks     9 stacks of 3 x 14 cuts          0.22 ohm   0.95 mV
M8 straps           3 straps, 2 um to an M9 strap    n/a        0.60 mV
V8                  6 arrays of 45 cuts              0.023 ohm  0.10 mV
Total                                                           2.6 mV
=================== ================================ ========== ========

Distributed segments are taken with the current spread evenly along them.
The grid estimate of the flow (``make grid_drop``) and the sign-off figure
are given with the run that made them in the run records, and both are
higher than this sum, because the analysis feeds each bank's current in
through the grid around its pins rather than evenly over the rails.

7.6 Derivative with 16 lanes
----------------------------

The derivative ``stripe_splitter_16`` keeps the bank block, its column order
and its place near the west edge, centred vertically, and the pins keep their
edges. Its outline is sized the same way from its own synthesis (run L2),
which gave 71,053 cells and 8,530 um2 of standard cells beside 2,247 um2 of
banks. The 12-lane block's first full pass grew cells and taps by 1.159 from
synthesis (7,013 to 8,130 um2), and the same growth is assumed here. The
derivation is listed below.

====================================== ====================================
Item                                   Value
====================================== ====================================
Standard cells at synthesis (run L2)   8,530 um2
Cells and taps after the first pass    9,886 um2 (x 1.159)
Cells, taps and banks                  12,133 um2
Core at 52% utilization                23,333 um2
Core at 1.5:1                          187.1 um by 124.7 um
Core on the 2.16 um grid               187.92 um by 125.28 um (87 by 58 steps)
Estimate on that core                  51.5%
Die, with a margin of 2.16 um          192.24 um by 129.60 um (24,914 um2)
====================================== ====================================

The synthesized area equals the planning estimate to within 1 um2, so the core
is not corrected before the first full pass. The strips north and south of the
bank block grow to 30.0 and 28.1 um and the east part to 113.4 um, so the
extra area lies east of the banks, where the read path grows. The rotator is
placed just east of column D, the selector east of it, and the lanes and the
packer in the east part, as in section 7.3.

The lanes are placed freely, each where its own connections pull it, with no
seed and no fence. A lane is a short pipeline from its slice of the
selector's output register to its four bits of the egress word, and the
lanes share no signal with one another, so no order among them shortens a
wire. The first passes seeded the lanes in lane order in 16 bands of the
core's height (runs L4 to LF2). Each lane of about 280 um2 then stretched into
a band of 7.8 by 80 um: routed wire rose by 21%, detailed route lost 19.6 ps,
and the core clock's port registers of lane 13 spread beyond the port skew
limit (design review, D7). On the fixed outline two arrangements were routed
globally from the same netlist and floorplan (runs L6 and L7):

================================================ ============== ==============
Figure (global route, fixed outline)             Free lanes     Two columns of
                                                 (L6)           eight (L7)
================================================ ============== ==============
Global-route wire                                610,391 um     624,884 um
Setup at SS after global route, core_clk         +35.8 ps       -2.4 ps
Setup at SS after global route, in_clk           +423.6 ps      +342.5 ps
Overflow                                         0              0
Port registers' largest distance from their      30.1 ps        12.9 ps
mean clock arrival after the tree, core_clk, SS
Worst register clock-pin slew after the tree, TT 51.1 ps        58.1 ps
Most stretched lane (middle 80% of its           4.0:1          21.0:1
registers)
================================================ ============== ==============

In the two columns (lanes 2k and 2k+1 side by side in band k, lane 0 north)
the placer moved the two lanes of each band across each other, so each lane
again lay in a strip about 8 um tall, and the southern lanes spread west
along the south edge. Free lanes route with less wire and more setup slack
on both clocks, and their lanes stay compact: 13 of 16 within 3:1 and the
others within 4.0:1 (run L6). Some free lanes lie in the strip north of the
bank block, so their outputs cross the core to the packer, and those paths
keep slack. The two columns spread the core clock's port registers less,
and free lanes keep them within the limit with 19.9 ps to spare at SS on the
flow's estimate after the tree. The placement report
``build/stripe_splitter_16/place/3_place_lanes.rpt`` gives each lane's place
and shape.

The outline is derived again from the first full pass with the lanes in
lane order (run LF2): 11,752 um2 of cells, taps and banks at 52% and 1.5:1, on
the 2.16 um grid, give a core of 185.76 by 123.12 um (86 by 57 steps, 51.4%)
and a die of 190.08 by 127.44 um, 24,224 um2, which is the derivative's
outline from then on. ``flow/check_floorplan.tcl`` prints that derivation
for any database. On that core the derivative placed at +11.5 ps (run L5).

8 Sizing
========

``LANES`` is set once after the first synthesis, to the value in 12 to 16
whose cell count is nearest 50,000, and it is never changed to pass a check.
One lane costs about 2,600 cells (its ``interp_lane``, its share of the
selector, and two accumulators in the address generator). With 12 lanes a row
takes ``ceil(4096 / 12)`` = 342 cycles, which meets the throughput target, and
the step limits of section 2.3 widen. The first synthesis (run S1) gave
71,053 cells with 16 lanes and 57,956 with 12, so ``LANES`` is 12, the default
of the top module.

The top module takes that default from the define ``SPLITTER_LANES``, which is
12 when it is not set. The level ``stripe_splitter`` is built with 12 lanes
and remains the default. A second level, ``stripe_splitter_16``, is built from
the same RTL with the define ``SPLITTER_LANES=16``. The define is set in the
level's own design file and flow settings, so that simulation, synthesis and
equivalence all read it. The level also has its own sign-off configuration,
and it keeps the ports, clocks, modes and SRAM macro of the 12-lane level.

The testbench cannot set a parameter and serves both levels unchanged. Its
directed cases depend on the lane count, so the reference model writes a
second set for 16 lanes, named with the suffix ``_16`` (``workload_16``, for
example), and the design file of ``stripe_splitter_16`` selects them with
``+case=`` in all twelve runs. All twelve runs pass with 16 lanes, and the
workload run measures 256 cycles per row.
