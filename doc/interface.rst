.. ============================================================================
.. interface.rst : ports, fields and ordering rules of stripe_splitter
.. ============================================================================

=====================================
Stripe splitter: interface definition
=====================================

1 Ports
=======

The block has two clock domains and one scan interface. Every output is driven
from a register. The sizing parameter ``LANES`` (12 to 16) sets the number of
interpolation lanes, and its default is the define ``SPLITTER_LANES``, which is
12 when it is not set. The level ``stripe_splitter`` is built with 12 lanes, the
value nearest the planned size at first synthesis, and the level
``stripe_splitter_16`` with 16 (``SPLITTER_LANES=16``). Both levels have the
same ports, and where a figure depends on the lane count it is given for 12
and for 16 lanes. The table lists every port.

=============== === ===== ============ ===== ============================================
Port            Dir Width Clock        Edge  Use
=============== === ===== ============ ===== ============================================
``in_clk``      in  1                  west  ingress clock, 800 MHz
``in_rst_n``    in  1     (async)      west  ingress reset, active low
``pix_valid``   in  1     ``in_clk``   west  ingress word valid
``pix_ready``   out 1     ``in_clk``   west  ingress word ready
``pix_tag``     in  2     ``in_clk``   west  word kind (section 3)
``pix_data``    in  128   ``in_clk``   west  16 pixels or one configuration packet
``pix_restart`` out 1     ``in_clk``   west  window restart in progress (section 6)
``core_clk``    in  1                  south core clock, 1.0 GHz
``core_rst_n``  in  1     (async)      south core reset, active low
``trk_valid``   in  1     ``core_clk`` south track-start valid
``trk_ready``   out 1     ``core_clk`` south track-start ready
``trk_word``    in  48    ``core_clk`` south track-start word (section 4)
``trk_fill``    out 6     ``core_clk`` south fill pointer as seen by the core
``trk_error``   out 1     ``core_clk`` south sticky error flag (section 5.4)
``egr_valid``   out 1     ``core_clk`` east  egress word valid
``egr_start``   out 1     ``core_clk`` east  first egress word of a track
``egr_data``    out 64    ``core_clk`` east  16 gray levels of 4 bits
``scan_en``     in  1                  south scan shift enable and clock-gate test enable
``scan_in``     in  16                 south scan chain inputs
``scan_out``    out 16                 south scan chain outputs
=============== === ===== ============ ===== ============================================

A transfer takes place on a rising clock edge at which both valid and ready are
high. ``pix_ready`` and ``trk_ready`` come from registers gated by their
domain's synchronized reset (section 6), and never depend on the word offered
in the same cycle. There is no back-pressure on egress.
``pix_ready`` falls at most two words after the writer has to stop, because the
window is full or a configuration packet must wait (section 3.4), and the
words taken meanwhile are kept. A packet that follows another waits at most
five ``in_clk`` cycles while the first crosses to the core, at the nominal
clocks. ``egr_data`` is zero while ``egr_valid`` is low.

In the RTL the scan outputs are tied low and ``scan_en`` and ``scan_in`` are
unused. Scan chains are stitched after placement.

2 Window
========

2.1 Geometry
------------

The window is 256 columns (x) by 32 rows (y) of 8-bit dose pixels, and is a
ring over x. A column group is 8 columns by 32 rows. Group numbers are 6 bits
wide and count two laps of the 32 groups in the window, so group ``g`` occupies
ring group ``g mod 32``, which holds columns ``8*(g mod 32)`` to
``8*(g mod 32) + 7``.

2.2 Bank mapping
----------------

A bank word holds one block of 4 columns by 2 rows. The window is stored in
eight banks of 128 words with the following mapping, where ``x`` is the ring
column (0 to 255) and ``y`` the row (0 to 31).

==================== ===============================================
Quantity             Formula
==================== ===============================================
Block column         ``bc = x >> 2`` (0 to 63)
Block row            ``br = y >> 1`` (0 to 15)
Bank                 ``(bc + 4*br) mod 8``
Address in bank      ``{br[3:0], bc[5:3]}``
Pixel in bank word   bits ``[8*(4*(y mod 2) + (x mod 4)) +: 8]``
==================== ===============================================

Any four adjacent block columns by two adjacent block rows fall in eight
different banks, so one read of all banks returns an area of 16 columns by 4
rows.

2.3 Pointers
------------

The fill pointer counts complete column groups modulo 64. The release pointer
names the first group that a track may still read. The groups from release up
to, but not including, fill are filled. The window is full when
``(fill - release) mod 64 = 32``, and the writer then stops until the release
pointer moves. ``trk_fill`` shows the core's synchronized copy of the fill
pointer.

3 Ingress stream
================

3.1 Word kinds
--------------

``pix_tag`` gives the kind of each ingress word.

=========== ==================== =================================
``pix_tag`` Kind                 Action
=========== ==================== =================================
0           pixel word           written to the window
1           configuration packet staged for the core (section 3.3)
2, 3        reserved             accepted and dropped anywhere in the stream, also
                                 between the words of a group, and not counted as
                                 words of a group
=========== ==================== =================================

3.2 Pixel words
---------------

A column group is sent as 16 pixel words, word ``w`` = 0 to 15 in order. Word
``w`` of group ``g`` holds block row ``w`` of the two block columns of the
group. The lower half (``pix_data[63:0]``) is block column ``2*(g mod 32)`` and
the upper half block column ``2*(g mod 32) + 1``, each laid out as a bank word.
The pixel in column ``x`` and row ``y`` of the window is therefore carried in
word ``y >> 1`` of group ``x >> 3``, half ``(x >> 2) mod 2``, byte
``4*(y mod 2) + (x mod 4)`` of that half.

The two halves of a word land in two different banks at the same address, and
are written in one ``in_clk`` cycle. The fill pointer advances when word 15 of
a group has been written.

3.3 Configuration packets
-------------------------

A configuration packet is one word. Its fields are listed below. Reserved bits
are ignored.

============== ========= ===============================================
Bits           Field     Meaning
============== ========= ===============================================
``[1:0]``      pass      pass number, 0 to 3
``[7:2]``      reserved
``[23:8]``     step_x    beam step along x, unsigned Q1.15 pixels
``[39:24]``    step_y    beam step along y, signed Q0.15 pixels
``[63:40]``    offset_x  pass offset along x, unsigned Q9.15 pixels
``[87:64]``    offset_y  pass offset along y, unsigned Q9.15 pixels
``[95:88]``    scale     dose scale, unsigned Q1.7
``[127:96]``   reserved
============== ========= ===============================================

The steps are clamped when the packet is taken, so that the read area of one
cycle always holds every tap (section 5.2). With ``N = LANES - 1``:

* ``step_x`` above ``floor(11 * 32768 / N)`` is replaced by that value (24029
  for 16 lanes, 32768 for 12).
* ``step_y`` above ``floor(32767 / N)`` or below its negative is replaced by
  the nearer bound (2184 for 16 lanes, 2978 for 12).

A packet is tagged with the ingress fill pointer at the moment it is taken,
which is the number of the group that the next pixel word belongs to. The tag
marks the packet's place in the stream, and the packet applies from the first
track of its pass that starts in that group or later, and to every later track
of that pass (section 5.3).

3.4 Stream rules
----------------

The decompressor must keep to these rules. The block does not check them.

1. Groups are sent in order, starting at group 0 after a window restart, and
   each group is sent whole, as words 0 to 15.
2. A pass holds at most two packets from different groups that are not yet
   current (section 5.3). A third may be sent only once a track of the pass
   has made one of them current or the release pointer has reached the tag of
   the later one, which holds when it is sent at least 33 groups after that
   one. A packet sent earlier waits at the core, and the next packet of any
   pass waits in the ingress port with ``pix_ready`` low.
3. After ``pix_restart`` has been high, the stream starts again at group 0,
   word 0. Every packet whose pass had taken no track at or past its tag before
   the restart is sent again, before the group at which it applies. A packet
   whose entry is already current may be sent again without effect.
4. A configuration packet reaches the core within the group at its tag, so it
   must be sent before the first word of that group, never inside a group.

4 Track-start word
==================

The sequencer starts one track with each ``trk_word`` transfer. The fields are
listed below.

============== ========= ===============================================
Bits           Field     Meaning
============== ========= ===============================================
``[1:0]``      pass      pass number, 0 to 3
``[7:2]``      release   first group needed after this track
``[15:8]``     length    track length in cycles, minus one (1 to 256 cycles)
``[33:16]``    origin_x  track origin along x, unsigned Q9.9 pixels
``[47:34]``    origin_y  track origin along y, unsigned Q5.9 pixels
============== ========= ===============================================

The start group of a track is ``origin_x[17:12]``. It is used only to decide
which configuration entry the track uses. The sequencer must keep every release
field at or below the start group and the first needed group of each later
track, because a start group behind the release pointer compares as far ahead
of it.

With ``trk_valid`` held high, a track of two or more cycles is followed by the
next with no idle cycle. A track of one cycle is followed by one idle cycle.
``trk_ready`` is high while no track runs, and low for max(L, 2) - 1 cycles
after a track of L cycles is taken, apart from resets and restarts.

5 Track processing
==================

5.1 Beam positions
------------------

All coordinates are unsigned Q9.15 pixels in 24 bits and wrap modulo 2^24.
For a track with configuration entry ``E`` (section 5.3), the position of lane
``i`` (0 to ``LANES - 1``) in cycle ``k`` of the track (0 to the length
field, so length + 1 cycles) is

* ``x = E.offset_x + (origin_x << 6) + i * E.step_x + k * LANES * E.step_x``
* ``y = E.offset_y + (origin_y << 6) + i * sy + k * LANES * sy``

where ``sy`` is ``E.step_y`` sign-extended to 24 bits. Integer bits
``x[23:15]`` give the column over two laps, ``x[22:15]`` the ring column, and
``x[23:18]`` its group. The fractions are ``fx = x[14:10]`` and
``fy = y[14:10]``.

5.2 Window check
----------------

Each cycle of a track is checked against the window. The needed columns run
from ``floor(x)`` of lane 0 to ``floor(x) + 1`` of lane ``LANES - 1``, and the
needed rows from ``floor(y)`` to ``floor(y) + 1`` of the lane with the lower
and the higher ``y`` (lane 0 and lane ``LANES - 1``). The cycle passes when

* the restart handshake (section 6) is closed,
* the groups of the first and the last needed column, ``g``, both satisfy
  ``(g - release) mod 64 < (fill - release) mod 64``, and
* ``y[23:15]`` of lane 0 and of lane ``LANES - 1`` are both at most 30.

The pointers are the core's copies as they stand when the cycle's bank
addresses are formed. A passing cycle reads only the banks that hold a needed
column. A failing cycle reads no bank, all its samples are 0, and it sets
``trk_error`` unless the restart handshake is open.

5.3 Pass table and configuration
--------------------------------

The core holds, for each pass, a current entry and up to two entries that are
not yet current, the pending entry with its tag and a due flag, and after it
the waiting entry with its tag. They come from packets of two different
groups, in stream order. Every packet is taken by the core at once, apart
from a third one that stream rule 2 does not allow (section 3.4).

* A packet of the same group as the previous packet of its pass replaces the
  newer of the two entries, or becomes the pending entry if the pass has
  neither. The ingress domain marks such a packet when no pixel word was taken
  since that previous packet, because a 6-bit tag cannot tell a group from the
  one 64 groups later.
* A packet whose tag the release pointer has reached becomes the pending entry
  with its due flag set, and the pass's other entries that are not yet current
  are dropped, because no later track of the pass can start before its tag.
* Any other packet becomes the pending entry if the pass has none, and the
  waiting entry otherwise.

The due flag records that the release pointer has reached the tag, after which
the 6-bit tag can no longer be compared with group numbers. The pointer can
pass a tag while its packet crosses to the core, so it counts as having
reached tag ``t`` at the take if ``(t - release) mod 64`` is 0 or greater
than 32. When the pointer moves from ``a`` to ``b``, it reaches ``t`` if
``(t - a) mod 64 <= (b - a) mod 64``. A replacement keeps a due flag that is
already set. When the pointer reaches the
waiting entry's tag, the waiting entry replaces the pending entry, with its
due flag set.

At the start of a track of pass ``p`` with start group ``s``, ``release`` being
the release pointer (not the target) one cycle after ``trk_word`` is taken:

* the waiting entry becomes current if ``(s - release) mod 64`` is at least
  its ``(tag - release) mod 64``, and both entries are dropped;
* else the pending entry becomes current if its due flag is set or
  ``(s - release) mod 64`` is at least its ``(tag - release) mod 64``, and the
  waiting entry becomes the pending entry with its due flag clear.

The track then uses the current entry. So a packet applies from the first
track of its pass that starts in its group or later, and to every later track
of that pass. A track that starts at or past a packet's tag before the group at
that tag is complete may use either entry. Every parameter of a track is
sampled when it starts, so an update never changes a running track.

A core reset sets every current entry to zero (steps, offsets and scale 0) and
clears the other entries. A window restart clears the entries that are not
yet current and the packet staged for the core, and keeps the current
entries.

5.4 Release and errors
----------------------

The core keeps a release target, which is the release field of the last
accepted track. A track's release field ``r`` is accepted when
``(r - target) mod 64 <= (fill - target) mod 64``, with the core's fill
pointer as it stands one cycle after ``trk_word`` is taken. The target then becomes
``r``, and the release pointer takes the value ``r`` once the track's last
cycle has read the banks, so the writer cannot overwrite a group that the track
is still reading. A field out of range is not taken, leaves the target and the
pointer as they are, and sets ``trk_error``. The track itself still runs.

``trk_error`` is set by a failing window check (section 5.2) or a release field
out of range, and stays set until a core reset.

5.5 Samples and gray levels
---------------------------

Each lane reads the 2x2 neighbourhood of its position from the window ring,
``p00 = P(cx, cy)``, ``p10 = P(cx + 1, cy)``, ``p01 = P(cx, cy + 1)`` and
``p11 = P(cx + 1, cy + 1)``, where ``cx = x[22:15]``, ``cy = y[19:15]`` and
``cx + 1`` wraps modulo 256. The gray level is computed as follows.

=============== ===================================================
Step            Formula
=============== ===================================================
Horizontal      ``h0 = p00*(32 - fx) + p10*fx``, ``h1 = p01*(32 - fx) + p11*fx``
Vertical        ``v = h0*(32 - fy) + h1*fy``
Dose scale      ``d = v * scale``
Rounding        ``gray = min(15, (d + 2^20) >> 21)``
=============== ===================================================

A gray level saturates at 15, so a full-dose pixel never wraps to zero.

5.6 Egress
----------

Every track starts on an egress word boundary. The samples of a track are
numbered ``n = k * LANES + i`` for lane ``i`` in cycle ``k``, and sample ``n``
goes to nibble ``j = n mod 16`` of word ``floor(n / 16)`` of the track, at
``egr_data[4*j+3 : 4*j]``. Nibbles of the last word beyond the track's last
sample hold zero gray levels. ``egr_start`` is high with the first word of
each track.

The latency from the edge that takes ``trk_word`` to the edge that loads the
first egress word of that track is 12 core cycles for every lane count from 12
to 16, against a limit of 15. The figure is fixed and does not depend on
earlier tracks.

With 16 lanes a cycle fills exactly one word, so lane ``i`` of cycle ``k`` is
nibble ``i`` of word ``k``, and word ``k`` is loaded ``k`` cycles after the
first. With 12 lanes a word is loaded as soon as its 16 samples are complete,
so the first word holds cycle 0 and, in a track of two or more cycles, lanes 0
to 3 of cycle 1. ``egr_valid`` is then low in one cycle of every four during a
long track. At both lane counts every word of a track of ``L`` cycles is
loaded within the ``L`` cycles that begin with its first word, so the words of
consecutive tracks never meet. The figures that depend on the lane count are
listed below, for a track of ``L`` cycles.

============================= ============================== =============================
Figure                        12 lanes                       16 lanes
============================= ============================== =============================
Sample bits per core cycle    48                             64
Words per track               ``ceil(3*L / 4)``              ``L``
Words per core cycle          0.75 on average                1
Zero nibbles in the last word ``(4*L) mod 16``               0
Words per 4,096-beam row      258 (two tracks of 171 cycles) 256 (one track of 256 cycles)
============================= ============================== =============================

6 Resets and window restart
===========================

Each reset pin is synchronized in its own domain by two flip-flops and used as
a synchronous reset. A pin reset is seen when the pin is low at a rising edge
of its clock; a shorter pulse may be missed. With the pin low first at edge
E1, the domain is in reset from the second rising edge (E2) until the second
rising edge after the pin rises. Its port is not ready from E2 on, since
``pix_ready`` or ``trk_ready`` is gated by the synchronized reset. The
registers take their reset values at the edge after E2, so ``pix_restart``,
``trk_fill``, ``trk_error``, ``egr_valid``, ``egr_start`` and ``egr_data``
show them from E3 on.

A reset of either domain restarts the window through a request and acknowledge
handshake. The domain in reset raises a request, which it holds until the
other domain has acknowledged it. A reset while a handshake is open may
restart the window again after that handshake closes, and a transfer taken in
between is treated as one taken before the second reset. While the handshake
is open, both domains

* hold their port not ready,
* hold their copy of the other domain's pointer at zero and ignore its
  synchronizer,
* clear the configuration toggles, the staged packet and the entries that are
  not yet current.

``pix_restart`` is high from E3 of an ingress reset, and while the ingress
domain sees the handshake open. Every word accepted up to and including the
edge at which it rises is discarded, whether or not it was written. Both
pointers and the release target restart at zero. ``pix_ready`` rises once the
handshake has closed. Tracks in flight run to their end, and ``trk_ready``
rises after the handshake has closed and L + 3 core cycles after the edge that
took the last of them, L being its length in cycles. The decompressor then
starts again at group 0, word 0.

================ ============================================= ==================================================
Event            Ingress domain                                Core domain
================ ============================================= ==================================================
``in_rst_n``     The writer, decoder and port are cleared,     Tracks in flight run to their end with zero
alone            ``pix_restart`` is high and fill is 0.        samples and no error. Entries that are not
                                                               yet current are cleared, and current entries
                                                               and ``trk_error`` are kept.
``core_rst_n``   The port stops, the staged packet is          The pipeline, pass table, release and
alone            dropped, fill is 0 and ``pix_restart`` is     ``trk_error`` are cleared, and ``egr_valid`` is
                 high.                                         low.
================ ============================================= ==================================================

7 Ordering where requests meet
==============================

The table lists every place where two requests can meet on one address or
resource, and the outcome.

========================================== ====================================================================
Meeting                                    Outcome
========================================== ====================================================================
SRAM read and write of one word            Cannot occur. The writer writes only group ``fill``, and a passing
                                           cycle reads only filled groups. A failing cycle reads nothing.
Configuration update and a track of the    The track samples its entry at its start. The update applies from
same pass                                  the first track that starts at or past its tag (section 5.3).
Two packets for one pass                   Same group: the second replaces the first. Later group: the second
                                           is kept as the waiting entry, and a third waits at the core until
                                           one of them is current or the pointer reaches the later tag.
Release against write                      The writer sees the release pointer through a synchronizer, so it
                                           may stop longer than needed, never shorter.
Release against a running track            The pointer moves only after the track's last bank read.
Reset against a transfer                   No port accepts a transfer while its domain is in reset or the
                                           handshake is open. The first transfer after ``pix_restart`` or
                                           ``trk_ready`` rises is taken normally.
Track start against fill update            The window check uses the pointer as it stands in each cycle, so a
                                           group filled during a track counts from the next cycle on.
``trk_error`` causes in one cycle          The flag is set once, and the causes are not told apart.
========================================== ====================================================================
