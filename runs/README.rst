Runs
====

Every run that decided something, in order. Slacks are at the slow corner for setup and the fast corner for hold,
from the flow's own reports up to routing and from the sign-off command where the stage says so. Overflow is the
global router's, DRC the router's markers (sign-off's deck for sign-off runs). Area is the standard-cell area of the
level without SRAMs and partitions.

======= ======== ========= =================== ======== ====== ======== ========= ===== ============ ===========================
Run     Commit   Level     Stage reached       WNS ps   TNS    Hold ps  Overflow  DRC   Area um2     Record
======= ======== ========= =================== ======== ====== ======== ========= ===== ============ ===========================
L1      a039a11  hos_lane  detailed placement  +53.4    0      +17.4    0         -     1,995        ``lane_first_pass.rst``
L2      e687b70  hos_lane  route, views        +33      0      +9.8     0         0     2,130        ``lane_first_pass.rst``
T1      2c1221f  hos_top   detailed placement  +40      0      -        0         -     3,697        ``top_first_pass.rst``
T2      a5aa187  hos_top   route               +30      0      +9       0         75→0  3,764        ``top_first_pass.rst``
C1      d67ab5d  both      project checks      -        -      -        -         -     -            ``checks/README.rst``
L3      069a3a6  hos_lane  route (new outline) +40.5    0      +6.6     0         0     2,177        ``outline.rst``
S1      6d9783b  hos_lane  sign-off            +44.1    0      +7.3     -         0     2,135        ``signoff_lane.rst``
S2      098f3a9  hos_lane  sign-off            +42.9    0      +9.0     -         0     2,194        ``signoff_lane.rst``
T3      2033a18  both      route (1.3:1)       +48.9    0      +10.3    0         0     3,788        ``outline.rst``
S3      d6ac58d  hos_lane  sign-off            +32.7    0      +8.9     -         0     2,152        ``signoff_lane.rst``
S4      e3c4db9  hos_lane  sign-off, PASS      +32.7    0      +8.9     -         0     2,152        ``signoff_lane.rst``
S5      bd0ceef  hos_top   sign-off            +49.1    0      +9.2     -         0     3,813        ``signoff_top.rst``
S6      5425517  hos_top   sign-off            +53.9    0      +9.9     -         0     3,788        ``signoff_top.rst``
S7      a6bc7ca  hos_lane  sign-off, PASS      +32.7    0      +8.9     -         0     2,152        ``signoff/hos_lane.txt``
S8      d509ed5  hos_top   sign-off, PASS      +53.9    0      +9.9     -         0     3,788        ``signoff/hos_top.txt``
C2      e3c4db9  both      project checks      +23.8    0      +9.5     -         -     -            ``checks/final.txt``
O5      cad6bba  hos_lane  route, ECO          +41.2    0      +10.1    0         0     2,235        ``outline_closure.rst``
O7      cad6bba  hos_top   route, ECO          +34.5    0      +12.7    0         0     3,892        ``outline_closure.rst``
S9      b9e23b1  hos_lane  sign-off, PASS      +48.3    0      +9.1     -         0     2,216        ``outline_closure.rst``
S10     b9e23b1  hos_top   sign-off, PASS      +41.1    0      +12.0    -         0     3,838        ``outline_closure.rst``
O8      2275718  hos_lane  route, ECO          +36.1    0      +10.2    0         0     2,242        ``outline_closure.rst``
O10     3dac1dd  hos_top   route, ECO          +38.5    0      +12.9    0         0     3,905        ``outline_closure.rst``
S11     f4579cb  hos_lane  sign-off, PASS      +48.5    0      +9.6     -         0     2,220        ``signoff.csv``
S12     f4579cb  hos_top   sign-off, PASS      +45.6    0      +12.1    -         0     3,851        ``signoff.csv``
R1      a358993  both      release 1.0, PASS   +45.6    0      +9.6     -         0     -            ``release_1.0.rst``
M1      7a5d73a  hos_top   metal-only change   +38.5    0      +12.9    -         0     3,851        ``release_1.1.rst``
A1      c48689d  hos_top   all-layer, partial  +66.4    0      +12.5    -         0     3,861        ``signoff/hos_top_all_layer.txt``
S13     2bdd15b  hos_lane  sign-off, PASS      +48.5    0      +9.6     -         0     2,220        ``signoff.csv``
S14     dbdc818  hos_top   sign-off, PASS      +45.6    0      +12.1    -         0     3,851        ``signoff.csv``
R2      bc43d21  both      release 1.1, PASS*  +45.6    0      +9.6     -         0     -            ``release_1.1.rst``
R3      af26c27  both      release 1.1, PASS   +45.6    0      +9.6     -         0     -            ``release_1.1.rst``
F1      6172a4c  both      1.1 at 1.2 GHz      -125.9   -      met      -         -     -            ``grade_1g2.rst``
P1      d1fad6f  both      route, ECO (1.2)    -31.1    -      met      0         0     -            ``grade_1g2.rst``
P2      45a2f3d  hos_lane  route, ECO (1.2)    +28.2    0      +10.1    0         0     -            ``grade_1g2.rst``
S15     29dfceb  hos_lane  sign-off, PASS      -        0      -        -         0     -            ``grade_1g2.rst``
P3      8654ac6  both      route, ECO (1.2)    +24.2    0      +10.1    0         0     3,954 (top)  ``grade_1g2.rst``
S16     b08ed54  hos_lane  sign-off, PASS      +23.7    0      +9.8     -         0     2,257        ``signoff/hos_lane_1g2.txt``
P4      222a7af  hos_top   route, ECO (1.2)    +24.2    0      +12.4    0         0     3,920        ``grade_1g2.rst``
S17     222a7af  hos_top   sign-off, PASS      +23.9    0      +12.1    -         0     3,865        ``signoff/hos_top_1g2.txt``
R4      1c7491c  both      release 2.0, PASS*  +23.7    0      +9.8     -         0     -            ``grade_1g2.rst``
R5      1c7491c  both      release 1.1, PASS   +45.6    0      +9.6     -         0     -            ``release_1.1.rst``
H1      43dbde2  both      hand-off, checks    +25.5    0      +9.9     -         -     -            ``grade_1g2.rst``
R6      43dbde2  both      release 2.0, PASS   +23.7    0      +9.8     -         0     -            ``grade_1g2.rst``
B1      c99c396  both      release 2.0, PASS   +23.7    0      +9.8     -         0     -            ``power_2.0_baseline.txt``
W1      -        hos_lane  power, gates        -        -      -        -         -     -            ``power_2.1.rst``
W2      -        hos_lane  power, slack        +21.9    0      +9.0     -         -     -            ``power_2.1.rst``
W3      -        hos_lane  power, slack        +18.5    0      +9.6     -         -     -            ``power_2.1.rst``
W4      -        hos_lane  power, slack        +30.4    0      +10.3    -         -     -            ``power_2.1.rst``
W5      -        hos_top   route, ECO, power   +19.1    0      +10.2    0         0     -            ``power_2.1.rst``
R7      01493da  both      release 2.1, OPEN   +18.5    0      +9.6     -         0     -            ``release_2.1_R7.txt``
R8      1496526  both      release 2.1, FAIL*  +18.5    0      +9.6     -         0     -            ``release_2.1_R8.txt``
R9      1496526  both      release 1.1, PASS   +45.6    0      +9.6     -         0     -            ``release_1.1_R9.txt``
K1      41d4b6a  hos_lane  synthesis           -        -      -        -         -     -            ``power_2.2.rst``
N1      7678199  hos_lane  power, slack        +18.1    0      +9.8     -         -     -            ``power_2.2.rst``
N1      7678199  hos_top   power, slack        -5.0     -9.9   +12.3    -         -     -            ``power_2.2.rst``
N2      8555037  hos_top   power, slack        +27.4    0      +9.7     -         -     -            ``power_2.2.rst``
N3      7b90c62  both      sign-off, PASS      +18.1    0      +9.7     -         0     -            ``power_2.2.rst``
N4      a8c65fa  both      release 2.2, PASS   +18.1    0      +9.7     -         0     -            ``release_2.2_N4.txt``
N5      a8c65fa  both      release 1.1, PASS   +45.6    0      +9.6     -         0     -            ``release_1.1_N5.txt``
V1      fa47fb0  both      sign-off, PASS      +42.3    0      +9.4     -         0     -            ``power_1.2.rst``
V4      fa47fb0  both      release 1.1, PASS   +45.6    0      +9.6     -         0     -            ``release_1.1_V4.txt``
V2      244215e  both      release 1.2, PASS   +42.3    0      +9.4     -         0     -            ``release_1.2_V2.txt``
V3      400d877  both      release 2.2, PASS   +18.1    0      +9.7     -         0     -            ``release_2.2_V3.txt``
G1      153c345  both      hold cells by class -        -      -        -         -     -            ``area_1.3.rst``
E1      -        both      route, ECO          -        -      -        0         -     2,129/3,673  ``area_1.3.rst``
E2      895b81e  both      route, ECO          -        -      -        0         -     2,124/3,637  ``area_1.3.rst``
E3      -        hos_top   route, ECO          -        -      -        0         -     3,671        ``area_1.3.rst``
E4      6c5e870  both      route, ECO          +34.9    0      +10.2    0         -     2,121/3,531  ``area_1.3.rst``
Y1      6c5e870  both      sign-off, PASS      +39.7    0      +5.3     -         0     2,121/3,531  ``area_1.3.rst``
Y2      29e7eda  both      release 1.3, FAIL*  +39.7    0      +5.3     -         0     2,121/3,531  ``release_1.3_Y2.txt``
Y3      cf7c217  both      release 1.3, PASS   +39.7    0      +5.3     -         0     2,121/3,531  ``release_1.3_Y3.txt``
Y4      cf7c217  both      release 2.2, PASS   +18.1    0      +9.7     -         0     -            ``release_2.2_Y4.txt``
Y5      cf7c217  both      release 1.1, PASS   +45.6    0      +9.6     -         0     -            ``release_1.1_Y5.txt``
Z1      f6848fc  1.0 GHz   route, ECO          +34.0    0      +10.4    0         0     2,114/3,554  ``repairs_1.4.rst``
Z1      f6848fc  1.2 GHz   route, ECO          +1.4     0      +10.1    0         0     2,214/3,765  ``repairs_1.4.rst``
Z2      -        hos_top   ECO (1.2 GHz)       +6.0     0      +9.8     -         -     -            ``repairs_1.4.rst``
Z3      -        hos_top   ECO (1.2 GHz)       +6.0     0      +9.8     -         -     -            ``repairs_1.4.rst``
Z4      c6ae931  hos_top   route, ECO (1.2)    +20.6    0      +7.8     0         0     3,767        ``repairs_1.4.rst``
Z5      c6ae931  both      sign-off, PASS      +42.2    0      +9.2     -         0     2,114/3,554  ``repairs_1.4.rst``
Z6      c6ae931  both      sign-off, PASS      +10.3    0      +9.5     -         0     2,214/3,767  ``repairs_1.4.rst``
Z7      130901c  both      release 1.4, PASS   +42.2    0      +9.2     -         0     2,114/3,554  ``release_1.4_Z7.txt``
Z8      130901c  both      release 2.3, PASS   +10.3    0      +9.5     -         0     2,214/3,767  ``release_2.3_Z8.txt``
D1      462cb35  hos_top   function (1.0 GHz)  -        -      -        -         -     -            ``reset_access_D1_D2.txt``
D2      462cb35  hos_top   function (1.2 GHz)  -        -      -        -         -     -            ``reset_access_D1_D2.txt``
D3      462cb35  both      release 1.4, PASS   +42.2    0      +9.2     -         0     2,114/3,554  ``release_1.4_D3.txt``
D4      462cb35  both      release 2.3, PASS   +10.3    0      +9.5     -         0     2,214/3,767  ``release_2.3_D4.txt``
======= ======== ========= =================== ======== ====== ======== ========= ===== ============ ===========================

R2 gave SIGNOFF PASS at both levels and passed every project check, but stopped at its last step, the flat timing
held against the top's sign-off report, on a fault of that check's own (it looked for the top's inputs under their
old build folder). R3 is the same target from a fresh clone of the commit with the fix.

F1 to R6, but for R5, are runs of the 1.2 GHz grade, timed at its clocks. Their WNS is the worst at any corner,
since the lane capture paths are worst at FF: F1's is the complex multiplier at SS, P1's the lane capture at FF. F1
and P1 give no TNS, since their classes are counted by endpoint in the record. S15's slacks were not copied into the
record before its layout was replaced. H1 gives the flat timing of R4's layouts on the grade's new hand-off set.

R4 gave SIGNOFF PASS at both levels of the grade and passed the twelve project checks, but its last step, the flat
timing held against the top's sign-off report, failed in one group: the crossing bound at SS, 12.9 ps apart where
10 ps is allowed (``grade_1g2.rst``, "Release runs", and ``release_2.0.txt``). H1 answers the cause, and R6 is
the same target from a fresh clone of the commit with it.

B1 is release 2.0 built again at the head of its documents (``make release-1g2`` at c99c396), whose sign-off reports
are release 2.1's baseline. W1 to W5 are release 2.1's attempts, run in scratch build folders on settings that were
not yet committed, and judged by sign-off's power and slack items alone (``power_2.1.rst`` gives each one's
settings): W1 the partition's clock gates, W2 with the BUFx6f tree, W3 with RVT first (the release's settings), W4
with RVT tree cells (dropped), and W5 the top's clock gates, gated SRAM clocks and two-step tree on release 2.0's
partition views. Their WNS is the worst at any corner.

R7 and R8 are release 2.1. R7 ran ordinary sign-off runs with ``--record``, and gave SIGNOFF OPEN at both levels: the
partition's power goal is on the pending list and the top's ``levels`` waits on it. R8 is ``make release-1g2`` from a
clone of the release's commit with the release bars, which take nothing open, so both levels gave SIGNOFF FAIL on
those two items alone.

K1 to N5 are release 2.2. K1 synthesized release 2.1's partition as released and without the core-run crossing's
constraint exception, which confirmed the cause of its miss. N1 and N2 are the two attempts, each a commit of its
own, judged by sign-off's power and slack items: N1 the partition's RTL and constraints, with its top on release
2.1's tree settings, and N2 the top's clock tree. N1's top missed setup by 5.0 ps at SS on a demodulator input path,
which N2's tree closed. N3 ran whole sign-off runs with ``--record`` on N2's layouts and gave SIGNOFF PASS at both
levels. N4 is ``make release-1g2`` from a clone of a8c65fa, with SIGNOFF PASS at the release bars on both
levels and N3's layouts bit for bit, and N5 is ``make release`` from the same commit, which rebuilt release 1.1 to
release 1.0's sums with SIGNOFF PASS at the release bars on both levels.

V1 to V4 are release 1.2, the 1.0 GHz grade on the head's RTL and release 2.2's power settings. V1 ran whole
sign-off runs with ``--record`` on the layouts of commit fa47fb0, the one attempt, and gave SIGNOFF PASS at both
levels with both power targets met. V2 is ``make release-1g0`` from a clone of 244215e, with SIGNOFF PASS at the
release bars on both levels and V1's layouts bit for bit, and V4 is ``make release`` from a clone of fa47fb0, which
rebuilt release 1.1 to release 1.0's sums with SIGNOFF PASS at the release bars on both levels. V3 is ``make release-1g2`` from a clone of
400d877, which rebuilt release 2.2 with run N4's layouts, 16 of 16 files, and SIGNOFF PASS at the release bars on
both levels.

G1 to Y5 are release 1.3, the 1.0 GHz grade's area recovered at the cause of its hold cells. G1 counted the hold
cells of release 1.2's and release 1.1's routed layouts by class (``flow/hold_classes.tcl``, ``runs/hold``) before
any change, and fixed the two area goals. E1 to E4 are the attempts at the flow's final layouts, each a commit or a
short diff given in the record; their area is the partition's and the top's, and E1 to E3's slacks were not copied
into the record before their layouts were replaced. E4's WNS and hold are the worse of the two levels. Y1 ran whole
sign-off runs with ``--record`` on E4's layouts and gave SIGNOFF PASS at both levels with both area goals and both
power goals met; its figures are the worse of the two levels (setup is the partition's, hold the top's). Y2 is
``make release-1g0`` from a clone of 29e7eda, whose ``runs/signoff.csv`` did not yet hold Y1's rows: both levels
failed the ``record`` check on those figures and the top its ``levels`` check with the partition, and every other
item passed, with Y1's layouts bit for bit. Y3 is the same target from a clone of cf7c217, which adds the rows, with
SIGNOFF PASS at the release bars on both levels, all 12 project checks and the flat timing passing, and Y1's layouts
bit for bit.
Y4 is ``make release-1g2`` from a clone of cf7c217, which rebuilt release 2.2 with run N4's layouts, 16 of 16 files,
and SIGNOFF PASS at the release bars on both levels. Y5 is ``make release`` (release 1.1) from a clone of the same
commit, with SIGNOFF PASS at the release bars on both levels. CI passed from a clone of cf7c217 in 881 s
(``ci_1.3.txt``).

Z1 to Z8 are releases 1.4 and 2.3, each grade's current release laid out again once on RTL with three repairs. Z1
laid out both grades at f6848fc; its slacks are the flow's own after the ECO, the worse of the two levels. The
1.0 GHz grade passed sign-off's logic, layout and timing groups on Z1's layouts, and the 1.2 GHz grade's top missed
setup by 6.1 ps at SS on a demodulator input. Z2 and Z3 gave the 1.2 GHz top's ECO a setup margin of 10 and 20 ps,
in settings that were not committed, and its sign-off slack check read -0.98 ps after Z2. Z4 keeps 15 ps of setup
slack in that top's hold repair from the clock-tree stage on, and its sign-off slack check read +10.3 ps setup and
+12.7 ps hold. Z5 and Z6 ran whole sign-off runs with ``--record`` on Z4's layouts (the 1.0 GHz grade's equal to
Z1's) and gave SIGNOFF PASS at all four levels; their slacks are the worse of the two levels. Z7 is ``make
release-1g0`` from a clone of 130901c, with SIGNOFF PASS at the release bars on both levels, all 12 project checks
and the flat timing passing, and Z5's layouts 16 of 16 files, in 1,626 s. Z8 is ``make release-1g2`` from a clone
of the same commit, with the same outcome at the 1.2 GHz grade and Z6's layouts 16 of 16 files, in 1,737 s. CI
passed all 15 of its steps from a clone of 65757de in 684 s (``ci_1.4.txt``).

D1 to D4 add the reset-access bench (``tests/reset_access``) as an extra bench of both tops, and a register file
that sets its lane selects in a core reset as a sign-off fault of both. D1 and D2 ran the lock, faults, mutants and
coverage groups with ``-v`` on the tops of the two grades, from a working tree whose benches, patch and
configurations are those of 462cb35. Each passed, with the new fault caught by the bench's writes run and the draws
at 28 of 30 and 19 of 20 with both extra benches. D3 and D4 are ``make release-1g0`` and ``make release-1g2`` from
clones of 462cb35, with SIGNOFF PASS at the release bars on all four levels, five faults caught at each top, and
Z5's and Z6's layouts 16 of 16 files, in 1,783 s and 1,646 s. CI passed all 15 of its steps from a clone of 462cb35
in 654 s, the reset-access bench passing on the RTL and failing on the changed copy (``ci_1.4_D.txt``).

