.. ============================================================================
.. index.rst : table of flow and sign-off runs
.. ============================================================================

===========
Run records
===========

Each run that decided something has a record in this folder, apart from runs
V1, V2, V6 and V7 of the bench, coverage and mutants, which are recorded in
"Stripe splitter: verification", section 2, and runs V8 and V9 of the window
restart simulation and of the locked bench on a changed copy of the RTL,
recorded there in section 4. The table lists every run with the
stage it reached and its main figures, and n/a where the run took no such
figure. Run G2 was stopped in detailed route, runs C2 and F5b in global route,
T3 in global route, F7e in the ECO stage's detailed route, F21 in detailed
route and LF7 before it, so their rows give the last stage that they finished.
The record column names each record by the end of its title, which begins with
the runs that it holds (for example "Runs F7 to X8: release 1.1").

Slack is at SS for setup and at FF for hold, in ps. Area is the standard-cell
area without fill or banks, in um2. Up to run X1 it is the flow's figure,
which includes the taps from placement on (about 95 um2), and from run F3 on
it is the sign-off command's cell area, which leaves the taps out. F1 gives
the extracted slack of the flow's own report, X1 that of the sign-off
command. DRC counts the sign-off deck's violations beyond the rules that
stock blocks break too, on the windows that the command draws (44 of 216 in
runs X3, X5 to X8, X10 to X12 and X15 to X22), router markers apart.

=== ===================== =========== ========= ======== ====== ====== ======== ==== ====== ===== ======
Run Record                Commit      Stage     WNS core WNS in TNS    Hold WNS Over DRC    Area  Cells
=== ===================== =========== ========= ======== ====== ====== ======== ==== ====== ===== ======
S1  Synthesis             5ecfcc9     synthesis n/a      n/a    n/a    n/a      n/a  n/a    7,013 57,956
E1  Early constraints     uncommitted placement n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
E2  Early constraints     0a19d8f     floorplan n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
E3  Early constraints     n/a         floorplan n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
E4  Early constraints     0a19d8f     placement n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
V1  Verification          0a19d8f     RTL       n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
P1  Placement and trees   0a19d8f     placement +21.5    +450.5 0.0    n/a      n/a  n/a    7,452 60,292
C1  Placement and trees   53243db     tree      +1.4     -97.9  -313.4 +6.2     n/a  n/a    n/a   n/a
C2  Placement and trees   n/a         tree      +1.4     -97.9  n/a    n/a      n/a  n/a    n/a   n/a
C3  Placement and trees   f0ec671     tree      +13.8    +387.2 0.0    +7.1     n/a  n/a    n/a   n/a
G1  First pass            f0ec671     groute    -4.6     +384.7 -4.6   +2.3     0    n/a    8,130 62,073
F1  First pass            f0ec671     final     +30.7    +394.6 0.0    n/a      0    0      8,130 62,073
X1  First pass            f2be5cd     sign-off  +30.7    n/a    0.0    -3.0     0    6      8,130 62,073
G2  First pass            f2be5cd     groute    +10.0    +358.4 0.0    +4.7     0    n/a    n/a   n/a
F3  Second pass           f9f0be7     final     +23.4    +372.5 0.0    n/a      0    0      8,129 63,011
X3  Second pass           f98d1cb     sign-off  +25.3    n/a    0.0    +5.4     0    0      8,129 63,011
V2  Verification          3e568a4     RTL       n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
P4  Supply grid           3e568a4     placement +20.1    +413.4 0.0    n/a      n/a  n/a    n/a   n/a
D1  Supply grid           cced130     placement n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
F4  Closure               3fea1f3     final     +23.0    +371.2 0.0    n/a      0    0      8,047 62,813
X4  Closure               3fea1f3     sign-off  +24.7    n/a    0.0    -0.8     0    0      8,047 62,813
F5a Closure               2443ff5     final     +9.6     +379.3 0.0    n/a      0    0      7,891 61,290
F5b Closure               n/a         tree      n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
X5a Closure               n/a         sign-off  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
X5  Closure               83482e9     sign-off  +11.1    n/a    0.0    +1.2     0    0      7,891 61,290
F6  Release 1.0           449a75a     final     +9.6     +379.3 0.0    n/a      0    0      7,891 61,290
X6  Release 1.0           449a75a     sign-off  +11.1    n/a    0.0    +1.2     0    0      7,891 61,290
X6r Release 1.0           449a75a     sign-off  +11.1    n/a    0.0    +1.2     0    0      7,891 61,290
K1  Estimate's fit        34043b7     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
R1  Estimate's fit        e3d11e2     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
K2  Estimate's fit        e3d11e2     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
K3  Estimate's fit        e3d11e2     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
T1  Estimate's fit        uncommitted groute    +1.2     +361.7 0.0    -0.7     0    n/a    n/a   n/a
T2  Estimate's fit        uncommitted groute    +25.3    +364.5 0.0    -1.0     0    n/a    n/a   n/a
T3  Estimate's fit        uncommitted groute    n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
T4  Estimate's fit        e3d11e2     groute    +25.3    +364.5 0.0    +10.0    0    n/a    n/a   n/a
F7  Release 1.1           e3d11e2     final     +32.4    +363.1 0.0    n/a      0    0      7,866 61,109
X7  Release 1.1           e3d11e2     sign-off  +15.5    n/a    0.0    -1.0     0    0      7,866 61,109
F7e Release 1.1           89c769a     eco       n/a      n/a    n/a    n/a      0    n/a    n/a   n/a
F7v Release 1.1           81a11c3     final     +32.4    +363.1 0.0    n/a      0    n/a    n/a   n/a
X7v Release 1.1           81a11c3     sign-off  +32.4    n/a    0.0    +5.3     0    13,351 7,866 61,109
F7w Release 1.1           cba42b5     final     +32.4    +363.1 0.0    n/a      0    0      7,866 61,109
X7w Release 1.1           cba42b5     sign-off  +15.5    n/a    0.0    +5.0     0    0      7,866 61,109
F8  Release 1.1           cba42b5     final     +32.4    +363.1 0.0    n/a      0    0      7,866 61,109
X8  Release 1.1           cba42b5     sign-off  +15.5    n/a    0.0    +5.0     0    0      7,866 61,109
Q1  Release 1.2 candidate c0d1df8     analysis  +15.5    n/a    0.0    +5.0     0    n/a    7,866 61,109
F9  Release 1.2 candidate uncommitted final     n/a      n/a    n/a    n/a      0    n/a    n/a   n/a
T5  Release 1.2 candidate uncommitted groute    +25.9    +354.4 0.0    +10.0    0    n/a    n/a   n/a
F10 Release 1.2 candidate abdbd9c     final     +40.8    n/a    0.0    +1.4     0    0      7,856 61,020
X10 Release 1.2 candidate abdbd9c     sign-off  +40.8    n/a    0.0    +2.5     0    0      7,856 61,020
Q2  Release 1.2           1945f38     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
K4  Release 1.2           1945f38     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
K5  Release 1.2           1945f38     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
K6  Release 1.2           1945f38     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
Q3  Release 1.2           1945f38     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
F11 Release 1.2           1945f38     final     +42.5    +362.6 0.0    +1.8     0    0      7,856 61,019
X11 Release 1.2           1945f38     sign-off  +42.5    n/a    0.0    +2.3     0    0      7,856 61,019
Q4  Release 1.2           1945f38     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
Q5  Release 1.2           99163d1     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
F12 Release 1.2           1945f38     final     +42.5    +362.6 0.0    +1.8     0    0      7,856 61,019
X12 Release 1.2           1945f38     sign-off  +42.5    n/a    0.0    +2.3     0    0      7,856 61,019
F13 Release 1.3           ace7fbd     final     +42.5    +362.6 0.0    +1.8     0    n/a    n/a   n/a
T6  Release 1.3           755dec8     groute    n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
Q6  Release 1.3           755dec8     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
Q7  Release 1.3           3aff6bb     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
Q8  Release 1.3           3aff6bb     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
Q9  Release 1.3           f379d56     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
Q10 Release 1.3           ec8853f     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
T7  Release 1.3           uncommitted groute    +30.2    n/a    0.0    +10.0    0    n/a    n/a   n/a
F14 Release 1.3           d06beb9     final     +47.7    +362.9 0.0    +6.2     0    n/a    n/a   n/a
Q11 Release 1.3           3aff6bb     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
F15 Release 1.3           c67b50d     final     +40.5    +363.0 0.0    +5.5     0    0      7,859 61,053
X15 Release 1.3           c67b50d     sign-off  +40.5    n/a    0.0    +5.5     0    0      7,859 61,053
Q12 Release 1.4           3d0b510     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
T8  Release 1.4           0115d01     groute    +19.0    +386.8 0.0    +10.0    0    n/a    n/a   n/a
T9  Release 1.4           616aecb     groute    +19.1    +386.8 0.0    +10.0    0    n/a    n/a   n/a
F16 Release 1.4           3d0b510     final     +42.2    +399.3 0.0    +5.6     0    0      7,827 61,326
X16 Release 1.4           3d0b510     sign-off  +42.2    n/a    0.0    +4.0     0    0      7,827 61,326
L1  16-lane derivative    5334bed     RTL       n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
L2  16-lane derivative    5334bed     synthesis n/a      n/a    n/a    n/a      n/a  n/a    8,530 71,053
L3  16-lane derivative    5334bed     placement +5.4     +424.8 0.0    n/a      n/a  n/a    9,125 71,084
L4  16-lane derivative    82d64d2     placement +10.8    +391.4 0.0    n/a      n/a  n/a    9,043 69,759
LF1 16-lane derivative    5c0193c     final     +24.3    +416.9 0.0    +2.8     0    0      9,482 75,022
LX1 16-lane derivative    5c0193c     sign-off  +24.3    n/a    0.0    +2.8     0    0      9,482 75,022
LF2 16-lane derivative    82d64d2     final     +9.3     +362.5 0.0    +5.2     0    0      9,396 73,548
LX3 16-lane derivative    82d64d2     sign-off  +9.3     n/a    0.0    -9.2     0    0      9,396 73,548
L5  16-lane derivative    43f2b73     placement +11.5    +335.3 0.0    n/a      n/a  n/a    9,026 69,698
L6  Release 1.5           uncommitted groute    +35.8    +423.6 0.0    n/a      0    n/a    n/a   n/a
L7  Release 1.5           uncommitted groute    -2.4     +342.5 -2.4   n/a      0    n/a    n/a   n/a
Q13 Release 1.5           6654828     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
Q14 Release 1.5           6654828     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
Q15 Release 1.5           6654828     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
L8  Release 1.5           6654828     tree      +19.6    +420.0 0.0    n/a      n/a  n/a    n/a   n/a
Q16 Release 1.5           533da93     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
F17 Release 1.5           533da93     final     +43.1    +400.9 0.0    +5.2     0    n/a    7,826 61,308
X17 Release 1.5           533da93     sign-off  +43.1    n/a    0.0    +5.2     0    0      7,826 61,308
LF3 Release 1.5           533da93     final     +52.4    +430.4 0.0    +3.0     0    n/a    9,459 74,803
LX4 Release 1.5           533da93     sign-off  +52.4    n/a    0.0    +3.0     0    0      9,459 74,803
Q17 Release 1.6           uncommitted groute    +15.3    +414.3 0.0    n/a      0    n/a    n/a   n/a
L9  Release 1.6           uncommitted groute    +34.9    +363.0 0.0    n/a      0    n/a    n/a   n/a
V6  Verification          de8e90d     RTL       n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
V7  Verification          de8e90d     RTL       n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
F18 Release 1.6           a35794b     final     +23.3    +420.2 0.0    +5.1     0    n/a    8,129 63,184
X18 Release 1.6           a35794b     sign-off  +23.3    n/a    0.0    +5.1     0    0      8,129 63,184
X19 Release 1.6           f483d58     sign-off  +23.3    n/a    0.0    +5.1     0    0      8,129 63,184
LF4 Release 1.6           a35794b     final     +40.3    +373.3 0.0    +5.4     0    n/a    9,755 76,578
LX5 Release 1.6           a35794b     sign-off  +40.3    n/a    0.0    +5.4     0    0      9,755 76,578
Q18 Release 1.7           1ce6917     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
T10 Release 1.7           uncommitted groute    +6.1     +414.3 0.0    n/a      0    n/a    n/a   n/a
T11 Release 1.7           uncommitted groute    +35.2    +363.0 0.0    n/a      0    n/a    n/a   n/a
F19 Release 1.7           0f9d410     final     +11.3    +420.9 0.0    +5.3     0    n/a    8,130 63,194
X20 Release 1.7           0f9d410     sign-off  +11.3    n/a    0.0    +5.3     0    0      8,130 63,194
LF5 Release 1.7           0f9d410     final     +40.3    +367.8 0.0    +2.8     0    n/a    9,760 76,612
LX6 Release 1.7           0f9d410     sign-off  +40.3    n/a    0.0    +2.8     0    0      9,760 76,612
Q19 Release 1.8           2560f0c     analysis  n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
T12 Release 1.8           uncommitted tree      +18.4    +416.1 0.0    n/a      n/a  n/a    n/a   n/a
T13 Release 1.8           uncommitted tree      +17.9    +372.1 0.0    n/a      n/a  n/a    n/a   n/a
F20 Release 1.8           00925f9     final     +18.0    +420.2 0.0    +5.0     0    n/a    8,132 63,196
X21 Release 1.8           00925f9     sign-off  +18.0    n/a    0.0    +5.0     0    0      8,132 63,196
LF6 Release 1.8           00925f9     final     +40.5    +366.0 0.0    n/a      0    n/a    n/a   n/a
T14 Release 1.8           uncommitted tree      +16.5    +378.0 0.0    n/a      n/a  n/a    n/a   n/a
T15 Release 1.8           uncommitted tree      +18.1    +413.3 0.0    n/a      n/a  n/a    n/a   n/a
F21 Release 1.8           c54e893     groute    +17.2    +378.9 0.0    n/a      0    n/a    n/a   n/a
LF7 Release 1.8           c54e893     groute    +35.0    +411.6 0.0    n/a      0    n/a    n/a   n/a
T16 Release 1.8           uncommitted placement +10.2    +417.0 0.0    n/a      n/a  n/a    n/a   n/a
F22 Release 1.8           cc70350     final     +23.3    +420.2 0.0    +5.1     0    n/a    8,129 63,184
X22 Release 1.8           cc70350     sign-off  +23.3    n/a    0.0    +5.1     0    0      8,129 63,184
LF8 Release 1.8           cc70350     final     +40.3    +373.3 0.0    +5.4     0    n/a    9,755 76,578
LX7 Release 1.8           cc70350     sign-off  +40.3    n/a    0.0    +5.4     0    0      9,755 76,578
V8  Verification          43de318     RTL       n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
V9  Verification          uncommitted RTL       n/a      n/a    n/a    n/a      n/a  n/a    n/a   n/a
=== ===================== =========== ========= ======== ====== ====== ======== ==== ====== ===== ======
