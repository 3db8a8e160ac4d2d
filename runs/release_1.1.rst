Release 1.1 (run R3)
====================

Release 1.1 adds the handover cancel to release 1.0's top as a metal-only change. It was built by ``make release``
in a fresh clone of commit af26c27, with an empty build folder, on the 15-core machine with the flow's thread count
pinned at 8. The target rebuilt release 1.0 from commit a358993 and held its views to the sums of its record, built
the partition from the current sources and held it to the same record, synthesized the 1.1 RTL, made the change on
release 1.0's top, wrote the hand-off set, ran the twelve project checks on the changed layout, ran the sign-off
command with ``--release`` on the partition and then on the changed top, and held the flat timing of the hand-off set
against the top's sign-off report.

The whole target took 3,457 s and ended with exit status 0. The run before it, R2 from a clone of commit bc43d21,
gave the same verdicts and figures but stopped at its last step, because the flat timing check looked for the top's
sign-off inputs under their old build folder. With the fix (commit af26c27) that comparison passed on R2's own
outputs, and R3 repeated the whole target.

=============================================== ================ ================================================
Step                                            Wall time        Verdict
=============================================== ================ ================================================
release 1.0 rebuilt from commit a358993         289 s            16 of 16 views match the record's sums
layout, ``hos_lane`` (current sources)          about 80 s       8 of 8 views match release 1.0's sums
metal-only change on the top (three sessions)   41 s             0 router markers, only the ten nets changed
top views (three corners), LEF against 1.0's    about 25 s       the LEF holds release 1.0's pins and obstructions
hand-off set (constraints, reports, stress)     about 14 min     12 of 12 constraint read-backs pass
project checks on the changed layout            about 2 min      0 of 12 failed
sign-off ``hos_lane --release``                 490 s            SIGNOFF PASS, 28 passed
sign-off ``hos_top --release``                  1,626 s          SIGNOFF PASS, 32 passed, ``frozen`` among them
flat timing against the top's report            under 1 min      func and shift pass, every gap within its allowance
=============================================== ================ ================================================

Run R5, after the 1.2 GHz grade
-------------------------------

The grade's flow changes share files with release 1.1's flow (the level rules of the Makefile, ``flow/common.tcl``,
``flow/cts.tcl``, ``flow/floorplan.tcl``, ``flow/place.tcl`` and the constraints that both grades source), so
release 1.1 was built again from a clean clone of commit 1c7491c, in two make runs: its prerequisites first (``make
handoff hos_top-synth check-lane-1.0``, 1,093 s, beside the grade's release run), then ``make release`` (2,492 s).
Release 1.0's 16 files and the partition's 8 matched release 1.0's record, the twelve project checks passed, both
levels gave SIGNOFF PASS at ``--release`` with every figure equal to R3's, and the flat timing against the top's
report passed in both modes. The target ended with status 0 (``runs/release_1.1_R5.txt``).

Commit 43dbde2 then changed the recipe that writes both hand-off sets, so that the grade's set extracts its own
SPEF. In R5's clone, moved to that commit, ``make handoff`` wrote release 1.1's set again (857 s): every file's
SHA-256 in its manifest equals R5's, except the README, whose first paragraph names the commit.

The change
----------

The metal-only stage found 28 spare clusters with 280 free cells by query and took the cluster whose cells lie
nearest the pins of the patch (``flow/hos_top.cancel.tcl``). Its log, as the hand-off set's ``metal_change.txt``
holds it:

.. code-block:: text

   Base: build/base_1.0/build/hos_top/final/hos_top.odb; patch: hos_top.cancel.tcl
   gate           cell           type         cluster          distance to its pins (um)
   cancel         spare_25_4     NOR2x1       spare_tie_25             13.1
   keep           spare_25_5     INVx2        spare_tie_25             11.4
   armed_kept     spare_25_8     AO22x1       spare_tie_25             18.9
   arm_try_n      spare_25_2     NAND2x1      spare_tie_25              5.2
   arm_try        spare_25_6     INVx2        spare_tie_25             18.8
   spare clusters untouched: 27 of 28
   worst slack before (ps): setup SS 38.5, hold SS 39.2, setup FF 292.2, hold FF 12.9
   worst slack after (ps):  setup SS 38.5, hold SS 39.2, setup FF 291.5, hold FF 12.9
   rule violations: 0; wiring faults (opens, dead ends, rings): 0
   metal_eco_diff: 10 nets changed of 26593; 10 listed by the change
     changed _00088_
     changed _05190_
     changed _20186_
     changed _21852_
     changed eco_arm_try
     changed eco_arm_try_n
     changed eco_armed_kept
     changed eco_cancel
     changed eco_keep
     changed spare_tie_25
   layers touched: M1 M2 M3 M4 V1 V2 V3
   metal_eco_diff: PASS

The router drew the ten nets on M2 and M3 in a session in which the other 26,385 routed nets were held as special
wiring, and the spliced DEF differs from release 1.0's in those ten nets alone. An earlier try that routed them on the
database itself, with no net held, shifted vias of two neighbouring nets (``_20189_`` and ``net216``) to make room,
and putting those wires back left two shorts, so holding the other nets is what keeps them unchanged. Two of the
rerouted nets had release 1.0 wires on M4, which is why M4 and V3 change although no new wire lies there.

The sign-off command's ``frozen`` check compared the changed layout with release 1.0's DEF and passed all 19 items:
ports, placement, base layers, clock tree, pins, pin order, outline, and the wires and vias of V4 to M9 and the pad
layer.

======================= =======
Frozen figure           R3
======================= =======
cells added             0
cells removed           0
cells resized           0
cells moved             0
nets rerouted           10
======================= =======

Before and after
----------------

Release 1.0 is run R1. The all-layer layout is the 1.1 RTL built from scratch by ``make hos_top`` (commit 7a5d73a)
and judged by the sign-off command with ``-D layout=build/hos_top`` on every layout, logic and timing check (run A1,
``runs/signoff/hos_top_all_layer.txt``). It is recorded once as the base of a later all-layer spin and is not
released.

=================================================== ================= ================= =================
Figure (top)                                        Release 1.0 (R1)  Release 1.1 (R3)  All-layer (A1)
=================================================== ================= ================= =================
setup slack at SS, worst over both modes            +45.6 ps          +45.6 ps          +66.4 ps
hold slack at FF, worst over both modes             +12.1 ps          +12.1 ps          +12.5 ps
die                                                 206.064 x 151.200 206.064 x 151.200 206.064 x 151.740
die area (ceiling 31,300 um2)                       31,157 um2        31,157 um2        31,268 um2
synthesized cells (top's own logic)                 20,429            20,429 laid out   20,490
standard-cell area                                  3,851 um2         3,851 um2         3,861 um2
wire length                                         180,259 um        180,410 um        185,321 um
static IR drop (limit 2%)                           1.03%             1.03%             1.03%
DRC markers in the judged rules                     0                 0                 0
router markers after the change                     -                 0                 -
power on the workload window                        73.1 mW           73.1 mW           -
=================================================== ================= ================= =================

The change's own paths, from the flow's report after the change: worst setup +485.7 ps (``arm_we`` to ``next``),
worst hold +96.7 ps, so the arm check still settles in one core cycle with the spares 5 to 19 um from their pins.
The flow's worst slacks of the whole top moved only in the fast corner's setup (292.2 to 291.5 ps), far from binding.
Run A1 leaves out the bench, so its power (54.8 mW) is over another window than the releases' and is not compared;
its ``levels`` item failed because no partition run had judged that build folder's partition.

=================================================== =========================================================
Project check on the changed layout                 Figure (R1 and R3 alike)
=================================================== =========================================================
flat timing, func and shift, SS and FF              worst setup +36.1 ps (core_clk), hold +10.2 ps (lane clocks)
flat timing against the top's sign-off report       every gap within its allowance, func and shift
core_clk tree at SS                                 366.7 ps insertion, 53.1 ps skew with OCV (600 / 100)
lane clock trees at SS, from the pin                161.4 ps insertion, 41.8 ps skew with OCV (350 / 80)
Gray pointer bits                                   184.1 ps worst, 62.8 ps spread (800 / 150)
SLVT share                                          3.6% partition, 2.6% top, 3.3% in all (under 32%)
floorplan band                                      56.8% partition, 51.5% top (south band 60.9%)
scan shift                                          44 chains, no wrong or unknown bit
four-state run from X                               no unknown control output after reset
=================================================== =========================================================

The check lines and verdicts of both sign-off runs are in ``runs/signoff/``, the checks' output in
``runs/checks/final.txt``, and the recorded figures in ``runs/signoff.csv``, written by the whole runs S13 (partition)
and S14 (changed top), which the release's ``record`` check compared within 2%.

Tests of the cancel
-------------------

The top-level bench's handover run places a cancel at edges -2 to 2 of a frame start (the landing edge is found by
the same race of arms against frame starts that places an arm) and checks the outcome at the ports against the
model. Cancels at edges -2, -1 and 0 stop the handover, and cancels at edges 1 and 2 come too late, as the
specification's table states. The bench passes on the RTL and, in sign-off's ``gatesim``, on the changed netlist from
three random starts and from all ones. The default draw of 30 and 20 mutants has none in the cancel's lines, so three
faults in the cancel logic are sign-off items (``tests/faults``), and each failed the bench in R3. Eight hand-made
changes of the cancel, run once on the RTL, all failed the handover run too (testbench README).

What it left out
----------------

The notes of release 1.0's record hold for this run too. The bad-input cases of the project checks, the three cases
of the metal-only change among them, were run in the same build folder after the release (``make check-cases
CHECKS_VIEWS=build/metal``, since a release builds no all-layer top layout for the top's floorplan cases to damage).
Every one of the 18 cases failed its check, as it must, and the target ended with ``check cases: 0 of 14 targets not
failed``.
