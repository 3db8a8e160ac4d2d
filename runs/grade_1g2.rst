1.2 GHz grade: closure runs
===========================

The 1.2 GHz grade is release 1.1's RTL laid out again for a 833 ps core clock and a 3,333 ps lane clock, inside
release 1.0's outlines and with release 1.0's pins. Release 1.1's layouts were first timed, unchanged, at the grade's
clocks, and then four attempts followed, each answering what the run before it showed. Runs were on the 15-core machine
with the flow pinned at 8 threads. Slacks from the flow are those of its own reports after placement (ideal clocks),
after global routing and after the post-route ECO. Slacks by path class come from ``make first-timing-1g2`` and
``make classes-1g2`` (``flow/path_classes.tcl``), which time each final layout with its extracted parasitics in one
session a corner.

F1: release 1.1 at the grade's clocks
-------------------------------------

``make first-timing-1g2`` times release 1.1's partition and its changed top with the grade's constraints (the top
sees release 1.1's partition views). The sign-off command's slack check on the same layouts (``--only slack,clocks``,
``-D layout=build`` and ``-D layout=build/metal``) gave the same picture: the partition missed setup by 113.5 ps at
SS on the complex multiplier and the lane inputs by 32.5 and 42.5 ps at TT and FF. The top missed by 116.4 ps at SS on
the correlator sums, and its partition view's ``core_clk`` pin asked for a 964 ps period. No hold check failed in
either mode, and the shift mode passed at every corner.

Partition, failing setup endpoints by class (worst slack and count):

=================== ================== ================== ==================
Class               SS                 TT                 FF
=================== ================== ================== ==================
complex multiplier  -125.9 ps, 56      +157.5 ps          +310.4 ps
marker lock         -121.1 ps, 19      +143.4 ps          +286.9 ps
NCO                 -104.2 ps, 31      +186.7 ps          +346.6 ps
deskew line         -53.9 ps, 25       +228.7 ps          +384.4 ps
elastic buffer      -41.9 ps, 8        +234.4 ps          +383.6 ps
lane capture        -12.0 ps, 41       -32.0 ps, 41       -42.2 ps, 41
=================== ================== ================== ==================

Top, failing setup endpoints by class at SS (at FF only the lane inputs into the partition pins fail, by up to
10.4 ps on 164 endpoints):

=================== ================== ====================
Class               Worst slack        Failing endpoints
=================== ================== ====================
correlator sums     -123.5 ps          156
loops               -97.6 ps           85
combiner            -97.3 ps           21
handover            -96.3 ps           3
tracker             -71.5 ps           13
correlator feed     -64.1 ps           9
sample writer       -14.1 ps           1
register port       -2.3 ps            1
partition pins      -2.0 ps            12
=================== ================== ====================

The core paths need about 125 ps, as release 1.x's slacks predicted. The lane inputs fail at every corner and worst
at FF: the PHY's 1.6 ns is fixed while the capture flops' clock insertion shrinks with the corner, so the faster the
corner, the later the word looks. The flat timing of F1 was not run, since the grade's hand-off constraints did not
exist yet; the two level runs above are its record.

P1: synthesis at the grade's clock
----------------------------------

Cause: release 1.1's netlists were mapped for 1,000 ps, and synthesis relaxes its effort where a level meets its
clock. Change: each level synthesized against the grade's constraints, with release 1.x's settings otherwise
(RVT and LVT for mapping, SLVT only by repair), in release 1.0's outlines (``floorplan_die``) and the grade's own
build folders.

Every core class of both levels met setup at SS after the ECO, and no hold check failed. The one miss left was the
lane capture, at 31.1 ps at FF in the partition. The partition's utilization came to 57.9% (ceiling 58%) and the
top's 51.8% (ceiling 52%).

P2: late capture of the lane words
----------------------------------

Cause: the capture flops' clock arrives too early at fast corners. Change: after the tree, the flow puts a BUFx4
and an HB4 delay cell between each leaf net and the capture flops on it (``cts_delayed_sinks``), so that the 41
falling-edge flops of each lane are clocked about 120 ps later at SS and about 63 ps later at FF. Their insertion
stays under the 350 ps target, the retime flops keep most of the half period, and the capture's hold check, against
the previous falling edge, does not move.

================================ =========== ============= =========
Partition                        Placement   Global route  ECO
================================ =========== ============= =========
``core_clk`` setup, SS           +147.1 ps   +121.1 ps     +133.3 ps
``lane_rclk`` setup, FF          -112.9 ps   +33.5 ps      +28.2 ps
hold, FF                         +2.9 ps     +9.6 ps       +10.1 ps
================================ =========== ============= =========

At placement the clocks are ideal, so the capture paths show the whole half-period shortfall. The partition's
sign-off run (S15) gave SIGNOFF PASS with 5.75 mW against the 6.07 mW goal. The top built on it met setup by
44.3 ps at SS and hold by 11.6 ps at FF in the flow, but its sign-off run failed ``frozen``: 356 pins had moved
and 336 had another neighbour, because the pin placer puts each pin near its cells and the grade's cells lie
elsewhere than release 1.0's. That run's other checks up to the power and IR drop passed; it was stopped before
the mutants and the DRC deck, since the layout had to change.

P3: release 1.0's pins
----------------------

Cause: the pin placer. Change: both levels read their signal pins from release 1.0's final DEF in the base build
(``floorplan_pins_def``) and place each at its layer and box, fixed, and skip the pin placer. The partitions and
SRAMs then stand where release 1.0 has them (all 12 macros checked against the base DEF), as do the halos and the
keep-out, which follow from the same outline. The partition's pins are release 1.0's too, so no pin moves at either
level.

================================ =========== ============= =========
Partition                        Placement   Global route  ECO
================================ =========== ============= =========
``core_clk`` setup, SS           +60.1 ps    +35.7 ps      +48.2 ps
``lane_rclk`` setup, FF          -112.9 ps   +28.7 ps      +24.2 ps
hold, FF                         -0.6 ps     +10.1 ps      +10.1 ps
================================ =========== ============= =========

================================ =========== ============= =========
Top                              Placement   Global route  ECO
================================ =========== ============= =========
``core_clk`` setup, SS           +53.9 ps    +14.6 ps      +27.2 ps
``lane_rclk0`` setup, FF         -11.5 ps    +65.7 ps      +65.7 ps
hold, FF                         -2.6 ps     +10.5 ps      +12.3 ps
================================ =========== ============= =========

With the pins held, the partition's core paths lost 85 ps of the slack that free pins gave them, and still met. The
top's ``frozen`` check passed on this layout (ports, pins, pin order and outline against release 1.0).

The project checks on P3 (``make checks-1g2``) passed 11 of 12. The top's floorplan check failed on utilization:
3,954 um2 of cells in 7,589 um2 of free area is 52.1%, over the 52% ceiling. P1's top had been at 51.8%, and P3's
extra wire from the held pins cost the rest.

P4: hold cells
--------------

Cause: the top pads its short paths for hold at FF with about 1,600 cells, and hold repair can only take BUFx2
(0.073 um2), because the platform's don't-use list bars the narrow ``*xp*`` cells. Of the chains that P4 added,
347 end on scan inputs, 273 on flop data pins and the rest on gates in front of flops. Change: at the top, hold
repair may also take the HB1 delay cell (0.058 um2), which has about a BUFx2's delay at every corner. The cell is freed for hold repair alone (``cts_hold_cells``), so setup repair never takes a delay
cell for a buffer. The partition keeps its settings and its build is unchanged byte for byte.

================================ =========== ============= =========
Top                              Placement   Global route  ECO
================================ =========== ============= =========
``core_clk`` setup, SS           +53.9 ps    +14.1 ps      +24.2 ps
``lane_rclk0`` setup, FF         -11.5 ps    +65.7 ps      +65.7 ps
hold, FF                         -2.6 ps     +9.7 ps       +12.4 ps
================================ =========== ============= =========

The final top holds 1,578 HB1 cells, its cell area fell from 3,954 to 3,920 um2, and its utilization to 51.7%.

Sign-off
--------

=====  =========  ==================================================================================================
Run    Level      Result
=====  =========  ==================================================================================================
S15    partition  P2's layout: SIGNOFF PASS, 5.75 mW against 6.07 mW
S16    partition  P3's layout: SIGNOFF PASS; setup +56.4 ps at SS and +23.7 ps at worst (lane capture at FF), hold
                  +9.8 ps, 5.66 mW, IR drop 0.18%, utilization 57.8%, every mutant caught, coverage 100%
S17    top        P4's layout on S16's partition: SIGNOFF PASS with ``frozen``, ``levels`` and the power goal; setup
                  +23.9 ps at SS (``dmd_symcount`` into the handover), +65.8 ps at FF, hold +12.1 ps, 88.4 mW
                  against 96.6 mW, IR drop 1.23%, utilization 51.7%, 29 of 30 and 18 of 20 mutants caught,
                  coverage 99.6% and 98.6%, no DRC marker
=====  =========  ==================================================================================================

Release runs
------------

R4: ``make release-1g2`` in a clone of commit 1c7491c with an empty build folder, the flow at 8 threads
(``runs/release_2.0.txt``, excerpts of its log). It rebuilt release 1.0 for the ``frozen`` check, with all 16 files
matching release 1.0's record, then built both levels of the grade, which came out the same as P4's layouts: every
figure of the two sign-off reports equals S16's and S17's.

====================================================== ==========================================================
Step                                                   Result
====================================================== ==========================================================
hand-off set: constraints read back, one corner each   every file within 0.1 ps of the flow's timing
hand-off set: top abstract against release 1.1's       PASS: 206.064 x 151.2 um, 396 pins, none moved or changed
hand-off set: clock trees                              PASS (the figures below)
project checks on the grade's layouts                  12 of 12 passed
sign-off ``hos_lane_1g2 --release``                    SIGNOFF PASS, 29 passed, 481 s
sign-off ``hos_top_1g2 --release``                     SIGNOFF PASS, 32 passed (``frozen``, ``levels`` and
                                                       ``goals`` among them), 1,203 s
flat timing against the top's sign-off, func           FAIL: one group of 26 off by more than its allowance
flat timing against the top's sign-off, shift          FAIL: the same group (run after R4 with the same make line)
====================================================== ==========================================================

The target ended with that last failure after 2,891 s. Over the top and its partitions, from the project checks:
flat setup +23.9 ps at SS and hold +10.1 ps at FF in func, both modes met at SS and FF; ``core_clk`` insertion
352.7 ps and skew 60.2 ps; lane clock insertion 271.1 ps from the partition pin, skew 32.1 ps within the tree and
36.4 ps within the capture flops, which are clocked 113.9 ps later (mean to mean); Gray pointer bits 188.2 ps at
worst with 72.1 ps of spread; SLVT 6.4% and LVT 14.8% of cells; the lane stress runs at 0.832 ns ran 40,831 to
40,840 cycles bit-exact.

The lane input paths of the grade's layouts, from ``make classes-1g2`` on R4's layouts (``runs/classes_1g2.txt``,
the flow's timer on the final parasitics) and from the flat timing check (slacks in ps):

======================================================= ========= ========= ========= =========
Paths                                                   Setup SS  Setup FF  Hold SS   Hold FF
======================================================= ========= ========= ========= =========
partition: ``lane_data`` pins to the capture flops      +133.5    +24.2     +42.8     +15.8
partition: capture flops to the rising-edge retime      +1,177.1  +1,390.6  +50.5     +12.8
top: lane pins to the partition pins                    +168.4    +65.7     +136.4    +49.6
flat: every ``lane_rclk`` path, top and partitions      +167.9    +65.3     +42.8     +11.5
======================================================= ========= ========= ========= =========

The group that failed the comparison is the crossing bound (``path delay``), at SS in both modes: sign-off gives its
worst path +529.5 ps and the flat check +516.6 ps, a gap of 12.9 ps against the 10 ps allowed. At FF the gap is
5.6 ps, and every clock group is within its allowance. Both report the same path, a ``reg_clk`` register of the
register port's front end to a ``core_clk`` register of the register file (``u_reg_front.req_wdata[6]`` to
``u_regfile.acc_wdata[6]``, bounded to 833 ps), with 270 and 283 ps of data delay. The cells and wires are the
same; the capacitances are not. The flat check reads the hand-off set's SPEF, which the flow extracts, and sign-off
extracts the same layout again with its own tool. ``flow/spef_compare.py`` on the two files of the top gives the
hand-off SPEF 10.4% more wire capacitance in all (30.07 against 27.25 pF over 26,695 nets, a median of 17.7% a net),
and 10.7% more in the partition. On the failing path's inverter output it is 6.94 against 6.17 fF. The hand-off parasitics are the
pessimistic ones, and the path meets its bound by over 500 ps with either. OpenROAD, the tool that sign-off extracts
with, gave sign-off's figures exactly from the same final DEF and rules (``flow/handoff_spef.tcl``, then
``flow/spef_compare.py`` against sign-off's SPEF): 27.25 pF in all and 6.17 fF on that net, a ratio of 1.000 on every
one of the 26,695 nets. Where in the flow's extraction the difference arises was not traced further. The comparison and its 10 ps allowance are
left as they are; H1 below answers the cause.

H1: the grade's hand-off SPEF from sign-off's extractor
--------------------------------------------------------

Cause: the hand-off set's parasitics came from the flow's extractor, which reads about 10% more wire capacitance
than the extractor that sign-off uses, so the set did not hold the parasitics that the block was signed off with.
Change: the grade's hand-off set extracts each level's SPEF again from its routed DEF in OpenROAD with the kit's
extraction rules (``flow/handoff_spef.tcl``), and writes its constraints on that SPEF. The layouts, the timing views
and every sign-off input are unchanged; release 1.1's set still copies the flow's files, since it holds release 1.0's
partition files by their sums. The step fails if the set's SPEF does not hold as many nets as the flow's, and
``make case-handoff-spef`` shows it failing on a flow SPEF cut short.

On R4's layouts and sign-off reports, ``make handoff-1g2`` and the flat timing checks then passed, and the flat
timing agreed with the top's sign-off report in every group: the crossing bound within 1.4 ps at SS and 1.7 ps at
FF, and no group more than 5.6 ps apart (the lane clocks' hold at SS). The constraints read back within 0.1 ps, and
the top's abstract and the clock trees passed as before. With the lighter wires the flat figures moved a little:
setup +25.5 ps at SS, hold +9.9 ps at FF (inside a partition; +12.3 ps on the top's own paths), ``core_clk``
insertion 349.1 ps and skew 58.2 ps, lane clock insertion 266.9 ps with 29.7 ps of skew in the tree and 34.4 ps in the
capture group, offset 113.8 ps. The Gray pointer report reads the flow's views and does not change.

R6: ``make release-1g2`` in a clone of commit 43dbde2 with an empty build folder, the flow at 8 threads
(``runs/release_2.0_R6.txt``). The layouts came out the same as R4's, and every figure of both sign-off reports
equals S16's and S17's.

====================================================== ==========================================================
Step                                                   Result
====================================================== ==========================================================
release 1.0 rebuilt for ``frozen``                     16 of 16 files match the record
hand-off set: SPEF of both levels from OpenROAD        as many nets as the flow's SPEF (14,547 and 26,695)
hand-off set: constraints read back, one corner each   12 of 12 within 0.1 ps
hand-off set: top abstract against release 1.1's       PASS
hand-off set: clock trees, Gray pointer buses          PASS, PASS
project checks on the grade's layouts                  12 of 12 passed
sign-off ``hos_lane_1g2 --release``                    SIGNOFF PASS, 29 passed, 556 s
sign-off ``hos_top_1g2 --release``                     SIGNOFF PASS, 32 passed (``frozen``, ``levels`` and
                                                       ``goals`` among them), 1,420 s
flat timing against the top's sign-off, func and shift PASS: every group within its allowance, the widest gap
                                                       5.6 ps (lane clock hold at SS)
====================================================== ==========================================================

The target ended with status 0 after 3,516 s. Over the top and its partitions: flat setup +25.5 ps at SS and hold
+9.9 ps at FF; ``core_clk`` insertion 349.1 ps and skew 58.2 ps; lane clock insertion 266.9 ps from the partition
pin, skew 29.7 ps within the tree and 34.4 ps within the capture flops, which are clocked 113.8 ps later; Gray
pointer bits 188.2 ps at worst with 72.1 ps of spread; SLVT 6.4% and LVT 14.8% of cells; the lane stress runs at
0.832 ns ran 40,831 to 40,840 cycles bit-exact. CI (``.ci/run``) from a clone of the same commit passed 11 of 11
steps in 1,520 s with ``CI_THREADS=4``.

R5: release 1.1 from a clone of the same commit with an empty build folder, since the grade's flow changes share
files with release 1.1's (``runs/release_1.1_R5.txt``). Its prerequisites (``make handoff hos_top-synth
check-lane-1.0``) were built in a first make run beside R4's builds, and ``make release`` then ran the project checks
and both sign-off runs after R4's had finished. Release 1.0 was rebuilt with its 16 files matching the record, the
partition matched release 1.0's 8 files, the metal-only change routed its 10 nets again and the top's LEF matched
release 1.0's. The twelve project checks passed, both levels gave SIGNOFF PASS at ``--release`` (28 and 32 passed,
408 and 1,254 s), and every figure of both reports equals run R3's. The flat timing against the top's report passed in
both modes, with the crossing bound 4.9 ps apart at SS. The target ended with status 0. In release 1.1 too the
hand-off SPEF of the top holds 10.2% more wire capacitance than sign-off's extraction (``flow/spef_compare.py``).
