.. ============================================================================
.. design_review.rst : review findings of stripe_splitter and their coverage
.. ============================================================================

===============================
Stripe splitter: design review
===============================

1 Findings
==========

The specification was reviewed before design work by working concrete cases
through it, and the later architecture changes R1 to R5 were reviewed in the
same way. Every finding changed the design. The table gives each failing case,
its severity, the fix and the bench run, directed case (tests/cases) or flow
run that covers it.

======= ============================================ ======== ============================================ ======================================
Finding Failing case                                 Severity Fix                                          Covered by
======= ============================================ ======== ============================================ ======================================
O1      A pass-2 packet meant for group 10 arrives   serious  The packet is tagged with the fill count and config_update
        while pass-2 tracks over groups 3 to 6 are            held as the pass's pending entry until the
        still to run, and those tracks take its new           first track of the pass that starts at or
        dose and offset.                                      past the tag (C1 to C3 give the entries that
                                                              are kept now).
O2      With 12 lanes a 5-cycle track leaves 12      serious  Every track starts on an egress word         latency asserted on every track
        samples in the packer, so the next track's            boundary and a partial last word is padded   of every bench run (12 lanes)
        first word holds them and the latency reads           with zero gray levels. The latency is stated
        12 or 13.                                             exactly for the chosen ``LANES``.
O3      Four neighbours at 255 with scale 1.0 round  serious  The gray level saturates at 15 after         gray_saturation
        to 16, which wraps to 0 inside every                  rounding.
        exposed feature.
L1      A 1 ns core reset is missed by the ingress   serious  A reset request and acknowledge handshake    test=reset_core, test=reset_ingress
        domain, or the core sees a stale fill of 21           holds both ports not ready and both pointer  (each reset alone in mid-traffic,
        and takes a track while the writer restarts           copies at zero until it closes, and a short  one-cycle resets, a transfer in the
        at group 0.                                           pin reset is stretched until acknowledged.   first cycle after each)
L2      After an ingress reset alone the             serious  The handshake clears both toggles, the       test=reset_core, test=reset_ingress
        configuration toggles disagree and the core           staged entry and the request synchronizer,   (replayed in full) in flight, then
        loads the cleared staging register as a new           and configuration words wait until it        restart_phase
        entry with zero dose.                                 closes.
L3      With release 10 and fill 42 a lagging track  serious  A field ``r`` is taken only when             release_range
        carries release 8, and the writer overwrites          ``(r - target) mod 64 <= (fill - target)
        groups that tracks still read.                        mod 64``, otherwise it is refused and sets
                                                              ``trk_error``.
L4      A track from x = 8.0 with step 0.0625 passes serious  x is Q9.15 over two laps, so its group       window_lap
        column 256 and reads ring group 0 for group           compares with the 6-bit pointers, and a tap
        32 without an error, and a lane at row 31.5           outside rows 0 to 31 fails the window check.
        blends in row 0.
L5      A track at x = 16.0 behind fill 3 reads      serious  Only banks that hold a needed column are     collision
        bank 2 address 40 while group 3 is written,           read, the others load zero, and the window
        and an X from the SRAM reaches ``egr_data``           check uses the needed span.
        through a zero-weight tap.
B1      The read path (about 45,700 cells) in the    serious  The bank block moves close to the west edge, run P1: east 44.8%, channels 48.7%,
        east half reaches 73% utilization before              the write side uses the west and north       west 51.7% placement density
        scan, clock tree and repair, and 88% to               strips, track control and the address
        101% after.                                           generator the south strip.
B2      Only M6 runs east-west over the banks, and   minor    M6 is budgeted as the only crossing layer,   run F4: no overflow, 35.3% of the M6
        about 580 nets cross column D on its 1,050            and part of the west channel's read bus is   track length over the bank block
        M6 tracks.                                            routed around the bank block.                (``bank_tracks.tcl``)
R1      A second pass-3 packet is held before the    serious  A later packet of a pass is kept at the      config_update
        last group that the pending entry's first             core as its waiting entry, so it never
        track needs, so the track is never offered            stops the stream (C2).
        and the stream stops.
R2      The window is full with release 0 and fill   serious  The release field is the first group needed  release_range, window_full_empty
        32, the next track needs group 32, and                after the track, and the release pointer
        groups can be released only by that                   takes it only after the track's last bank
        track's start word, so neither side can               read.
        proceed.
R3      Pass 3 has an entry tagged 2 pending while   serious  A sticky due flag per pending entry is set   due_flag
        the other passes move the release pointer             when the release pointer reaches the tag,
        to 73 (9 after the wrap), so the tag looks            and a due entry becomes current at the next
        57 groups ahead and the entry is not                  track of its pass.
        applied at the next pass-3 track.
R4      After a core reset alone the decompressor    serious  A registered ``pix_restart`` output is high  test=reset_core (``pix_restart`` and
        keeps sending from its old position and               while the ingress domain is in reset or sees the first word after it)
        cannot tell where the new window starts.              the handshake open, and the stream restarts
                                                              at group 0, word 0.
R5      After an ingress reset alone a pending       serious  A window restart clears the entries that     test=reset_ingress (restart_phase
        entry tagged 20 in the old stream applies             are not yet current and the staged packet,   replayed after the reset)
        to a track of the new stream at group 20.             and the packets of stream rule 3 are sent
                                                              again.
======= ============================================ ======== ============================================ ======================================

2 Findings on the 16-lane derivative
====================================

The plan of the derivative ``stripe_splitter_16`` (section 7.6 and section 8
of the specification) was reviewed once in the same way, and the plan was
changed where a finding held. The table gives each finding with the run that
covers it. Runs L1 to LX3 are recorded in "Runs L1 to LX3: 16-lane
derivative".

======= ============================================ ======== ============================================ ======================================
Finding Failing case                                 Severity Fix                                          Covered by
======= ============================================ ======== ============================================ ======================================
D1      ``make signoff`` built only the 12-lane      serious  ``make signoff`` builds and signs off both   CI (both levels' bench, coverage,
        block, so from a clean checkout the                   levels in turn, and CI runs both levels'     mutants, four-state, placement and
        derivative had no database and could not be           checks, their flows side by side.            ``--early`` checks); the derivative's
        signed off.                                                                                        ``make signoff`` steps (runs LF1, LF2)
D2      At 16 lanes the first egress word fills in   serious  The latency stays exactly 12 core cycles,    the locked bench at 16 lanes, which
        one cycle, so the RTL could give a latency            held in the RTL if needed. The RTL gives 12  asserts 12 on every track of every
        of 11 and the sequencer's timing would                with no change.                              run (run L1: ``track_latency`` 12)
        differ between the blocks.
D3      The rotator nets grow by about 14% in        serious  The placement, tree and global-route         ``make stage_margins`` and
        length and 33% in lane loads, so margins set          margins are measured on the derivative's     ``make correlation`` on the
        on the 12-lane runs can be smaller than the           first full pass and kept in its settings,    derivative's first full passes (LF1, LF2)
        slack that the derivative loses.                      and its RC fit is checked against its own
                                                              extraction.
D4      The core of 185.76 by 123.12 um would sit at minor    The core starts at 187.92 by 125.28 um       utilization on the first full pass
        53.1% with the 12-lane growth of 1.159.               (51.5%) and is derived again from the first  (``make check_final``: 50.3% LF1, 49.9% LF2)
                                                              full pass.
D5      A 4,088-beam track ends mid-word at 16       minor    None: a track's length is given in cycles,   every ``_16`` case (``egr_start`` and
        lanes.                                                so at 16 lanes every cycle fills exactly     word counts compared)
                                                              one word and no track ends mid-word.
D6      The units outside the read path do not grow  minor    The read-path share is corrected, and the    per-region density at placement
        with the lane count, so the read path is              east part takes the extra area.              (run L3)
        more of the derivative than the 90% assumed.
D7      With the lanes in lane order in 16 bands,    serious  A lane stays compact, no more than about     comparison at global route, runs L6
        each lane of about 280 um2 is stretched               3:1. The arrangement is chosen on the fixed  and L7; release pass LF3 and sign-off
        into a 7.8 by 80 um band: routed wire rose            outline by global-route wire, setup and the  run LX4
        by 21%, detailed route lost 19.6 ps, and              port registers' spread: the lanes are
        lane 13's port registers spread core_clk's            placed freely (specification, section 7.6).
        port skew to 56.1 ps against 50.
D8      The flow's hold repair read the track word   serious  The flow reads its constraints between two   release pass LF3: the flow's final
        inputs at +5.2 ps at FF while the sign-off            readings of the parasitics, as the command   port hold against sign-off run LX4
        command read -9.2 ps (run LX3): the flow              does, and each hold repair picks the
        picked the port budgets' reference pin                reference pin again on its own parasitics.
        before any parasitics were read.
======= ============================================ ======== ============================================ ======================================

3 Findings on release 1.5
=========================

These findings concern release 1.5: sequences that the stream and track
rules allow but that stopped the block or gave a track the wrong entry, and
reset and set-up statements that the block did not meet. Every finding
changed the RTL, the flow or a check. The table gives each finding with the test that
failed on release 1.5 and passes now.

======= ============================================ ======== ============================================ ======================================
Finding Failing case                                 Severity Fix                                          Covered by
======= ============================================ ======== ============================================ ======================================
C1      A pass-3 packet tagged 68 arrives while the  serious  The ingress domain marks a packet of the     due_flag
        pass's due entry is tagged 4. The equal               same group as the previous one of its pass,
        6-bit tags make the new packet replace the            and only such a packet replaces an entry.
        due entry, so a track at group 61 runs
        with it.
C2      A second pass-3 packet with no pass-3 track  serious  Each pass keeps a waiting entry after the    config_update
        to follow holds the crossing register, and            pending one, so a packet is taken at once,
        the pass-0 packet and every pixel word                and the waiting entry replaces the pending
        behind it wait until a reset.                         one when the release pointer reaches its
                                                              tag.
C3      A waiting pass-0 packet holds a pass-2       serious  As C2. A track that starts at or past the    config_update
        packet and groups 5 to 8 in the port, while           waiting entry's tag takes it directly.
        the sequencer offers a pass-1 track that
        needs group 5 first.
C4      ``trk_ready`` and ``pix_ready`` were high    serious  Each ready output is gated by its domain's   test=reset_core, test=reset_ingress
        from the second to the third edge after the           synchronized reset, so it is low from the    (ready low from the second edge)
        reset pin fell, and a word taken at the               second edge on.
        third was lost in the reset.
C5      ``egr_data`` kept the word loaded at the     minor    The egress data register loads zero while    every bench run (``egr_data`` zero
        edge where the core reset took effect while           the reset is active.                         while ``egr_valid`` is low)
        ``egr_valid`` was low.
C6      The set-up named ``ICGx2`` as the clock      minor    The set-up names ``ICGx1`` of RVT, which     synthesis, which stops unless every
        gate, while the RTL instantiates ``ICGx1``            the RTL instantiates, and the binding step   clock gate is the set-up's cell
        and the binding step never ran.                       is gone.
C7      The placement check passed utilization       minor    The check holds utilization within one       ``make check_floorplan``
        from 46% to 58% against a 52% target.                 point of 52% (specification, section 7.1).
======= ============================================ ======== ============================================ ======================================
