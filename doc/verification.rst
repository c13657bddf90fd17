.. ============================================================================
.. verification.rst : verification plan and results of stripe_splitter
.. ============================================================================

==================================
Stripe splitter: verification
==================================

1 Testbench
===========

The self-checking testbench ``stripe_splitter_tb`` drives the block at its
ports and checks every egress word against the directed cases that the
reference model writes (tests/cases). It was written from the specification
and the interface definition, not from the RTL. Every run checks the fixed
track latency of 12 core cycles on every track, that no output is unknown
after reset, that ``egr_data`` is zero while ``egr_valid`` is low, and the
final ``trk_error``. A watchdog ends a run that stops making progress.

The sign-off command runs the bench once for each entry of the table below.

================================================ ==================================================
Run                                              Purpose
================================================ ==================================================
``test=workload``                                back-to-back tracks over four interleaved passes,
                                                 the throughput figures and the activity for power
``test=reset_core``                              core reset alone in mid-traffic, with the ready
                                                 outputs low from the second edge after the pin
                                                 falls and a transfer in the first cycle after it
                                                 ends
``test=reset_ingress``                           ingress reset alone in mid-traffic, likewise
``test=config_update``                           configuration updates during tracks of the same
                                                 pass, an idle pass updated twice, a waiting
                                                 packet while another pass's track runs first,
                                                 and waiting entries taken, replaced, promoted
                                                 and dropped
``test=window_full_empty``                       window full with the writer stalled, and empty
``test=limits``                                  step and angle limits and their clamping
``test=gray_saturation``                         gray levels that round to 16 or more
``test=release_range``                           release fields in and out of range, and a
                                                 refused field on a full window
``test=window_lap``                              reads past the fill point or outside rows 0 to 31
``test=collision``                               reads of the group that is being written
``test=due_flag``                                pending entries across the release wrap, and a
                                                 packet with the same 6-bit tag as a due entry
                                                 one lap of 64 groups later
``test=reset_ingress +case=workload``            ingress reset of two cycles at another clock phase
================================================ ==================================================

The bench prints ``FIGURE track_latency 12`` and ``FIGURE row_cycles 342`` in
the workload run (run V1 below).

2 Coverage and mutants
======================

Run V1 is ``signoff run signoff/stripe_splitter.toml --only
lock,design,bench,coverage,mutants`` on the RTL and bench of commit 0a19d8f.
Its results are listed below.

============================ ====================== ===================
Item                         Result                 Bar
============================ ====================== ===================
Line coverage                100% (501 of 501)      90%
Branch coverage              100% (171 of 171)      90%
Mutants caught, all logic    30 of 30               26 of 30
Mutants caught, control      18 of 20               14 of 20
============================ ====================== ===================

The coverage check leaves out 10 points in constant functions and in code
that parameters switch off. No exclusion is used. The sign-off runs X5 and
X6 (release 1.0) gave 100% line and branch coverage and caught 30 of 30 and
19 of 20 control mutants, with 103 again the survivor.

Run V1 left two control mutants, 92 and 103, as survivors. Run V2 is
``signoff run signoff/stripe_splitter.toml --only mutants`` with three
cores on the RTL of commit 3e568a4 and the extended ``release_range`` case
described below, and the check took 103 s. Mutants 92 and 103 are drawn
with the same change in both runs. The results are compared below.

============================ ============== ===================== ===========
Item                         Run V1         Run V2                Bar
============================ ============== ===================== ===========
Mutants caught, all logic    30 of 30       30 of 30              26 of 30
Mutants caught, control      18 of 20       19 of 20              14 of 20
Mutant 92                    survived       caught, release_range \-
Mutant 103                   survived       survived              \-
============================ ============== ===================== ===========

2.1 Mutant 92
-------------

The sign-off command describes mutant 92 as the value after ``if (!rst_n)``
stuck at 1 in the logic of ``track_release_valid``. Yosys folds the reset
branch into an AND gate ahead of the register, and the command forces the
output of that gate, as its mutated netlist (``mutants/mutated.v``) shows.
The register is therefore 1 after every core edge, not only after a reset,
and a track whose release field was refused still writes that field into
the release pointer after its last read. The interface definition, section
5.4, requires such a field to leave the pointer as it is.

The case ``release_range`` now ends on a full window (release 72, fill 104)
with eight more groups of the stream waiting. A 4-cycle track carries the
field 112, which is ahead of the fill and refused. A 96-cycle track then
reads group 72, the oldest group of the window, and releases nothing. A
correct block keeps the writer stopped, so the track reads group 72 as
written. With mutant 92 the pointer jumps to 112 and the writer overwrites
group 72 with group 104. In run V2 the bench stops at the first sample of the
new data::

    BENCH FAIL release_range at 2371.500 ns, core cycle 2372: egress word 78
    of case release_range (word 6 of track 9): expected start=0
    data=ffffffffffffffff, seen start=0 data=8888000000000000

The bench passes on the RTL in every run, so run V2 counts the mutant as
caught by ``test=release_range``.

2.2 Mutant 103
--------------

Mutant 103 is ``in_restart_open`` stuck at 0 in the condition of the
``fill_gray`` load in ``window_sync``. In the mutated netlist the source
register then loads the Gray code of ``fill_ptr`` whenever it is not being
cleared, which adds the cycles in which ``in_restart_open`` is high and
``in_partner_open`` is low. The proof copy makes exactly this change
(``else if (!1'b0)``).

``make window_proof`` proves the mutant equivalent for the specified clocks.
The script builds two copies of ``tile_writer`` and ``window_sync``, one
with the original RTL and one with the mutated copy, gives both the same
inputs and checks that 11 outputs agree in every step. Those outputs are
every output of ``window_sync`` and those of ``tile_writer`` apart from the
write address and data. Both copies load those two from the shared pixel
data whenever the compared ``pixel_ready`` lets a word in, so the clock gate
that clocks them is a box. Every other unit of the block is the same in
both versions and sees this pair only through the compared outputs, so
agreement here means that no port of the block can differ. The settings of
the proof are listed below.

======================== ================================================
Setting                  Value
======================== ================================================
Tool                     SymbiYosys, ``abc pdr``, ``multiclock on``
Inputs                   free in every step, ``in_rst_n`` and
                         ``core_rst_n`` included
Start state              every register at zero, as in the command's own
                         proofs
Clocks                   free, with at most two rising edges of either
                         clock between two rising edges of the other
Time limit               600 s, and a proof that does not finish fails
======================== ================================================

The clock bound covers the periods of 1.0 ns and 1.25 ns at any phase,
which give at most one and two such edges. The script also fails on a
missing tool, a missing verdict or fewer than 11 proved assertions.
``make window_proof_cut`` runs the same proof on mutant 112
(``core_restart_open`` stuck at 0 where ``release_follow`` is cleared),
which run V2 catches in ``test=reset_core``. It must fail with a
counterexample, and it does.

The script's ``--edges`` option sets another edge bound, as in this run::

    python3 tests/window_proof/window_proof.py --mutant 103 --edges 14 --work build/window_proof_14

The results of the proof runs on the RTL of commit 3e568a4, the RTL of run
V2, are listed below. The last two set the edge bound in this way.

================================ ========= ===================================
Run                              Time      Result
================================ ========= ===================================
``make window_proof``            14 s      11 of 11 outputs proved equal
``make window_proof_cut``        5 s       counterexample on ``release_seen``
mutant 103, ``--edges 13``       14 s      11 of 11 outputs proved equal
mutant 103, ``--edges 14``       4 s       counterexample on ``fill_seen``
================================ ========= ===================================

The mutant is therefore not equivalent for arbitrary clocks. Its
counterexample needs at least 14 ingress edges within one core period. An
ingress reset that comes just after a restart has closed is answered by the
acknowledge of that restart, which is still high, so the request lasts only
two ingress cycles. The writer completes a group before the core samples the
short request, and the core's answer then opens the ingress side again for
one cycle. The mutant passes the fill of that group to ``fill_seen`` and so
to ``trk_fill``, where the RTL keeps zero. No test within the specified
clocks can reach this, so mutant 103 stays a survivor of the sign-off
command, whose own proof does not finish for it, and the proof above is the
record that it changes no output at the specified clocks.

2.3 The 16-lane derivative
--------------------------

The derivative ``stripe_splitter_16`` runs the same bench, unchanged, on its
own directed cases: each of the twelve runs adds ``+case=`` with the name of
its case and the suffix ``_16`` (the two reset runs use ``restart_phase_16``,
the last run ``workload_16``). Run L1 is ``signoff run
signoff/stripe_splitter_16.toml --only lock,design,bench,coverage,mutants``
on commit 5334bed. Its results are listed below.

============================ ====================== ===================
Item                         Result                 Bar
============================ ====================== ===================
Bench runs                   12 of 12 passed        all
``track_latency``            12 on every track      exactly 12
``row_cycles``               256                    at most 256
Line coverage                100% (457 of 457)      90%
Branch coverage              100% (163 of 163)      90%
Mutants caught, all logic    30 of 30               26 of 30
Mutants caught, control      19 of 20               14 of 20
============================ ====================== ===================

The control draw's survivor is mutant 101, ``in_restart_open`` stuck at 0 in
the condition of the ``fill_gray`` load, which is the change of mutant 103
at 12 lanes (section 2.2). The window unit and the writer do not depend on
the lane count, so the proof of section 2.2 holds for the derivative too.

2.4 Pass table with waiting entries
-----------------------------------

The waiting entries of release 1.6 are reached by new parts of the
``config_update`` and ``due_flag`` cases (tests/cases). Runs V6 (12 lanes)
and V7 (16 lanes) are ``signoff run --only lock,design,bench,coverage,mutants``
on the RTL of commit de8e90d with the cases of commit 01196c1. Their results
are listed below.

============================ ====================== ====================== ===========
Item                         V6 (12 lanes)          V7 (16 lanes)          Bar
============================ ====================== ====================== ===========
Bench runs                   12 of 12 passed        12 of 12 passed        all
Line coverage                100% (522 of 522)      100% (478 of 478)      90%
Branch coverage              100% (182 of 182)      100% (174 of 174)      90%
Mutants caught, all logic    30 of 30               30 of 30               26 of 30
Mutants caught, control      19 of 20               19 of 20               14 of 20
============================ ====================== ====================== ===========

The survivor at both levels is the ``fill_gray`` change of section 2.2,
numbered 108 at 12 lanes and 106 at 16 in this draw. A first draw on the same
RTL, before the case part that runs every waiting-entry path for each pass,
left five more survivors in ``track_control``, which that part catches.

3 Four-state reset simulation
=============================

``make fourstate`` simulates the RTL in Icarus Verilog with every input other
than the clocks and resets unknown, asserts both resets, releases them and
then samples every control output (``pix_ready``, ``pix_restart``,
``trk_ready``, ``trk_error``, ``trk_fill``, ``egr_valid``, ``egr_start``) on
each falling edge of its clock for 400 core cycles. None may be unknown, and
``egr_data`` must be known while ``egr_valid`` is low. The run passes with 0
unknown samples (run X5). ``make fourstate_cut`` repeats it on a copy of the
RTL whose ``trk_error`` register has lost its reset and must fail, and does.

Icarus takes the else branch of an ``if`` whose condition is unknown, so an
unknown value that reaches a control register only through such a condition
can be missed.

4 Window restart simulation
===========================

The interface definition, section 6, asks that while the restart handshake
is open both domains hold their copy of the other domain's pointer at zero.
``trk_fill`` is the core's copy of the fill pointer. The locked bench checks
only that ``trk_fill`` reads zero at some core edge of a restart, and a copy
whose ``trk_fill`` keeps the last fill through the handshake and falls to
zero only when the handshake closes passes it at both levels (run V9:
``signoff run --only lock,design,bench`` of each level on a clone of commit
841d7f2 with the change that ``make restart_fill_cut`` applies; lock,
design and the 16 bench items passed).

``make restart_fill`` simulates the RTL in Icarus Verilog
(tests/restart_fill) and checks ``trk_fill`` at every falling core edge of
three restarts, each after some groups have been written so that
``trk_fill`` is not zero: an ingress reset with the pin low for 24 rising
edges, one with the pin low for a single edge, and a core reset with the pin
low for 8 edges. The span checked starts after core edge 3 of an ingress
restart, counting the first core edge that finds ``pix_restart`` high as
edge 0 (the request's two-flop synchronizer and the copy's register take
edges 0 to 2), and at E3 of a core reset (section 6). It ends 64 core cycles
after both ports are ready again, before any word is offered. One group then
follows, and ``trk_fill`` must read 1. No track is offered.

``make restart_fill_cut`` runs the same simulation on a copy of the RTL
whose core copy of the fill pointer holds its value, instead of taking zero,
while the handshake is open, and must fail on ``trk_fill``. Run V8 is the
four steps of these two targets at both levels in the ``.ci/run`` from a
fresh clone of commit 43de318 that passed 16 of 16 steps. Its results are listed below; they are the same at
both levels.

======================================= ===================== =========================
Restart                                 ``make restart_fill`` ``make restart_fill_cut``
======================================= ===================== =========================
Ingress reset, pin low 24 edges, fill 5 0 of 97 not zero      30 of 97 not zero
Ingress reset, pin low 1 edge, fill 4   0 of 59 not zero      5 of 58 not zero
Core reset, pin low 8 edges, fill 5     0 of 79 not zero      0 of 79 not zero
Verdict                                 pass                  fails, as it must
======================================= ===================== =========================

In a probe at 12 lanes with the bench's bounds edited, an ingress span
that starts one edge earlier still passed on the RTL and one that starts
two edges earlier failed, so that bound leaves one edge to spare; a core
span that starts one edge before E3 failed. The simulation runs one phase
of the two clocks, and the core reset, after which the copy already holds
its reset value, does not tell the copy that holds apart from the RTL.

5 Scan shift simulation
=======================

``make scan_shift`` simulates the final netlist with the kit's cell models,
holds ``scan_en`` high, shifts a pattern through all 16 chains at 100 MHz
and compares each ``scan_out`` with the pattern after exactly the chain's
length, with one inversion a stage (the scan flop has only an inverted
output). It also reads every flop of every chain, because two neighbours
swapped would look right at the ports. ``make scan_shift_cut`` ties one
scan input of chain 5 low in a copy of the netlist and must fail on chain 5
alone.

On the final netlist of run F5a (``make signoff``, run X5) the simulation
passes all 16 chains (5,444 flops, 405 shifts) and the cut copy fails on
chain 5 alone. The simulation has no cell delays, so it checks the connection
of the chains, while shift timing is checked by the sign-off command in the
``scan_shift`` mode.

6 Checks run by the sign-off command
====================================

Gate-level simulation of the bench on the synthesized and final netlists,
equivalence, clock-domain crossings, timing in both modes and the layout
checks are run by the sign-off command in a full run. Their results are in
the run records and the README.
