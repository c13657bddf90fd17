.. ============================================================================
.. release_1_2.rst : runs Q1 to X10, release 1.2 candidate
.. ============================================================================

==========================================
Runs Q1 to X10: release 1.2 candidate
==========================================

1 Runs
======

The candidate is commit abdbd9c. It keeps the RTL of commit 1832f7c and
changes two things in the flow: the technology of every database keeps the
kit's layer and via RC, and the tree stage trims the delay chain ahead of
``core_clk``'s free-register tree. It is **not** release 1.2: its run F10 was
built in release 1.1's build folder by ``make`` (every stage from the
floorplan on ran again, because their scripts changed), not from a clean
checkout into an empty ``build/``, and no clean-checkout run was made.
Its open items are taken up in "Runs Q2 to X12: release 1.2", which
records the release.

==== =========== ==========================================================================
Run  Commit      What
==== =========== ==========================================================================
Q1   c0d1df8     F8's final database extracted again with the kit's cut resistance, and
                 the flow's reports timed on that extraction
F9   uncommitted F8's build folder, every stage again with the kit's RC kept in the
                 technology (the extraction change of abdbd9c alone)
T5   uncommitted F9's placement, the tree and global route with the delay-chain trim
F10  abdbd9c     F9's build folder with the trim, from the tree to GDS and the views
X10  abdbd9c     ``make signoff`` on F10, beside the locked limits
==== =========== ==========================================================================

2 The flow's extraction took its cut resistance from the estimate
=================================================================

``set_layer_rc`` without ``-corner`` writes the value into the technology as
well as into the estimate. ``setup_parasitics`` gave the estimate's fit that
way, every stage wrote its database with it, and OpenRCX in the ECO's
extraction and in finish read the cut resistance from the technology. F8's
final database held the fit on 12 of 17 layers and cuts (``make kit_rc`` on
it: V1 17.80, V2 7.48, V3 10.82, V4 18.79, V5 14.87, V6 8.60 ohm, against the
kit's 17.2, 17.2, 17.2, 11.8, 11.8 and 8.2 ohm).

Run Q1 extracted F8's final database three times. With the kit's cut
resistance set, the SPEF equals the sign-off command's ``parasitics/SS.spef``
byte for byte below the header. With the wire layers' resistance and
capacitance in the technology doubled as well, the SPEF is unchanged: OpenRCX
takes wire RC from the kit's extraction rules, so only the cut resistance
leaked. ``flow/report/worst_paths.tcl`` on the Q1 extraction reads the worst
setup paths at SS at +15.5 ps (``u_track.start_x[17]``) and +19.6 ps
(``start_x[16]``) and the worst hold path at FF at +5.0 ps, as the command
read them in X8. Release 1.1's record said that the cause of the 16.9 ps
between the flow's +32.4 ps and the command's +15.5 ps was not found; this
is the cause, and that record now says so.

The fix: ``setup_parasitics`` sets the kit's values (its RC script, and the
extraction rules' values for M8 and M9) into the technology and gives the
fit to each timing corner with ``-corner``; ``check_kit_rc`` stops every
session that extracts unless the technology holds the kit's resistance on
all 17 layers and cuts. F9 shows that the change leaves the estimates alone:
its placement netlist equals F7's byte for byte, and its global route ended
at the same +8.3 ps as F8. ``make kit_rc`` passed on F9's and F10's final
databases and failed on F8's; ``make kit_rc_cut`` fails as it must (X10).

3 Hold buffers on the worst setup paths
=======================================

In X8 both worst setup paths ended in a hold buffer at the D pin
(``hold9212`` and ``hold9217``, HB4xp67, 104.6 and 109.2 ps at SS, 41.8 ps
at FF). Global route put them there; the tree stage had not. The short paths
that needed them run from ``u_track.s0_word[24]`` and ``[26]``, on the gated
``u_track.s0_clk`` branch, through three cells into ``start_x``, on the
free-register tree ``core_clk_regs``. At FF in X8 the launch clock arrived
at 196.2 ps and the capture clock at 264.4 ps, 68 ps later, and the data
path was 77 ps long, so without the buffer the path missed the 10 ps margin
by 13 ps. The one-corner and the two-corner sessions read the same figures,
so the flow's corner set-up is not the cause, and ``scan_en`` does not enter
these paths. The constraint is right.

The cause is the tree. By the tree stage's own estimate the free registers
of ``core_clk`` were clocked 50 ps (SS) and 33 ps (FF) after the gated ones
on average (regs 365.7 ps against 299 to 329 ps at SS), because the tree
builder put six delay buffers ahead of ``core_clk_regs``. The capture leaves
of ``start_x`` sit at the far end of a 4.1 kohm level net, which routing made
18 ps later again. These endpoints needed more than 100 ps of delay at SS
because the only cell that repair could use gives 2.5 times its FF delay at
SS: 13 ps of hold at FF came as 105 ps of setup at SS.

The tree stage now takes buffers off that chain ("Stripe splitter: flow hand-over",
section 3). In F10 two of six came off, and the free registers sit at
-5.7 ps (SS) and +3.6 ps (FF) from the gated ones. Trial T5 and F10: global
route +25.9 ps (F8: +8.3 ps), with 183 hold buffers added there (F8: 208) and
1,597 in all (F8: 1,663); ``start_x[16]`` and ``[17]`` have no hold buffer.
Delay cells are still on ``start_x`` bits 5, 7, 9, 15, 20 and 21 in both F8
and F10; none is on a path of the worst twenty at SS in X10.
``flow/report/worst_paths.tcl`` now names the delay cells on each path.

4 Correlation against the extraction that sign-off times
========================================================

On F8's netlist against the Q1 extraction (the command's parasitics) the
correlation is 64.8% (648 of 1,000, mean -12.1 ps, std 17.7 ps, p95 28.0 ps),
against 57.8% in X8 against the flow's own extraction. On F10 (X10) it is
64.7%: 647 of 1,000, mean -10.3 ps, std 17.3 ps, p95 28.2 ps.

========================== ============ ============ ============
Class                      Q1 (F8)      X10 (F10)    X8 (F8)
========================== ============ ============ ============
All                        648 (-12.1)  647 (-10.3)  578 (-15.0)
Rotator and selector       271/368      269/411      261/363
                           (+0.7)       (-0.5)       (-2.3)
Local                      373/627      375/584      316/632
                           (-19.5)      (-17.1)      (-22.2)
Other                      4/5 (-19.0)  3/5 (-14.7)  1/5 (-23.7)
========================== ============ ============ ============

By term on Q1 (means over the 1,000 endpoints): clock -1.3, short nets
-8.0, moved -0.1, plain -1.8, check +1.5, path -2.4 ps; the short-net term
is the largest at 478 endpoints (mean -11.5 ps there). The report gives the
standard deviation by class (local 10.9 ps, rotator and selector 19.8 ps on
Q1) but not by term, so the spread of each term is not yet given. The
estimate was not fitted again against the corrected extraction, no finer
gcell grid was tried, and the global-route margins (setup 25 ps, hold 10 ps)
and the ECO's setup floor (20 ps) were not derived again; they stay as in
release 1.1. With the ECO's extraction now equal to the command's, the ECO's
worst setup (+40.8 ps) equals the command's (+40.8 ps, X10), so the floor no
longer has to cover an extraction difference.

5 Results of X10
================

X10 (``make signoff`` on F10, commit abdbd9c, beside the locked limits):
SIGNOFF PASS with 28 checks passed, the lock included; 21 of 22 steps of
``make signoff`` passed, and the correlation failed at 64.7%. Figures against
X8 are below; the flow's final figure is the ECO stage's, timed on its own
extraction.

=================================== ======================== ========================
Item                                X8 (release 1.1, F8)     X10 (candidate, F10)
=================================== ======================== ========================
Setup at SS, TT, FF                 +15.5, +210.1, +289.3 ps +40.8, +211.4, +289.8 ps
Hold at SS, TT, FF                  +12.6, +11.5, +5.0 ps    +12.0, +7.0, +2.5 ps
Flow's final setup against command  +32.4 against +15.5 ps   +40.8 against +40.8 ps
Worst setup endpoint                ``u_track.start_x[17]``, ``u_address`` accumulator
                                    through ``hold9212``     ``accumulator_x[23]``, no
                                                             delay cell
Placed cells, cell area             61,109, 7,865.8 um2      61,020, 7,856.4 um2
SLVT share                          23.1%                    23.1%
Power (estimate)                    83.0 mW                  83.0 mW
DRC beyond stock rules              0 (44 of 216 windows)    0 (44 of 216 windows)
Static IR drop                      1.21%                    1.19% (8.3 mV)
Clock pin slew at TT                52.5 ps                  56.7 ps (limit 60)
Correlation                         57.8%                    64.7%
FF hold correlation within 20 ps    1000 of 1000             994 of 1000 (largest
                                                             optimism 24.6 ps)
=================================== ======================== ========================

6 Open
======

- No clean-checkout ``make signoff`` of the candidate was made, so release
  1.2 is not cut; F10 ran in a build folder whose every stage had been rebuilt
  by ``make`` from the committed scripts.
- The correlation misses 95% (64.7%, X10; best 64.8% on F8's netlist, Q1).
  The local paths read 17.1 ps pessimistic on average, mostly the short-net
  term; the standard deviation of each term is not reported yet, the fit was
  not redone against the kit's extraction, and the finer gcell grid was not
  tried.
- The global-route margins and the ECO's setup floor were not derived again.
- FF hold is thin: +2.5 ps at ``scan_in[15]`` into a scan input, where X8
  had +5.0 ps. The clock pin slew at TT rose to 56.7 ps against 60 ps.
- Six FF hold endpoints of the worst 1,000 read more than 20 ps better in
  the estimate than in extraction (largest 24.6 ps).
- Delay cells remain on ``start_x`` bits 5, 7, 9, 15, 20 and 21; their
  cause was not traced.
