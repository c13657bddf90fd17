.. ============================================================================
.. flow.rst : ASAP7 flow of stripe_splitter, for the next block
.. ============================================================================

==================================
Stripe splitter: flow hand-over
==================================

1 Flow
======

The stripe splitter was hardened by the project's own flow: Yosys with its
built-in ``read_slang`` for synthesis, OpenROAD for every physical stage,
KLayout for streaming, and OpenSTA for the read-back of the views. Each stage
is one Tcl script under ``flow/`` that reads the checkpoint of the stage
before it and writes its own. ``make`` drives the stages (``flow.mk`` up to
placement, ``flow/back.mk`` from scan onwards) into ``$(BUILD_DIR)``, which is
``build`` by default, with ``$(THREADS)`` threads. ``make test`` and ``make
signoff`` use ``build/`` only.

A stage runs again only when the content of its inputs changes. Each stage
has a stamp in ``build/stamps`` that holds the checksums of its scripts,
settings and constraints and of the stamp of the stage before it, so a change
of ``flow/settings.tcl`` reruns the flow from the floorplan, and a change of
``flow/cts.tcl`` from the clock tree. Dates play no part, and the build
folder's own path is left out, so a build folder can be moved.

The figures in this document name the run that made them. Runs S1 to X16
have records in ``runs/`` (table in "Run records"). Release 1.0 is commit
449a75a (runs F6 and X6), whose final DEF and netlist equal those of the
closing run F5a byte for byte. Release 1.1 is commit cba42b5, built from an
empty build folder as runs F8 and X8, with the fitted estimate, the
global-route margins and the ECO stage of sections 4 and 5. Release 1.2
is commit 1945f38, built from an empty build folder as runs F12 and X12,
with the kit's RC kept in every database, the trimmed delay chain of the
free registers' tree, and the global-route margins and ECO floor derived
against the extraction that sign-off times. Release 1.3 is commit c67b50d
(runs F15 and X15), with resistance-aware global route. Release 1.4 is
commit 3d0b510 (runs F16 and X16), with the hold repair of section 2.4.

2 ASAP7 set-up
==============

2.1 Views
---------

``flow/platform.tcl`` builds the set-up into ``build/platform`` from the
installed kit (``$FLOW_HOME/platforms/asap7``) on every run, and rewrites a
file only when its content changes. It selects from the kit and never edits
it: Liberty is unpacked unchanged, and cells or layers are only removed, so
the kit's DRC and LVS decks and extraction rules still apply to the result.
The views it names are listed below.

================== ==============================================================
View               Content
================== ==============================================================
Liberty            AO, INVBUF, OA, SIMPLE and SEQ of LVT, RVT and SLVT, at SS, TT
                   and FF (15 files a corner)
Bank Liberty       ``fakeregfile_128x64``, typical view only, read at every corner
                   with a 10% derate in the constraints
LEF                technology LEF ``asap7_tech_1x_201209``, the three cell LEFs of
                   the 1x set, and the bank's LEF
Site               ``asap7sc7p5t``
Tracks, RC         the kit's ``make_tracks.tcl`` and ``setRC.tcl``
================== ==============================================================

2.2 Cell lists
--------------

The cell lists are written as text files into ``build/platform``, beside the
generated settings. LVT, the first flavour named, gives the flops, clock
buffers, ties, taps and fill. Each list and the reason for its content is
given below.

================ ================================== ===============================================
List             Content                            Reason
================ ================================== ===============================================
Don't use        ``HB1xp67`` to ``HB4xp67``         Delay cells stay out of logic and serve hold
                                                    repair only.
Don't use        ``DFFHQx4``, ``DFFLQx4``,          These flops have no scan twin.
                 ``DFFASRHQNx1``
Don't use        ``*x1p*``, ``*xp*``                These sizes are weak at SS and crowd the M1
                                                    pin access.
Hold buffers     ``HB4xp67``, ``HB3xp67``,          Each hold repair runs once with each delay
                 ``HB2xp67``, ``HB1xp67`` of RVT,   cell, largest first, each released from the
                 largest first, and ``BUFx2`` of    don't-use list alone and barred again after
                 RVT for slew                       (section 2.4). During each call ``BUFx2`` is
                                                    the only other buffer free, so that repair can
                                                    resize a weak delay cell for slew.
Clock cells      ``BUFx4``, ``BUFx8``, ``BUFx12f``, Strong buffers and clock inverters of LVT.
                 ``BUFx16f``, ``BUFx24``,
                 ``CKINVDCx5p33`` to ``CKINVDCx20``
Clock gate       ``ICGx1`` of RVT                   Instantiated by the RTL's ``clock_gate``
                                                    wrapper. Synthesis stops if the netlist holds
                                                    another clock gate.
Scan flops       ``DFFHQNx1`` to ``x3`` become      Swapped in place at the floorplan, with SE on
                 ``SDFHx1`` to ``x3``               ``scan_en``.
Ties             ``TIEHIx1``, ``TIELOx1``           One of each from synthesis, split into one
                                                    near each group of loads at placement.
Tap              ``TAPCELL``                        Tap and end cap, at most 25 um apart, and one
                                                    in every short row segment that has none.
Fill             ``DECAPx10`` to ``DECAPx1``,       Placed in every flavour at the finish, because
                 ``FILLER``, ``FILLERxp5``          each flavour sits on its own implant.
================ ================================== ===============================================

All names carry the kit's suffix (``_ASAP7_75t_L``, ``_R`` or ``_SL``). The
don't-use list covers all three flavours, and the hold list holds RVT only,
the flavour that repair takes as the least leaky. The tree stage names its
own buffers in ``flow/cts.tcl`` (``BUFx12`` and ``BUFx8`` of LVT, with
``BUFx12`` at the root) and does not read the clock-cell list, so a new block
must keep the two in step.

2.3 Layers
----------

The layers are assigned as listed below. ``flow/check_floorplan.tcl`` holds the
placed and the final database to them.

=============== =============== ================================================
Use             Layers          Reason
=============== =============== ================================================
Signal routing  M2 to M7        M1 is left to the cell pins and the follow-pins,
                                and M8 and M9 to the supply.
Clock routing   M4 to M7        M2 carries the pin access and M3 the local hops.
                                The trees are estimated on M5.
Supply          M1, M2, M8, M9  Follow-pins on M1 and M2, straps on M8 over the
                                banks only and on M9 over the whole core. The M9
                                straps are the block's supply pins.
=============== =============== ================================================

2.4 Hold repair
---------------

OpenROAD's hold repair inserts one master a call: of the buffers that it may
use, in the least leaky flavour, the one with the most early delay per area,
or a smaller one within 5% of that figure. Given ``BUFx2`` and ``HB1xp67`` to
``HB4xp67`` together, as up to release 1.3, it always took ``HB4xp67``. The
choice of the list rests on the figures below, from ``make delay_cells`` with
``STAGE=cts`` on release 1.3's tree database (run Q12, F15's netlist, the
placement estimate, one corner a session). Each candidate was put in place of
all 1,414 delay cells of the tree stage and timed on their nets (medians, ps):

============== ========= ========== ========= ================ ===============
Master (RVT)   Area um2  Early, FF  Late, SS  FF ps per um2    SS ps per FF ps
============== ========= ========== ========= ================ ===============
``BUFx2``      0.0729    14.2       34.0      194              2.39
``HB1xp67``    0.0583    15.9       37.5      273              2.36
``HB2xp67``    0.0729    23.4       59.2      321              2.53
``HB3xp67``    0.0875    31.5       83.2      360              2.64
``HB4xp67``    0.1021    40.2       108.6     394              2.70
============== ========= ========== ========= ================ ===============

FF binds: without the delay cells, 1,295 endpoints fall short of the 10 ps
margin at FF, 1,026 at TT and 652 at SS. The FF shortfall (the margin less
the slack with all delay cells' delay taken out, first order) has a 10th
percentile of 3.7 ps, a quartile of 9.7 ps, a median of 22.8 ps, a third
quartile of 36.9 ps, a 90th percentile of 52.7 ps and a largest value of
75.9 ps. One ``HB4xp67`` therefore covers three endpoints in four, with a
median of 23.8 ps to spare.

No single master lowers the area. Giving each short endpoint the fewest cells
of one master that cover it, to first order, takes 153.7 to 160.2 um2 for any
of the four delay cells (222.6 um2 for ``BUFx2``): the small cells waste less
delay but need two or three cells on the longer shortfalls. ``HB1xp67`` alone
cuts the delay left over at FF from 29.9 to 10.9 ns summed and the SS delay on
the paths by 39%, for 1% more area. The delay cells taken largest first, each
down to the shortfall that the next smaller one covers, give 1,558 cells,
120.9 um2, 8.4 ns left over at FF and 106.3 ns at SS (last row of the report's
table). The list is therefore ``HB4xp67``, ``HB3xp67``, ``HB2xp67`` and
``HB1xp67`` of RVT in that order, and ``flow/hold.tcl`` runs each repair once
for each of them, with that cell alone released: ``HB4xp67`` down to a
shortfall of 31.5 ps (a hold target of -21.5 ps), ``HB3xp67`` to 23.4 ps,
``HB2xp67`` to 15.9 ps and ``HB1xp67`` to the margin. These are four calls of
the tool's own repair, which keeps its setup check on every insertion; no
pass after repair resizes or removes a cell. ``BUFx2`` of RVT stays free
during each call so that repair can resize a weak delay cell for slew, and the
delay-per-area rule never picks it over a delay cell. The same repair serves
the tree stage and both hold repairs of global route. The ECO stage inserts no
cell: it swaps threshold voltages only.

With delay cells sized to the need, the endpoints end near the margin, and
trial T8 showed an old difference between the flow's view and a session of
one corner. The port budgets count from the register that ``at_mean_arrival``
picks when the constraints are read, the one nearest the mean arrival at
every corner loaded. With the slow and the fast corner loaded, that pin
arrived 3.4 ps (``core_clk``) and 1.2 ps (``in_clk``) later at FF than the pin
that FF alone picks, so every input port's hold read that much better in the
flow: all 32 endpoints under 10 ps at FF alone on T8's global route were input
port paths (``trk_*``, ``pix_*`` and ``scan_in*``), 19 in F15. Before each hold
repair and in the ECO, ``flow/hold.tcl`` states each referenced input's
minimum delay again against its own pin, less the early FF arrival of that pin
over the pin that FF alone picks; on T8's global route the flow's fast view
then equalled FF alone on all 32 paths. Setup and the slow corner keep the
constraints' values.

The trials ran the tree and global-route stages from F15's scan database
(the same netlist and placement) and were judged at global route, at FF one
corner a session:

================================= ============ ============ ============
Global route                      F15          T8           T9
================================= ============ ============ ============
Delay cells                       1,632        1,900        1,910
Delay-cell area                   166.0 um2    134.1 um2    134.8 um2
Summed delay on SS setup paths    196.7 ns     115.3 ns     116.0 ns
Delay that could go, SS           121.1 ns     34.9 ns      35.6 ns
Worst setup, SS                   +18.9 ps     +19.0 ps     +19.1 ps
FF endpoints under 10 ps          19           32           0
Tree stage / global route         147 / 231 s  146 / 251 s  157 / 279 s
================================= ============ ============ ============

T8 is the ladder of delay cells alone (commit 0115d01) and T9 adds the port
budgets at FF (commit 616aecb). The figures are ``make delay_cells`` with
``STAGE=groute``; the summed delay is each cell's own delay on the worst SS
setup path through it, and the delay that could go is the part of the excess
cells' delay that hold at every corner can spare above the margin. T9 met
both bars for going on to detailed route: no more FF endpoints under the
margin than F15 and worst setup within 2 ps of F15's. The two stages take 58 s
longer together, from the three more calls of each repair and the restated
port budgets.

The release run confirms the trials on the final database: ``make
delay_cells`` in X16 gives 1,910 delay cells of 134.8 um2 (166.0 um2 in X15),
35.4 ns of delay that hold could spare on SS setup paths (122.0 ns), worst
setup +42.2 ps at SS (+40.5 ps) and worst hold +4.0 ps at FF (+5.5 ps), from
the sign-off command ("Runs Q12 to X16: release 1.4").

3 Stages and checkpoints
========================

The stages, their scripts and their checkpoints are listed below. Every path
is under ``$(BUILD_DIR)``. A stage whose checks find a fault ends with an
error, and ``make`` stops there.

============== ================================ ============================================ ==========================================
Target         Script                           Checkpoint                                   Checks
============== ================================ ============================================ ==========================================
``platform``   ``flow/platform.tcl``            ``platform/platform.tcl`` and the lists      every kit file present
``synth``      ``flow/synth.tcl``               ``synth/stripe_splitter.v``                  every cell mapped, cells by module
``floorplan``  ``flow/floorplan.tcl``,          ``floorplan/2_floorplan.odb``                every flop has a scan twin, taps in every
               ``flow/pdn.tcl``                                                              row segment, no unconstrained endpoint,
                                                                                             banks fixed, every supply pin connected
``gplace``     ``flow/gplace.tcl``              ``place/3_gplace.odb``                       no unconstrained endpoint, banks fixed
``place``      ``flow/place.tcl``               ``place/3_place.odb``                        legal placement, supplies, density by
                                                                                             region, then ``check_floorplan``
``scan``       ``flow/scan_stitch.tcl``         ``scan/3_scan.odb``, ``scan_chains.tsv``     every register a scan flop, each chain in
                                                                                             one clock domain, ``scan_en`` tree alone
                                                                                             on its port
``cts``        ``flow/cts.tcl``                 ``cts/4_cts.odb``, ``scan_chains.tsv``       no register on a tree branch, chains
                                                                                             stitched again by clock leaf, legal
                                                                                             placement after repair
``groute``     ``flow/groute.tcl``              ``route/5_1_groute.odb``                     no overflow, antenna report
``droute``     ``flow/droute.tcl``              ``route/5_2_route.odb``                      no router marker
``eco``        ``flow/eco.tcl``                 ``route/5_3_eco.odb``                        setup and hold at or above zero on the
                                                                                             extracted parasitics, slews left over
                                                                                             their limit counted, legal placement
``finish``     ``flow/finish.tcl``              ``final/stripe_splitter.odb``, ``.def``,     legal placement with fill
                                                ``.v``, SPEF at SS, TT and FF
``gds``        ``flow/stream_gds.py``           ``final/stripe_splitter.gds``
``views``      ``flow/views.tcl``               ``views/``: GDS, LEF, netlist, Liberty and
                                                SPEF by corner, SDC by mode
============== ================================ ============================================ ==========================================

Placement times setup at SS with ideal clocks. The tree, global route and ECO
stages time setup at SS and hold at SS and FF, with ``scan_en`` left free so
that shift paths get hold repair too. Placement, the tree and global route
each repair setup to a margin (section 5), and the tree and global route
repair hold to 10 ps. Global route repairs hold a second time after the hold
buffers are legalized and routed again.

The input and output budgets count from the register clock pin nearest the
mean clock arrival, which the constraints pick when they are read. Every
stage therefore reads its constraints between two readings of its
parasitics (``read_budgets`` in ``flow/hold.tcl``), as the sign-off command
reads its SPEF before and after them, and each hold repair restates the
inputs' minimum delay against the pin that a session of the fast corner
alone picks on the repair's own parasitics (``align_port_holds``). Picked
before any parasitics, the flow read the derivative's track word inputs
29.9 ps better at FF than the command did (run Q13, "Runs L6 to LX4: release
1.5").

Right after the tree is built, the tree stage finds every register whose
clock pin hangs on a net that drives tree buffers, which the tree builder
sometimes leaves, and gives it a leaf buffer of its own beside it, driven
from that branch; the stage stops if any is left. In the derivative's run LF2
such a register read 127.7 ps of clock slew at TT on a branch that spans the
core's height.

The ECO stage swaps cells to another threshold voltage, which keeps every
wire: a setup round to a faster one where detailed route left a path under
5 ps, a slew round that gives a faster one to the driver of each pin over its
Liberty slew limit, and hold rounds to a slower one where a hold path is
under 5 ps. ``make swap_cost`` gives each swap's cost to setup at SS and to
hold at FF.

The tree stage takes delay buffers off the chain that the tree builder puts
ahead of ``core_clk``'s free-register tree (``core_clk_regs``), one at a time
while the free registers' mean clock arrival, by the tree's estimate, stays
later than the gated registers' by more than half a buffer delay at SS and at
FF. In run F10 two of six came off: the free registers went from +39.9 ps
(SS) and +28.0 ps (FF) after the gated ones to -5.7 ps and +3.6 ps
("Runs Q1 to X10: release 1.2 candidate").

The technology of every database holds the kit's layer and via RC (the
kit's RC script, and for M8 and M9 the extraction rules' values), since
extraction takes its cut resistance from there. ``setup_parasitics`` gives
the estimate's fit of ``flow/rc_fit.tcl`` to each timing corner alone
(``set_layer_rc -corner``), and every session that extracts
(``flow/extract.tcl``, ``flow/finish.tcl``, ``flow/report/rc_fit.tcl``)
first checks the technology against the kit's values and stops otherwise
(``check_kit_rc``; ``make kit_rc`` on the final database, and ``make
kit_rc_cut``, which must fail on a copy that takes the fit).

The report targets are ``check_final`` (floorplan, chain and threshold-voltage
targets on the final database), ``kit_rc``, ``clock_skew``, ``correlation``,
``stage_margins``, ``rc_fit``, ``estimate_fit`` with
``correlation_estimate_fit``, ``hold_correlation``, ``guide_fidelity``,
``router_screen``, ``clock_routes``, ``clock_estimate``, ``stage_cause``,
``delay_cells``, ``eco_floor``, ``swap_cost``, ``scan_shift``,
``scan_enable``, ``grid_drop``, ``bank_tracks``, ``pin_table`` and
``picture``. ``make signoff`` builds
whatever is out of date to GDS and the views, and runs the sign-off command
and the project's own scripts (``tests/signoff.sh``).

``make bank_tracks`` runs ``flow/report/bank_tracks.tcl`` on the global-route
database ``build/route/5_1_groute.odb``. It gives the share of the M6 track
length over the bank block that the global-route guides take, which was 35.3%
in run F4.

4 Fitted RC
===========

4.1 Global-route estimate
-------------------------

Global route estimates each net with per-layer and via RC fitted to the
estimate's own layout of the nets. ``make estimate_fit`` routes the final
netlist globally as the stage does and writes its estimate twice, once with
a resistance per layer 1e8 apart and once with one per cut layer 1e3 apart.
``flow/report/estimate_fit.py`` splits every resistor back into length by
layer and cuts by cut layer, rebuilds each net's estimated and extracted RC
trees with the pins' Liberty capacitance, and fits R and C of M2 to M7 and R
of V1 to V6 to the stage delay of each load: the driver's resistance times
the net's capacitance error plus the Elmore delay error. A value that ends
on its bound (a quarter to four times the routed fit) is held at the routed
fit. The script writes ``build/report/estimate_fit/rc_fit.tcl``, and the flow
reads ``flow/rc_fit.tcl``, a copy of it taken from a chosen run.

The fit in ``flow/rc_fit.tcl`` comes from the final database and SS
extraction of release run F6, whose extraction used release 1.0's fitted cut
resistance in place of the kit's; it has not been fitted again against an
extraction with the kit's values (run K3, "Runs R1, K1 to K3 and T1 to T4: the
estimate's fit"). Its values are listed below.

======= ============== ============== ============== ==============
Layer   Routed R       Estimate R     Routed C       Estimate C
        (ohm/um)       (ohm/um)       (fF/um)        (fF/um)
======= ============== ============== ============== ==============
M2      29.7           61.3           0.164          0.138
M3      31.3           41.6           0.167          0.156
M4      18.0           18.1           0.187          0.194
M5      19.0           12.8           0.162          0.157
M6      11.9           17.2           0.179          0.178
M7      12.5           12.5           0.164          0.085
======= ============== ============== ============== ==============

The cuts are listed below in ohm.

======= ========== ==========
Via     Routed     Estimate
======= ========== ==========
V1      17.8       17.8
V2      18.3       7.5
V3      18.2       10.8
V4      12.8       18.8
V5      14.9       14.9
V6      8.6        8.6
======= ========== ==========

The estimate's values are not those of the wire. M2 and M3 carry about
twice and 1.3 times the routed resistance, which stands for the layer moves
and extra V2 cuts that detailed route makes at the pins (run R1), and M2's
lower capacitance for the stub from each pin to its gcell centre. The
routed fit comes from ``make rc_fit``, which extracts the final database
with the kit's rules and fits each layer to the routed wire by least
squares. M8 and M9 carry no resistance in the kit, which stops the grid
analysis, so ``flow/common.tcl`` gives them the values of the extraction
rules.

4.2 Placement and the trees
---------------------------

Placement and the trees use a default wire RC from the settings: 52.4
ohm/um and 0.168 fF/um for signals and 46.4 ohm/um and 0.152 fF/um for
clocks at placement, both from the routed fit of run F1, and M5's routed
values of F1 (19.0 ohm/um, 0.164 fF/um) for the trees, which run on M5. The
routed fit of F6 differs by 2%, and with it global placement read -120.9 ps
in place of -94.9 ps and placement ended 39 ps worse (trial T1), so these
values stay. The virtual repair inside timing-driven global placement also
reads the layer RC, so a new estimate fit changes the placement too.

5 Stage margins
===============

5.1 Margins
-----------

Each stage repairs setup beyond zero slack by a margin that covers the slack
that the next stage loses. The margins and the losses that set them are
listed below.

============= ================= =============== ===================================================
Stage         Setup margin      Hold margin     Derived from
============= ================= =============== ===================================================
Placement     10 ps, with each  none            The tree clocks each clock gate at the head of its
              ``in_clk`` gate's                 branch, 57 to 211 ps ahead of its clock's mean
              advance as a                      register arrival (``make gate_advance`` on the
              latency and the                   trees of runs Q18, F19 and LF5). Each ``in_clk``
              rest of the tree                  gate's clock pin takes its own measured advance,
              loss added to the                 rounded up, as a negative latency at placement,
              setup uncertainty                 and the rest of each clock's loss to the tree is
                                                added to its setup uncertainty (20 and 61 ps at
                                                12 lanes, 33 and 89 ps at 16). The ``core_clk``
                                                gates stay on the ideal clock, since the tree
                                                stage's repair meets their enables. The margin
                                                covers the spread.
Tree          20 ps             10 ps           Run F1 lost 18.4 ps on ``core_clk`` from the tree
                                                to global route, against 15 ps.
Global route  15 ps             10 ps           The stage's own resistance-aware route, timed by
                                                the estimate (the stage-delay fit of run K3) on
                                                the final netlist of run F14 against the
                                                extraction that sign-off times (run Q11): the
                                                95th percentile of its setup optimism over the
                                                worst 1,000 endpoints is 14.4 ps, and every
                                                endpoint with an estimated slack under 60 ps
                                                reads 11.4 ps or more pessimistic. The largest
                                                hold optimism at the hold target is 4.9 ps at FF
                                                on F14 and 8.8 ps on F13's netlist (run Q7), so
                                                hold keeps 10 ps. Hold is repaired again after
                                                the hold buffers are legalized.
ECO           floor of 40 ps    5 ps            works on the extracted parasitics and swaps cells
                                                to a slower threshold voltage only, so that no
                                                wire changes (run F7v); a cell is swapped only
                                                where its setup slack is 40 ps or more before the
                                                swap, since the ECO's reading equals the final
                                                extraction's and one swap cost up to 36.6 ps at
                                                SS (run Q3)
============= ================= =============== ===================================================

Ideal clocks at placement leave out the skew that the tree adds between launch
and capture, which is why the loss to the tree is taken into the latency of
the gates and the uncertainty, and not into the margin. The rest of the
``in_clk`` loss lies on the input word gate's enable from ``pix_valid``: after
the tree, hold repair puts delay cells on ``pix_valid`` (35.4 ps in F18, 79.0
ps in LF4) for the free registers, which are clocked after the register from
which the port budgets count. ``flow/report/stage_margins.tcl`` (``make
stage_margins``) compares the worst slack of each clock after each stage and
fails when a loss exceeds the margin of the stage that it leaves.

5.2 Losses by run
-----------------

The losses measured in each full run are listed below, in ps at SS. A negative
loss is a gain. In F19 and F20 placement gave each clock gate its advance,
from F21 on only the ``in_clk`` gates (section 5.1). Runs F1 and F3 had a placement margin of 20 ps without the
uncertainty term, and run F1 a tree margin of 15 ps.

========================= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ===========
Step and clock            F1       F3       F4       F5a      F8       F10      F11      F15      F16      F18      F19      F20      F22      Margin now
========================= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ===========
Placement to tree, core   7.7      20.8     -3.0     -3.0     -6.6     -7.3     -7.3     -7.3     -7.3     -7.3     -3.3     -8.2     -7.3     10
Placement to tree, in     63.3     51.6     2.7      -1.7     4.2      0.1      0.1      0.1      -18.4    13.1     -0.1     0.9      0.9      10
Tree to route, core       18.4     -21.5    2.3      3.7      11.0     -5.9     -11.8    1.1      0.9      2.2      7.4      3.3      2.2      20
Tree to route, in         2.5      4.2      2.9      9.0      4.0      8.1      8.1      3.2      -5.8     1.8      1.8      -1.8     1.8      20
Route to final, core      -35.3    -2.6     -10.7    1.3      -24.1    -14.9    -10.7    -21.6    -23.1    -8.0     -5.2     -2.9     -8.0     15
Route to final, in        -9.9     -14.9    -13.4    -23.2    -8.7     -7.9     -8.2     -3.7     -12.5    -5.9     -6.6     -2.3     -5.9     15
========================= ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ======== ===========

In run F5a placement ended at +11.6 ps on ``core_clk`` and +363.4 ps on
``in_clk`` with the added uncertainty, the tree at +14.6 ps and +365.1 ps
after 1,771 hold buffers (3,184 in run F4, whose chains were not yet ordered
by clock leaf), and global route at +10.9 ps and +356.1 ps with a worst
hold slack of +9.9 ps. Its extracted slack at SS was +9.6 ps and +379.3 ps,
from ``make correlation``. The stage-margin script found every loss of run
F5a within its margin. It was not run on F4, whose losses above are the
differences of the stage reports. In run F8, with the fitted estimate,
global route ended at +8.3 ps on ``core_clk``, short of its margin of 25 ps,
and the final extraction read +32.4 ps, so the estimate's pessimism near the
critical slack appears as a gain from global route to the final database.
F10 and F11 had a global-route margin of 25 and 30 ps; F11's larger margin
took global route to +31.8 ps (F10 +25.9 ps) and the final slack to +42.5 ps
(F10 +40.8 ps). F15, with resistance-aware global route and a margin of
15 ps, ended global route at +18.9 ps and the final database at +40.5 ps.
F16, with the delay cells of section 2.4, ended the tree at +381.0 ps on
``in_clk`` (F15 +362.5 ps), since smaller delay cells sit on its setup paths,
global route at +19.1 ps and the final database at +42.2 ps on ``core_clk``.

6 Correlation record
====================

The flow's estimates are compared with extraction and with sign-off in every
full run. ``flow/report/correlation.tcl`` (``make correlation``) times the
worst 1,000 setup endpoints of the routed netlist once with the extracted SS
parasitics and once with global-route estimates, and requires 95% of them
within 20 ps. ``make hold_correlation`` does the same for the worst 1,000
hold endpoints at FF. The record is listed below.

==================================== ========== ========== ========== ========== ========== ========== ========== ========== ==========
Item                                 F1, X1     F3, X3     F4, X4     F5a, X5    F8, X8     F10, X10   F11, X11   F15, X15   F16, X16
==================================== ========== ========== ========== ========== ========== ========== ========== ========== ==========
RC used by the estimates             kit        fit of F1  fit of F1  fit of F1  K3 on F6   K3 on F6   K3 on F6   K3 on F6   K3 on F6
Endpoints within 20 ps               33.3%      47.5%      43.5%      53.2%      57.8%      64.7%      68.1%      65.9%      60.7%
Global-route WNS, ``core_clk``       -4.6 ps    +20.8 ps   +12.3 ps   +10.9 ps   +8.3 ps    +25.9 ps   +31.8 ps   +18.9 ps   +19.1 ps
Extracted WNS, ``core_clk`` (flow)   +30.7 ps   +23.4 ps   +23.0 ps   +9.6 ps    +32.4 ps   +40.8 ps   +42.5 ps   +40.5 ps   +42.2 ps
Sign-off setup WNS, SS               +30.7 ps   +25.3 ps   +24.7 ps   +11.1 ps   +15.5 ps   +40.8 ps   +42.5 ps   +40.5 ps   +42.2 ps
Flow hold after global route         +2.3 ps    +6.9 ps    +9.8 ps    +9.9 ps    +10.0 ps   +10.0 ps   +10.0 ps   +10.0 ps   +10.0 ps
Sign-off hold WNS, FF                -3.0 ps    +5.4 ps    -0.8 ps    +1.2 ps    +5.0 ps    +2.5 ps    +2.3 ps    +5.5 ps    +4.0 ps
==================================== ========== ========== ========== ========== ========== ========== ========== ========== ==========

The figures from run F5a on come from the current form of the script, which
routes the final netlist globally and compares it with that netlist's
extraction. The earlier figures come from its first form, which timed the
global-route database against the final extraction. Up to F8 the reference
was the flow's own extraction, which took its cut resistance from the
estimate; from F10 on it equals the sign-off command's. From F15 on the
estimate times the stage's own global route, the guides that detailed route
followed, in place of a second global route of the final netlist.
In X16 the sign-off hold WNS at FF (+4.0 ps, an input port path) lies
below the flow's (+5.6 ps): the command picks the port budgets' reference
pin with the extraction loaded, the flow's reports before any parasitics
("Runs Q12 to X16: release 1.4", section 4).

With the routed fit of run F1 the estimate stayed pessimistic on most short
paths: in run X5 (and X6) the differences had a mean of -13.2 ps and a
standard deviation of 18.4 ps, and a shift that removed the mean alone would
have brought at most 77.2% of the endpoints within 20 ps. Global route joins
each pin to the centre of its 0.57 um gcell and routes between gcell
centres, so the many short local nets carry more estimated wire than they
are routed with, while the long nets of the rotator and selector are routed
with more vias at their pins than the estimate gives (run R1).

Three fits to the estimate's own geometry were compared on the netlist of
release run F6 ("Runs R1, K1 to K3 and T1 to T4: the estimate's fit").
Capacitance alone (K1) reached 74.4% and the joint fit of capacitance and
Elmore delay (K2) 68.8%, but both read 60 to 70 ps optimistic at the 95th
percentile. The stage-delay fit (K3) reached 67.1%, centred the rotator and
selector paths and read no endpoint near the critical slack optimistic by
more than 1.7 ps, so it is the flow's. On its own netlist, release run F8
gave 57.8%with a mean of -15.0 ps and a standard deviation of 18.0 ps. Its
local paths stay 22.2 ps pessimistic on average, since one value a layer
cannot give both the short nets' stubs and the long nets their extracted
capacitance, and the target of 95% is still missed. Hold correlates well:
all of the worst 1,000 hold endpoints lie within 20 ps at FF.

Release 1.2 measures the correlation against the extraction that sign-off
times (the flow's extraction took the estimate's cut resistance up to
release 1.1) and reports the spread of each term ("Runs Q2 to X12: release
1.2", sections 2 to 4). On F10's netlist (run Q2) the difference has a
standard deviation of 17.3 ps. The short-net term has 5.5 ps of it and 23%
of the variance; the term of the other nets of 10 um or more, on their guide
layers, has 12.0 ps and 56% (14.8 ps on the rotator and selector paths). At
that spread no mean gives 95% within 20 ps. Fits of the same netlist against
the corrected extraction by the objectives of K3, K1 and K2 (runs K4 to K6)
gave 64.0%, 74.5% (95th percentile 57.2 ps optimistic) and 62.9%, and none
moved the per-load spread of the stage delay on the longer nets (5.3 to
6.4 ps), so the flow keeps K3's fit. The global router of this OpenROAD takes
no tile size (0.57 um here), so a finer grid could not be tried.

Release 1.3 ("Runs F13 to X15: release 1.3") measured what makes the
longer nets' stages differ: on the worst paths, each net's coupling
capacitance per length against the mean of its layers carries 90% of the
variance of the stage difference (run Q9, ``make stage_cause``), and the
neighbours that set it are chosen by detailed route, which no per-layer
estimate sees. The global router's options were screened on F13's netlist
(run Q6, ``make router_screen``): CUGR (``-use_cugr``) fell to 30.9%, and
resistance-aware layer assignment (``-resistance_aware``) reached 68.9% with
a standard deviation of 18.2 ps, against 68.1% and 18.9 ps, so the global
route stage now uses it. The correlation report used to route the final
netlist a second time, and that route left 45% of the rotator and selector
nets' wire off its guides, against 9% for the stage's own; the reports now
time the stage's own route, the guides that detailed route followed (run
Q7). On F14's netlist this gave 65.6% with a standard deviation of 13.8 ps
and a clock term of 3.5 ps (run Q11).

Hold at sign-off read 5.3 ps below the flow in run F1, which set the
global-route hold margin of 10 ps, and the margin held in runs F5a and F6
(+1.2 ps at FF). In run F7, the first with the fitted estimate, one path
between two gated clock branches of the address unit read 11 ps below the
estimate and missed hold at FF by 0.96 ps (run X7). The ECO stage now mends
such misses on the extracted database by threshold-voltage swaps (run F7v).

The records also hold the lessons of the partial runs. Run C1 put all eight
bank write clocks on one leaf net, 312 ps late, so every bank clock pin now
gets a buffer of its own (run C3). Run X1 found the netlists' ports split into
bits, a slew limit missed on a flop output, a clock slew above 60 ps at TT and
M6 width errors in the bank grid's stacks, which set the bus ports, the slew
margin of a fifth, the 70 ps tree slew target and the 0.544 um M8 straps.

7 Settings of this block
========================

``flow/settings.tcl`` holds the values that belong to this block, by stage.
The values below must be set again for a new block.

================================ =========== ==============================================
Setting                          Value       Origin
================================ =========== ==============================================
``floorplan(core_width)``,       172.80 um,  cells, taps and banks of run F1 at 52% and
``floorplan(core_height)``       114.48 um   1.5:1, on the 2.16 um grid
``floorplan(core_margin)``       2.16 um     one grid step around the core
``floorplan(utilization)``       52%         the specification's target
``floorplan(bank_west)``         10.8 um     west strip for the ingress logic
``floorplan(bank_channel)``      15.12 um    channel of at least 14 um between facing banks
``floorplan(halo)``              1.08 um     keep-out around each bank
``floorplan(m9_pitch)``,         4.32 um,    every rail within about 1.7 um of a stack
``floorplan(m9_width)``,         1.0 um,
``floorplan(m9_offset)``         1.6 um
``floorplan(m8_pitch)``,         10.8 um,    straps over the banks, narrow so that the M6
``floorplan(m8_width)``          0.544 um    pad of each M5 to M8 stack meets M6.W.2
``floorplan(macro_m5_pitch)``,   2.16 um,    three or four straps of each net on each bank
``floorplan(macro_m5_width)``    0.408 um
``floorplan(tap_distance)``      25 um       taps at most twice this apart in every row
``place(density)``               0.62        global placement target density
``place(setup_margin)``          10 ps       section 5
``place(advance_clocks)``        ``in_clk``  clocks whose gates take an advance at
                                             placement (section 5.1)
``place(gate_advance)``          114, 115 ps advance of each ``in_clk`` gate by instance
                                             pattern, measured on the trees of runs Q18
                                             and F19 (section 5.1)
``place(tree_skew,core_clk)``,   20 ps,      rest of the tree losses of run F18 (section
``place(tree_skew,in_clk)``      61 ps       5.1)
``place(max_wns_core)``,         -50 ps,     warning limits on placement slack
``place(max_wns_in)``            -62 ps
``place(signal_rc)``,            52.4, 0.168 routed fit of run F1 (ohm/um, fF/um)
``place(clock_rc)``              46.4, 0.152
``cts(clock_rc)``                19.0, 0.164 M5 of the routed fit of run F1
``groute(adjustments)``          M2 0.50 to  spare tracks for pin access, checked against
                                 M7 0.15     the blocked tracks of run R1
``groute(iterations)``           100         congestion iterations of global route
``groute(options)``              one flag    ``-resistance_aware`` on every global route
                                             call, screened in run Q6 and adopted in F14
``power(bank_mw)``               3.0 mW      the specification's bank power
``power(input_activity)``        0.1         mean input activity of the grid estimate
================================ =========== ==============================================

Some scripts also hold block structure, found by query but written for this
floorplan. These are the bank columns and their orientation and the pin edges
in ``flow/floorplan.tcl``, the bank grid in ``flow/pdn.tcl``, the bank clock
pins in ``flow/cts.tcl``, the chain count and the ``scan_en`` tree
(8 columns by 16 regions) in ``flow/scan_stitch.tcl``, and the margins in
``flow/cts.tcl`` and ``flow/groute.tcl``.

8 Supply-grid estimate
======================

``flow/report/grid_drop.tcl`` (``make grid_drop``) estimates the static drop
of the supply grid on the placed database, so that a grid can be judged
before a full run. It loads the cells at a mean input activity of 0.1 and each
bank at 3 mW, feeds every M9 strap along its length at 0.7 V, and runs
OpenROAD's grid analysis on VDD and VSS with the kit's cut resistances. It
prints the drop at each bank and at the worst cell, and fails when the worst
drop exceeds 2.5%. It is an estimate and not the sign-off figure. Four
variables change its run, as listed below.

================ ==============================================================
Variable         Effect
================ ==============================================================
``GRID_ODB``     database to analyse, by default ``place/3_place.odb``
``GRID_SET``     key and value pairs of ``::floorplan`` with which the grid is
                 drawn again before the analysis, to try a grid
``GRID_IDEAL``   layers and cuts whose resistance is removed, to split the
                 drop by segment
``GRID_TAG``     name of the result folder under ``report/grid_drop``, by
                 default ``grid``
================ ==============================================================

The script's first use was the grid trials of runs D1 on placement P4
("Runs P4 and D1: supply grid estimates"). On the grid of run F3 it put
20.7 mV on bank 5, where sign-off run X3 measured 22.2 mV, and its split by
layer found the M5 to M8 stacks (8.2 mV) and M8 (6.0 mV) as the largest parts.
The denser grid now in the settings was estimated at 10.5 mV (1.5%, last trial
of runs D1) in the worst place. Sign-off run X5 measured 7.10 mV (1.015%) on
VDD and 7.13 mV (1.02%) on VSS on this grid, both within the limit and below
the estimate.

9 Starting a new block
======================

A new block starts from a copy of this repository's flow and is set up in
these steps.

1. Copy ``flow/`` (with ``back.mk``), ``flow.mk`` and the ``Makefile``'s flow
   targets, set ``::design`` and the constraint files in
   ``flow/settings.tcl``, and run ``make platform``. Change
   ``flow/platform.tcl`` only when the block needs other flavours, corners or
   macros.
2. Write the constraints by clock and interface, with the specification's
   port budgets, in every mode.
3. Start from the kit's wire RC by emptying ``flow/rc_fit.tcl`` and setting
   the wire RC of the settings to the kit's values, because both were fitted
   to this block.
4. Size a first core from the estimated cell and macro area at the target
   utilization, replace the bank columns, pin edges and macro grid in
   ``flow/floorplan.tcl`` and ``flow/pdn.tcl``, and set the chain count in
   ``flow/scan_stitch.tcl``.
5. Run ``make grid_drop`` on the first placement and adjust the straps until
   the estimate is well inside the limit.
6. Run one full pass and ``make back_reports``. Derive the outline again from
   its cell, tap and macro area, take the placement wire RC from
   ``build/report/rc_fit.tcl``, run ``make estimate_fit`` and copy
   ``build/report/estimate_fit/rc_fit.tcl`` to ``flow/rc_fit.tcl``. Set the
   global-route margins from ``make correlation_estimate_fit`` and ``make
   hold_correlation`` with that RC, and the other stages' margins and the
   placement uncertainty terms from the stage-margin report.
7. Run the second full pass and the sign-off command, and keep a record in
   ``runs/`` of every run that decided something.
