.. ============================================================================
.. index.rst : table of flow and sign-off runs
.. ============================================================================

===========
Run records
===========

Each run that decided something has a record in this folder. The table lists
every run with the stage it reached and its main figures. Slack is at SS for
setup and at FF for hold, in ps. Area is standard-cell area without fill, in
um2.

===== ====================== ======== ========== ========== ========== ========== ========= ===== ======== ========
Run   Record                 Commit   Stage      WNS core   WNS in     TNS        Hold WNS  Over  DRC      Cells
===== ====================== ======== ========== ========== ========== ========== ========= ===== ======== ========
S1    synth_lanes.rst        5ecfcc9  synthesis  n/a        n/a        n/a        n/a       n/a   n/a      57,956
===== ====================== ======== ========== ========== ========== ========== ========= ===== ======== ========
