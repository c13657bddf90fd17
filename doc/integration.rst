.. ============================================================================
.. integration.rst : outline, pins, timing and supply of the hard block
.. ============================================================================

=====================================
Stripe splitter: integration notes
=====================================

1 Block
=======

The stripe splitter is delivered to the chip as one flat hard block in ASAP7.
It holds the 12-lane data path of "Stripe splitter: specification", eight
``fakeregfile_128x64`` banks and full scan in 16 chains, and it runs on two
asynchronous clocks, ``core_clk`` at 1.0 GHz and ``in_clk`` at 800 MHz. The
figures in these notes come from release 1.1, flow run F8 and its sign-off run
X8, unless another run is named. Run X8 ended in SIGNOFF PASS, with all 28 of
its applicable checks passed, among them setup and hold in both modes at SS,
TT and FF, the bench and gate-level runs, equivalence, clocks, routing, the
supply drop, DRC and LVS. The sign-off run X4 on flow run F4 had missed hold
at FF by 0.8 ps on one scan link, which led to the chain order of
section 8.1.

Of the project's own scripts that ``make signoff`` runs with the command, only
the correlation of the flow's estimates with extraction missed its target
(57.8% of the endpoints within 20 ps against 95%, run F8), so the global-route
correlation target stays open with the fitted estimate of this release. It
stands in ``signoff/pending``. The estimate of run F8 reads the 632 local
paths among those endpoints, which have half or more of their data stages on
nets under 10 um, 22.2 ps pessimistic on average. The block is therefore not
signed off.

Release 1.1 is commit cba42b5. It was built by one ``make signoff`` from a
clean checkout beside the locked limits into an empty build folder, as flow
run F8 and sign-off run X8. A first candidate, commit e3d11e2 (flow run F7,
sign-off run X7), missed hold at FF by 0.96 ps, which led to the ECO stage
between detailed route and finish (section 5.2). The flow of release 1.1
differs from that of release 1.0 from global route on, with a new estimate
RC, new global-route margins and the ECO stage, but the placement differs as
well, so every layout figure in these notes was taken again from F8 and X8.
The outline, the pin positions and the supply straps are those of release
1.0. Release 1.0 is commit 449a75a (flow run F6, sign-off run X6). The views
below are built by ``make views`` from the final database into
``build/views``.

===================================== ============================================
View                                  File
===================================== ============================================
Layout                                ``stripe_splitter.gds``
Abstract                              ``stripe_splitter.lef``
Netlist (physical cells left out)     ``stripe_splitter.v``
Timing model, SS, TT and FF           ``stripe_splitter_SS.lib`` and so on
Parasitics, SS, TT and FF             ``stripe_splitter_SS.spef`` and so on
Constraints by mode                   ``stripe_splitter_func.sdc``,
                                      ``stripe_splitter_scan_shift.sdc``
===================================== ============================================

``make views_check`` reads the views back. For run F8 the abstract showed
each pin on its planned edge, and the port timing of the Liberty views agreed
with the block's own timing of its final netlist within 0.7 ps in all 1,452
figures, against a tolerance of 5 ps or 2%.

The banks have a typical Liberty view only. Every figure below that rests on
it (bank timing at SS and FF, power and supply drop) is an estimate and is
marked as one.

2 Outline
=========

The outline is a rectangle of 1.5:1 with the long side east-west. It was
derived from the cells, taps and banks of run F1 at 52% utilization and has
been fixed since run G2 ("Stripe splitter: specification", section 7.1). All
positions in these notes are measured from the lower left corner of the die.
The outline figures below were read from the final database of run F8, and
the area, cell count and utilization are those of run X8.

============================ ==================================
Item                         Value
============================ ==================================
Die                          177.12 um by 118.80 um
Die area                     21,041.9 um2
Core                         172.80 um by 114.48 um
Core offset from the die     2.16 um on every side
Row height, site width       0.27 um, 0.054 um
Placed cells                 61,109, taps included
Utilization                  51.6% (cells, taps and banks over the core)
============================ ==================================

The north edge carries no pin.

3 Pins
======

Signal pins are placed by the flow on three edges: the pixel stream,
``in_clk`` and ``in_rst_n`` on the west edge, the egress on the east edge, and
the track port, ``core_clk``, ``core_rst_n`` and the scan ports on the south
edge. West and east pins are on M4 and south pins on M5, at least two tracks
apart and at least 5 um from a corner. In run F8 there are 135 pins on the
west edge, 92 on the south edge and 66 on the east edge. The positions follow
the cells that the pins serve, so they are read from the final database and
not from the specification.

The table below is generated by ``flow/report/pin_table.tcl`` (``make
pin_table``) from the final database of run F8 and is copied here unchanged.
Positions are pin centres measured along the edge from the die origin, x on
the south edge and y on the west and east edges. The second table gives the
supply straps of the same database (section 6).

.. Generated by flow/report/pin_table.tcl from final/stripe_splitter.odb; do not edit.
.. Die 177.120 x 118.800 um, core 172.800 x 114.480 um at (2.160, 2.160).

===== =============== ========= ==== ===== ========= ======= =============
Edge  Port            Direction Pins Layer From (um) To (um) Pin size (um)
===== =============== ========= ==== ===== ========= ======= =============
west  pix_data[127:0] input     128  M4    40.668    78.204  0.084 x 0.024
west  pix_tag[1:0]    input     2    M4    54.300    57.852  0.084 x 0.024
west  pix_ready       output    1    M4    58.236    58.236  0.084 x 0.024
west  pix_valid       input     1    M4    58.332    58.332  0.084 x 0.024
west  in_rst_n        input     1    M4    86.844    86.844  0.084 x 0.024
west  pix_restart     output    1    M4    89.148    89.148  0.084 x 0.024
west  in_clk          input     1    M4    91.164    91.164  0.084 x 0.024
south scan_en         input     1    M5    5.052     5.052   0.024 x 0.084
south scan_in[15:0]   input     16   M5    5.148     6.588   0.024 x 0.084
south core_clk        input     1    M5    24.252    24.252  0.024 x 0.084
south trk_word[47:0]  input     48   M5    41.436    54.108  0.024 x 0.084
south trk_fill[5:0]   output    6    M5    43.452    44.412  0.024 x 0.084
south trk_ready       output    1    M5    46.620    46.620  0.024 x 0.084
south trk_valid       input     1    M5    47.004    47.004  0.024 x 0.084
south trk_error       output    1    M5    49.596    49.596  0.024 x 0.084
south scan_out[15:0]  output    16   M5    86.076    88.092  0.024 x 0.084
south core_rst_n      input     1    M5    150.012   150.012 0.024 x 0.084
east  egr_data[63:0]  output    64   M4    89.340    103.548 0.084 x 0.024
east  egr_valid       output    1    M4    98.076    98.076  0.084 x 0.024
east  egr_start       output    1    M4    101.244   101.244 0.084 x 0.024
===== =============== ========= ==== ===== ========= ======= =============

=== ===== ====== ========== ========== =================== ================== ================
Net Layer Straps Width (um) Pitch (um) First centre x (um) Last centre x (um) Extent in y (um)
=== ===== ====== ========== ========== =================== ================== ================
VDD M9    40     1.000      4.320      5.920               174.400            2.151 to 116.649
VSS M9    40     1.000      4.320      3.760               172.240            2.120 to 116.680
=== ===== ====== ========== ========== =================== ================== ================

4 Clocks
========

Both clocks enter the block as plain ports and are distributed inside it by
two clock trees that the flow builds. Every bank clock pin (``rclk`` on
``core_clk``, ``wclk`` on ``in_clk``) has a buffer of its own beside it, fed
from the same net as the nearest ungated register leaf of its clock. The
clocks are listed below.

============ ======= ========== ============== ============ ============ ============
Clock        Edge    ``func``   ``scan_shift`` Insertion SS Insertion TT Insertion FF
============ ======= ========== ============== ============ ============ ============
``core_clk`` south   1.000 ns   10.0 ns        347.1 ps     258.8 ps     209.2 ps
``in_clk``   west    1.250 ns   10.0 ns        182.9 ps     132.4 ps     104.7 ps
============ ======= ========== ============== ============ ============ ============

Insertion is the mean clock arrival at the registers after the edge at the
clock port, with extracted parasitics, as run X8 measured it. The clock skew
was 85.7 ps, and the worst clock pin slew was 52.5 ps at TT against a limit
of 60 ps (350.0 ps of insertion on ``core_clk`` at SS, 78.7 ps of skew and
33.0 ps of slew in release 1.0, run X6). The arrival at the bank clock pins
is an estimate, because the banks' clock pin load comes from their typical
view.

The two clocks are asynchronous, and every crossing inside the block goes
through a two-flop synchronizer ("Stripe splitter: specification",
section 5). The chip needs no relation between their phases. Either clock
may pause while the other runs, and the block waits for it (its reset needs it
running, section 9). Setup
uncertainty is 30 ps on ``core_clk`` and 35 ps on ``in_clk``, and hold
uncertainty is 10 ps on both.

5 Port timing
=============

5.1 Budgets
-----------

Each output is driven from a register, and each switching port has a buffer
beside its pin. The port budgets below are those of the specification and are
set in ``constraints/stripe_splitter.sdc`` in both modes. Minimum delays are 0 ps. Inputs are driven by
``BUFx4_ASAP7_75t_R``, and outputs load 4 fF (10 fF on ``egr_``).

==================================== ============ ============ ============ ========================
Ports                                Clock        Input delay  Output delay Neighbour
==================================== ============ ============ ============ ========================
``pix_valid``, ``pix_tag``,          ``in_clk``   500 ps                    decompressor
``pix_data``
``pix_ready``, ``pix_restart``       ``in_clk``                500 ps       decompressor
``trk_valid``, ``trk_word``          ``core_clk`` 450 ps                    sequencer
``trk_ready``, ``trk_fill``,         ``core_clk``              450 ps       sequencer
``trk_error``
``egr_valid``, ``egr_start``,        ``core_clk``              550 ps       serializer at the die edge
``egr_data``
``scan_in``                          chain's own  500 ps                    tester
``scan_out``                         chain's own               500 ps       tester
==================================== ============ ============ ============ ========================

The delays count from the mean clock arrival at the block's registers, not
from the clock port. The chip must therefore clock the neighbours so that
their registers see the edge together with the block's registers, which is
the insertion delay of section 4 after the edge at the block's clock port.

``in_rst_n`` and ``core_rst_n`` are asynchronous. Each enters its own domain
through a synchronizer, and only a maximum delay of 1.0 ns from the pin to
the first synchronizer stage applies to them.

5.2 Results
-----------

Run X8 timed the block in both modes at SS, TT and FF with 5% OCV on cells
and nets and 10% on the banks. The results are listed below. Where the worst
path starts or ends at a bank, its figure rests on the banks' typical view and
is an estimate.

=================================== ============ ============ ============
Item                                SS           TT           FF
=================================== ============ ============ ============
Setup slack, ``func``               +15.5 ps     +210.1 ps    +289.3 ps
Hold slack, ``func``                +12.6 ps     +11.5 ps     +5.0 ps
Setup slack at outputs, ``func``    +200.5 ps    +286.4 ps    +324.2 ps
Hold slack at outputs, ``func``     +86.2 ps     +55.8 ps     +35.8 ps
Setup slack, ``scan_shift``         +814.9 ps    +874.6 ps    +908.6 ps
Hold slack, ``scan_shift``          +12.6 ps     +11.5 ps     +5.0 ps
=================================== ============ ============ ============

The worst setup path at TT and FF starts at the ``trk_valid`` port. The worst
hold path at FF is a scan link with +5.0 ps, from ``g_lane[0].u_lane.dose[0]``
to the SI pin of ``u_rotator.bank_lanes[128]``. The worst hold path at TT is
a scan link as well, and at SS it runs from the ``scan_in[15]`` port to the
first flop of its chain. The fill pointer's synchronizer, the thinnest hold
link of release 1.0 (+1.2 ps at FF in run X6), has +10.0 ps at FF in run X8.

Run X7 of the first candidate missed hold at FF on two paths of the address
generator, by 0.96 ps from ``u_address.g_accumulator[9].accumulator_y[15]`` to
``u_address.g_lane_area[9].row[0]`` and by 0.66 ps from
``u_address.g_accumulator[8].accumulator_y[12]`` to
``u_address.g_lane_area[8].fraction_y[2]``. Each is one inverter between two
registers whose clocks leave the tree through different clock gates. The ECO
stage (``flow/eco.tcl``) mends such paths by swapping their cells to a slower
threshold voltage, which keeps every pin and wire in place. On the routed
database of run F7 it swapped 22 cells, and the flow's own timing of the
worst hold at SS and FF went from -2.7 ps to +5.3 ps.

Hold inside a block can read a few picoseconds worse in the chip's flat
timing than in the block alone. The ten worst hold paths at FF, scan links
and short paths of the rotator and the address generator, lie between
+5.0 ps and +7.1 ps and should be checked in the chip's flat timing.

Port skew, the spread of clock arrival at the registers behind the ports, was
43.5 ps on ``core_clk`` and 15.5 ps on ``in_clk`` at SS in run X8, against
limits of 50 ps and 62.5 ps (46.6 ps on ``core_clk`` in release 1.0, run X6).

6 Supply
========

6.1 Pins and straps
-------------------

The block has one supply, VDD at a nominal 0.7 V, and one ground, VSS. Its
supply pins are its M9 straps, which run north-south over the whole height of
the core. The chip connects to them either by continuing its own M9 straps
onto them at the same pitch and offset, or through V9 from the layer above.
The grid is set by ``flow/settings.tcl`` and ``flow/pdn.tcl`` as listed below.

================= ======= ============ ============ =================================
Part              Layer   Width        Pitch        Placement
================= ======= ============ ============ =================================
Supply pins       M9      1.0 um       4.32 um      VDD and VSS alternate, 2.16 um
                                       per net      apart, the first strap centred
                                                    1.6 um from the core's west
                                                    edge
Bank straps       M8      0.544 um     10.8 um      over the banks only
Bank straps       M5      0.408 um     2.16 um      over the banks, three or four
                                                    of each net on each bank
                                                    (run F8)
Follow-pins       M1, M2  0.018 um     0.54 um      on every row
================= ======= ============ ============ =================================

The generated strap table of section 3 gives the straps of run F8 as drawn:
40 straps of each net, with a VSS strap first at x = 3.76 um and VDD
2.16 um east of each VSS strap.

6.2 Drop
--------

A drop in the chip's grid and a drop inside the block add up at the cells. The
specification allows the block 2.5% per rail (17.5 mV at 0.7 V) from its M9
pins to its worst cell, with each bank taken at 3 mW, and the chip's own grid
must hold its drop to the M9 pins within whatever its total budget leaves
after that share. The block's measured share is listed below. These figures
are estimates, since the bank power comes from the stated 3 mW and not from a
characterized view.

============ ===================================== ================================
Rail         Run X8                                Run X3
============ ===================================== ================================
VDD          1.21% (8.45 mV) at a ``core_clk``     3.17% (22.2 mV) at bank 5,
             tree buffer, passed                   failed
VSS          1.02% (7.13 mV) at bank 2, passed     2.81% (19.7 mV) at bank 2,
                                                   failed
============ ===================================== ================================

Run X3 used the earlier grid, with M9 straps 1.6 um wide at 7.2 um and bank
M5 straps at 4.32 um. The grid of section 6.1 was made denser for run F4.

7 Keep-outs and routing layers
==============================

The block uses M1 to M7 over its whole outline, M8 over the banks and M9 for
its supply straps. The chip must not route or place anything inside the outline
on M1 to M8, and on M9 it may only join the supply straps. The LEF abstract
of run F8 blocks M1 to M8 over the whole die and shows M9 as the strap pins
alone. The use of each layer is listed below.

=========== ============================================== ==========================
Layer       Inside the block                               Chip over the block
=========== ============================================== ==========================
M1          cell pins, follow-pins                         none
M2, M3      signal routing, follow-pins on M2              none
M4          signal and clock routing, bank pins, west and  none
            east block pins
M5          signal and clock routing, bank straps, south   none
            block pins
M6, M7      signal and clock routing (only M6 crosses the  none
            banks east-west)
M8          supply straps over the banks                   none
M9          supply straps (block pins)                     supply connection only
=========== ============================================== ==========================

Inside the block each bank has a keep-out halo of 1.08 um, in which no
standard-cell row is placed. This concerns the block's own placement only.

8 Scan
======

8.1 Chains
----------

The block has 16 scan chains, stitched by location after placement
(``flow/scan_stitch.tcl``). Each chain holds the flops of one clock domain
only, so it shifts on that clock, and chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. In run F8 the 5,444 scan flops are shared out as listed
below, from ``build/cts/scan_chains.tsv``.

============ ============ ==========================================
Clock        Chains       Flops a chain
============ ============ ==========================================
``core_clk`` 14           340 or 341 (chains 2, 4 and 11 hold 341)
``in_clk``   2            chain 3 holds 340, chain 10 holds 341
============ ============ ==========================================

Shift runs at 100 MHz on both clocks (mode ``scan_shift``), with ``scan_en``
high. ``scan_en`` also drives the test enable of the clock gates, so the
gated clocks run during shift. The chain file ``build/cts/scan_chains.tsv``
names every flop in shift order.

The tree stage stitches each chain again with the same flops, so that the
flops of one clock leaf follow each other, and writes the final order. On a
link between two leaves the skew between them comes off the hold slack. Run
X4, whose chains were still in placement order, missed hold at FF by 0.8 ps
on one such link (``u_packer.horizontal_last`` to the SI pin of
``u_rotator.area_lanes[128]``). In run F8 the new order cut the links between
different clock leaves from 3,390 to 990. Hold passed on every scan link at
every corner in run X8, with +5.0 ps on the thinnest at FF, which is also the
worst hold path of the block at that corner (section 5.2).

The scan shift simulation (``tests/scan_shift/scan_shift.py``, ``make
scan_shift``) shifts patterns through all 16 chains of the final netlist and
checks every flop. On run F8 it passed with 405 shifts, no error at a port and
no error or unknown value at any of the 5,444 flops.

8.2 Scan enable
---------------

``scan_en`` is not timed by either sign-off mode, because both hold it by case
analysis. It reaches its 5,490 enable pins (scan flops and clock gates, run
F8) through a planned tree: a port buffer (``BUFx4``), a trunk buffer
(``BUFx12f``), eight column buffers (``BUFx12f``) and 128 region buffers
(``BUFx8``) of about 43 pins each. ``flow/report/scan_enable.tcl`` (``make
scan_enable``) times the tree at SS with ``scan_en`` switching between 0 ps and
500 ps after the registers' mean ``core_clk`` arrival, as the other port
budgets count, at the 100 MHz shift clock. Each enable pin must settle before
the next edge (setup) and must not change before the clock of the same edge
has reached its flop (hold).

On the final database of run F8 it gave a setup slack of +8,795.5 ps, a hold
slack of +105.9 ps and a worst pin slew of 141.4 ps. The tester may change
``scan_en`` at any time from 0 ps to 500 ps after the mean clock arrival of a
shift edge, which is 347.1 ps after the edge at the port at SS (section 4).

8.3 Scan ports
--------------

``scan_in`` and ``scan_out`` are budgeted at 500 ps each way against the clock
of their own chain, in both modes (section 5.1). At the 10 ns shift period
this leaves the tester a wide window. All scan ports are on the south edge.

9 Resets
========

Each clock domain has an active-low reset pin. The pin is synchronized in its
own domain and used as a synchronous reset, so the domain's clock must run
while its reset is low. A pin reset is seen when the pin is low at a rising
edge of its clock; a shorter pulse may be missed. The domain is in reset from
the second rising edge after its pin is first seen low until the second
rising edge after it rises. Its ready output is low from that second edge on,
and its other outputs take their reset values one edge later. A reset of
either domain restarts the window through a request and acknowledge
handshake, which is held until the other domain has answered. No port accepts
a transfer while its domain is in reset or the handshake is open.

The binding outcome of each reset is given in "Stripe splitter: interface
definition", section 6. What the neighbours see is listed below.

================= ============================================== ==============================================
Event             During the reset and handshake                 Afterwards
================= ============================================== ==============================================
``in_rst_n``      ``pix_ready`` and ``trk_ready`` low,           the decompressor sends again from group 0,
alone             ``pix_restart`` high. Tracks already in        word 0, with the packets of stream rule 3.
                  the pipeline run to their end with zero        Current pass entries and ``trk_error`` are
                  samples and no error.                          kept.
``core_rst_n``    ``trk_ready``, ``pix_ready`` and ``egr_valid`` the decompressor sends again from group 0,
alone             low, ``pix_restart`` high. The pass table,     word 0. Every pass entry is zero, so each
                  the release pointer and ``trk_error`` are      pass needs its configuration packet again.
                  cleared.
================= ============================================== ==============================================

Every word accepted up to and including the edge at which ``pix_restart``
rises is discarded. ``pix_ready`` rises once the handshake has closed.
``trk_ready`` rises after that and after the tracks in flight have ended, L +
3 core cycles after the edge that took the last of them (L cycles long).

10 Stream and track rules
=========================

The block does not check the rules that its neighbours must keep. They are
defined in "Stripe splitter: interface definition", sections 1, 3.4 and 4,
and summarized below for the chip.

============== ===================================================================
Neighbour      Rule
============== ===================================================================
Decompressor   Column groups are sent in order from group 0 after a restart, each
               whole as words 0 to 15.
Decompressor   A configuration packet is sent before the first word of the group
               at its tag, never inside a group.
Decompressor   A pass holds at most two packets from different groups that are
               not yet current. A third is sent only once a track of the pass
               has made one of them current or the release pointer has reached
               the later one's tag, for example at least 33 groups after it.
               Sent earlier, it waits at the core, and the next packet of any
               pass waits in the port with ``pix_ready`` low.
Decompressor   After ``pix_restart`` has been high, the stream starts again at
               group 0, word 0. Every packet whose pass had taken no track at or
               past its tag before the restart is sent again, before the group
               at which it applies. A packet whose entry is already current may
               be sent again without effect.
Sequencer      A release field is at or below the start group and the first
               needed group of each later track.
Sequencer      With ``trk_valid`` held high, tracks of two or more cycles follow
               with no idle cycle. A track of one cycle is followed by one idle
               cycle.
Serializer     Egress has no back-pressure. Each word with ``egr_valid`` high
               must be taken, ``egr_start`` marks the first word of each track,
               and ``egr_data`` is zero while ``egr_valid`` is low.
============== ===================================================================

11 Power
========

Run X8 measured the power of the final netlist with its parasitics at TT, in
mode ``func``, at the activity of the bench's sustained workload
(``test=workload``, back-to-back tracks over four passes). The figures are
listed below. They are estimates, since the banks' power comes from their
typical view, and the activity comes from a simulation without cell delays,
which leaves glitch power out.

==================== ============
Group                Power (X8)
==================== ============
Banks                63.8 mW
Clock tree           7.1 mW
Registers            6.0 mW
Logic                6.1 mW
Total                83.0 mW
Leakage, included    1.2 mW
==================== ============

Release 1.0 (run X6) measured 83.0 mW in the same way.

12 Derivative with 16 lanes
===========================

The level ``stripe_splitter_16`` is a second hard block from the same RTL
with 16 lanes (``SPLITTER_LANES=16``), so that a row of 4,096 beams takes 256
core cycles against 342 for the 12-lane block; the track latency stays 12
core cycles. Its ports, clocks, modes, port budgets, supply straps' pitch and
scan in 16 chains are those of the 12-lane block, and sections 4 to 11 hold
for it unless this section says otherwise. Its figures come from release
1.5, flow run LF3 and sign-off run LX4 (commit 533da93), which ended in
SIGNOFF PASS with 28 checks.

======================================= ====================================
Item                                    Value
======================================= ====================================
Die                                     190.08 by 127.44 um, 24,224 um2
Core                                    185.76 by 123.12 um at (2.16, 2.16)
Row of 4,096 beams                      256 core cycles
Track latency                           12 core cycles
Setup at SS, hold at FF                 +52.4 ps, +3.0 ps
Power at TT, workload                   87.1 mW
Static IR drop, VDD and VSS             1.09% (7.64 mV), 1.02% (7.13 mV)
======================================= ====================================

``make views LEVEL=stripe_splitter_16`` builds the same set of views as
section 1 into ``build/stripe_splitter_16/views``, and ``make views_check
LEVEL=stripe_splitter_16`` reads them back; both passed in the release run.
The pins keep their edges and layers. The egress pins spread along the
longer east edge. The table below is generated by
``flow/report/pin_table.tcl`` (``make pin_table LEVEL=stripe_splitter_16``)
from LF3's final database and is copied here unchanged.

.. Generated by flow/report/pin_table.tcl from final/stripe_splitter.odb; do not edit.
.. Die 190.080 x 127.440 um, core 185.760 x 123.120 um at (2.160, 2.160).

===== =============== ========= ==== ===== ========= ======= =============
Edge  Port            Direction Pins Layer From (um) To (um) Pin size (um)
===== =============== ========= ==== ===== ========= ======= =============
west  pix_data[127:0] input     128  M4    52.572    91.836  0.084 x 0.024
west  pix_tag[1:0]    input     2    M4    63.420    79.452  0.084 x 0.024
west  pix_ready       output    1    M4    84.540    84.540  0.084 x 0.024
west  pix_valid       input     1    M4    84.828    84.828  0.084 x 0.024
west  in_rst_n        input     1    M4    96.540    96.540  0.084 x 0.024
west  pix_restart     output    1    M4    99.708    99.708  0.084 x 0.024
west  in_clk          input     1    M4    102.108   102.108 0.084 x 0.024
south scan_out[15:0]  output    16   M5    5.052     6.492   0.024 x 0.084
south scan_en         input     1    M5    6.588     6.588   0.024 x 0.084
south scan_in[15:0]   input     16   M5    6.684     8.124   0.024 x 0.084
south trk_word[47:0]  input     48   M5    19.068    47.196  0.024 x 0.084
south core_clk        input     1    M5    24.252    24.252  0.024 x 0.084
south trk_error       output    1    M5    41.532    41.532  0.024 x 0.084
south trk_ready       output    1    M5    41.628    41.628  0.024 x 0.084
south trk_valid       input     1    M5    41.916    41.916  0.024 x 0.084
south trk_fill[5:0]   output    6    M5    42.396    44.604  0.024 x 0.084
south core_rst_n      input     1    M5    135.420   135.420 0.024 x 0.084
east  egr_data[63:0]  output    64   M4    5.052     120.924 0.084 x 0.024
east  egr_valid       output    1    M4    93.852    93.852  0.084 x 0.024
east  egr_start       output    1    M4    94.524    94.524  0.084 x 0.024
===== =============== ========= ==== ===== ========= ======= =============

=== ===== ====== ========== ========== =================== ================== ================
Net Layer Straps Width (um) Pitch (um) First centre x (um) Last centre x (um) Extent in y (um)
=== ===== ====== ========== ========== =================== ================== ================
VDD M9    43     1.000      4.320      5.920               187.360            2.151 to 125.289
VSS M9    43     1.000      4.320      3.760               185.200            2.120 to 125.320
=== ===== ====== ========== ========== =================== ================== ================
