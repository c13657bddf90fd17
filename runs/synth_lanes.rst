.. ============================================================================
.. synth_lanes.rst : first full synthesis and the choice of LANES
.. ============================================================================

=====================================
Run S1: first full synthesis, LANES
=====================================

The first synthesis of the complete RTL was run with the flow's own Yosys
script (SS Liberty, LVT, RVT and SLVT, delay-driven ABC at 1000 ps) at the
largest and smallest lane counts the specification allows. Only the top's
``LANES`` default differed between the two runs. The RTL is the one of commit
5ecfcc9.

The counts below are summed over module instances before flattening. Logic
excludes flops, buffers and ties.

==================== ========== ======== ========== ======== ======== ==========
Module               Logic (16) Flops    Buffers    Logic    Flops    Buffers
                                (16)     (16)       (12)     (12)     (12)
==================== ========== ======== ========== ======== ======== ==========
address_generator    7501       848      587        6413     728      549
bank_rotator         4348       1839     383        4156     1647     383
lane_selector        16045      683      2848       12254    515      2049
interp_lane (all)    27488      880      1056       20616    660      792
gray_packer          417        154      8          1010     156      129
track_control        2491       918      207        2421     918      203
ingress_port         682        394      76         682      394      76
tile_writer          217        155      5          217      155      5
config_sync          217        196      0          217      196      0
window_sync          137        35       6          137      35       6
packet_decoder       81         0        6          76       0        9
sync_cell (10)       40         40       0          40       40       0
clock_gate           54         0        0          46       0        0
total                59718      6142     5182       48285    5444     4201
==================== ========== ======== ========== ======== ======== ==========

The totals are 71,053 cells at 16 lanes and 57,956 at 12, with 10,778 and
9,260 um2 of cell and macro area. The value nearest the 50,000 cells of the
specification is therefore 12 lanes, and ``LANES`` is fixed at 12. It is not
changed again to pass a check.

The read path came out about 40% above the estimates of the specification
(section 3.1). The main causes are the lane side band (column, row and
fractions) that travels with the data from S3 to S7, about 800 flops in the
rotator, and the byte shifters of the selector, which map to two or three
ASAP7 cells for each 2:1 mux. At 12 lanes a row of 4,096 beams takes
342 cycles, the specification's limit.
