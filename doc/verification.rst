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
``test=reset_core``                              core reset alone in mid-traffic, with a transfer
                                                 in the first cycle after it ends
``test=reset_ingress``                           ingress reset alone in mid-traffic, likewise
``test=config_update``                           configuration updates during tracks of the same
                                                 pass, and the stream-rule limit
``test=window_full_empty``                       window full with the writer stalled, and empty
``test=limits``                                  step and angle limits and their clamping
``test=gray_saturation``                         gray levels that round to 16 or more
``test=release_range``                           release fields in and out of range
``test=window_lap``                              reads past the fill point or outside rows 0 to 31
``test=collision``                               reads of the group that is being written
``test=due_flag``                                pending entries across the release wrap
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
that parameters switch off. No exclusion is used.

Two control mutants survive. Neither changes an output in any cycle, as the
arguments below show, but the proof in the sign-off command did not finish
for either, so both are listed as survivors.

* Mutant 92 sets the reset value of ``track_release_valid`` in the address
  generator to 1. The register is read only together with ``track_valid``,
  which the same reset clears and which rises again only at a track start.
  That start loads ``track_release_valid`` on the same edge, so the reset
  value is never read.
* Mutant 103 lets ``fill_gray`` in the window synchronizer follow the cleared
  fill pointer before the core has acknowledged an ingress restart. The
  difference exists only between the first ingress reset edge and the edge
  after the core acknowledge. ``in_request`` changes one edge before the
  first differing ``fill_gray`` and crosses through an identical
  synchronizer, so the core holds its fill copy at zero before the
  differing value can arrive, and the copy follows the crossing again only
  after both versions agree.

A lockstep simulation of both mutants against the RTL (72 runs of 300,000
core cycles with random inputs, ingress periods of 0.5 ns to 3.1 ns, 10,215
ingress resets alone and 6,987 core resets alone) showed no difference at
any port, while a control mutant that is visible differed in all 72 runs.
This simulation is not part of the project.

3 Four-state reset simulation
=============================

``make fourstate`` simulates the RTL in Icarus Verilog with every input
other than the clocks and resets unknown, asserts both resets, releases
them and then samples every control output (``pix_ready``, ``pix_restart``,
``trk_ready``, ``trk_error``, ``trk_fill``, ``egr_valid``, ``egr_start``) on
each falling edge of its clock for 400 core cycles. None may be unknown, and
``egr_data`` must be known while ``egr_valid`` is low. The run passes with 0
unknown samples. ``make fourstate_cut`` repeats it on a copy of the RTL whose
``trk_error`` register has lost its reset and must fail, and does.

Icarus takes the else branch of an ``if`` whose condition is unknown, so an
unknown value that reaches a control register only through such a condition
can be missed.

4 Scan shift simulation
=======================

``make scan_shift`` simulates the final netlist with the kit's cell models,
holds ``scan_en`` high, shifts a pattern through all 16 chains at 100 MHz
and compares each ``scan_out`` with the pattern after exactly the chain's
length, with one inversion a stage (the scan flop has only an inverted
output). It also reads every flop of every chain, because two neighbours
swapped would look right at the ports. ``make scan_shift_cut`` ties one
scan input of chain 5 low in a copy of the netlist and must fail on chain 5
alone.

On the stitched netlist of run C2 the simulation passes all 16 chains
(5,444 flops, 405 shifts) and the cut copy fails on chain 5. The simulation
has no cell delays, so it checks the connection of the chains, while shift
timing is checked by the sign-off command in the ``scan_shift`` mode.

5 Checks run by the sign-off command
====================================

Gate-level simulation of the bench on the synthesized and final netlists,
equivalence, clock-domain crossings, timing in both modes and the layout
checks are run by the sign-off command in a full run. Their results are in
the run records and the README.
