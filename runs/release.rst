.. ============================================================================
.. release.rst : runs F6, X6 and X6r, release 1.0
.. ============================================================================

======================================
Runs F6, X6 and X6r: release 1.0
======================================

1 Run
=====

Release 1.0 is commit 449a75a. Its flow stages, constraints
and RTL are those of run F5a (commit 2443ff5), and the commits between them
changed only the hand-off views, the report scripts, ``make`` targets and
documents.

The commit was cloned into a new folder with an empty ``build/`` and built by
one ``make signoff`` (flow run F6, sign-off run X6) on 15 cores, with the flow
at 8 threads and the sign-off command at 6. The run took 78 minutes. The
stage times are listed below.

=============== ========== ===========
Stage           Time       Peak memory
=============== ========== ===========
Synthesis       64 s       0.2 GB
Floorplan       44 s       1.4 GB
Placement       423 s      1.6 GB
Scan stitching  23 s       0.8 GB
Clock tree      108 s      1.4 GB
Global route    129 s      2.1 GB
Detailed route  2,262 s    24.1 GB
Finish and GDS  41 s       0.7 GB
=============== ========== ===========

From synthesis to GDS took 52 minutes, and the views, their read-back, the
sign-off command and the project's scripts the remaining 26.

The final DEF and netlist of F6 are the same, byte for byte, as those of run
F5a. The three SPEF files differ only in their date lines, the GDS only in
its library and structure dates, the LEF abstract and the three Liberty
models not at all, and ``make picture`` drew the same picture
(doc/layout.png). Every figure of X6 below therefore equals that of X5.

2 Steps of make signoff
=======================

Seventeen of the 18 steps passed. The results are listed below.

=================== ====== ==================================================
Step                Result Main line
=================== ====== ==================================================
build               pass   GDS and views of F6 written
views_check         pass   all 1,452 port figures within the tolerance
views_check_cut     pass   each cut copy of the views fails its read-back
signoff             pass   SIGNOFF PASS, 27 passed
scan_shift          pass   16 chains, 5,444 flops, 405 shifts
scan_shift_cut      pass   the cut copy fails on chain 5 alone
fourstate           pass   400 core and 320 ingress samples, 0 unknown
fourstate_cut       pass   ``trk_error`` unknown in 400 samples
targets             pass   0 misses, chains of 340 or 341, SLVT 23.1%
clock_skew          ran    report only
correlation         FAIL   532 of 1,000 endpoints within 20 ps (53.2%)
stage_margins       pass   0 losses over their stage's margin
rc_fit              ran    mean absolute error C 11.7%, R 0.2%
scan_enable         pass   setup slack 8,812.0 ps, hold slack 101.4 ps
scan_enable_cut     pass   setup slack -588.0 ps with the cut budget
window_proof        pass   mutant 103 equal at the specified clocks
window_cut          pass   counterexample on mutant 112
worst_paths         ran    report only
=================== ====== ==================================================

3 Sign-off command
==================

X6 is the command's run inside ``make signoff``::

    SIGNOFF PASS stripe_splitter: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The clean checkout had no locked limits beside it, so the lock check had
nothing to compare. The record check is not applicable because ``make
signoff`` passes ``--record``. It wrote the same 17 figures to
``runs/signoff.csv`` that X5 had written.

X6r is ``signoff run signoff/stripe_splitter.toml --release -j 6 --out
build/signoff_release`` on the build folder of F6, from a checkout of the
same commit beside the locked limits::

    SIGNOFF PASS stripe_splitter: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The lock and record checks passed there. The command does not judge the
project's own correlation row in ``signoff/pending``, so the release bars
pass with it open. The reasons for the other checks that were not
applicable are those of X5 ("Runs F4 to X5: closure", section 3).

4 Before and after closure
==========================

The table compares the first full sign-off run (X1 on F1), the first ``make
signoff`` (X3 on F3) and the release run.

=============================== ============== ============== ==============
Item                            X1             X3             X6
=============================== ============== ============== ==============
Verdict                         FAIL, 9 checks FAIL, ir       PASS
Setup slack, SS                 +30.7 ps       +25.3 ps       +11.1 ps
Hold slack, FF                  -3.0 ps        +5.4 ps        +1.2 ps
Clock pin slew, TT              64.4 ps        33.7 ps        33.0 ps
Clock skew                      79.3 ps        82.4 ps        78.7 ps
Static IR drop, VDD             not measured   3.17%          1.02%
Placed cells                    62,073         63,011         61,290
Cell area                       8,130 um2      8,129 um2      7,891 um2
DRC beyond stock rules          6              0              0
Power at the workload           not measured   83.0 mW        83.0 mW
Correlation within 20 ps        33.3%          47.5%          53.2%
=============================== ============== ============== ==============

X1's cell area includes the taps (about 95 um2) and the others leave them
out. Setup slack is lower in X6 than in X1 and X3, and stays above the
specification's zero at every corner.

5 Open items and known weaknesses
=================================

The correlation target stays open, as the only row of ``signoff/pending``.
Three different attempts had missed it before the release
("Stripe splitter: flow hand-over", section 6), and a fourth on the release
netlist followed (run K1, 74.4%, not adopted). In X6 the differences between the estimate and extraction have a
mean of -13.2 ps and a standard deviation of 18.3 ps, so removing the mean
alone would bring no more than 77.2% of the endpoints within 20 ps.

Hold at FF is thin. The worst path is the link from the first to the second
stage of the fill-pointer synchronizer (``u_window.u_fill_core.stage2[0]``),
+1.2 ps at sign-off and +0.9 ps in the flow's own report. Hold read inside a
chip's flat timing can be a few picoseconds worse than in the block alone,
so the chip team should time this link flat ("Stripe splitter: integration
notes").

The DRC deck ran on 44 of the die's 216 windows, as the command draws them.
Power, the drop and the figures on the banks rest on the banks' typical-only
view and are estimates. The LEF abstract obstructs M8 over the whole die as
well as M1 to M7, since the block's M8 straps and their vias to M9 stand over
the banks, and the chip joins the block on the M9 strap pins alone
("Stripe splitter: integration notes", section 7).
