Release 2.0
===========

Release 2.0 of Gordes-HOS is the 1.2 GHz grade of the block. The next terminal's array samples at 600 Msample/s a
lane, so its PHYs send on a 300 MHz lane clock and the modem's core runs at 1.2 GHz. Release 2.0 closes the block at
those clocks as a drop-in for release 1.1: the top has release 1.1's outline, ports, pins and pin order, and the RTL is
release 1.1's, so the block does the same cycle for cycle. Release 1.1 stays the 1.0 GHz grade and is still built and
signed off by its own targets.

Release 2.0 is commit 43dbde2. From a clone of it with an empty build folder, ``make release-1g2`` rebuilt release
1.0's views for the ``frozen`` check, built both levels of the grade, the grade's hand-off set and the project checks
on its layouts, and ran the sign-off command with its release bars: SIGNOFF PASS for ``hos_lane_1g2`` and
``hos_top_1g2`` in both modes, the top with ``frozen``, ``levels`` and its power goal passing, and every project
check passed, flat timing included, with the flat timing agreeing with the top's sign-off report in every group
(run R6, ``runs/grade_1g2.rst``). From a clone of commit 1c7491c, which differs from it in the grade's hand-off set
and in documents, ``make release`` still gives release 1.1 with SIGNOFF PASS at both levels (run R5).

Release 2.0 was built again at commit c99c396, the head of its documents, with ``make release-1g2`` (run B1). It gave
SIGNOFF PASS at the release bars, with its record check passing against release 2.0's figures, and its sign-off
reports are release 2.1's baseline (power by part in ``runs/power_2.0_baseline.txt``).

.. image:: hos_top_1g2.png
   :alt: routed top of the 1.2 GHz grade: four lane partitions along the north edge, SRAMs and top logic in the
         south band, PLL keep-out in the south-west corner

The routed top and partition of the grade (``hos_top_1g2.png``, ``hos_lane_1g2.png``) are written by ``make
hos_top_1g2-picture`` with ``PICTURE_WIDTH=520`` and ``make hos_lane_1g2-picture`` with ``PICTURE_WIDTH=300``, from
run R4's layouts, which run R6 rebuilt the same.

What changed
------------

- Clocks and budgets: ``core_clk`` 833 ps, ``lane_rclk0`` to 3 3,333 ps, ``reg_clk`` timed at 8.33 ns, with 3% setup
  uncertainty. The port budgets stay in ns, and crossings are bounded to one core period, 833 ps. The grade's
  constraints (``constraints/hos_*_1g2.*.sdc``) select the grade in the constraints that both grades share. The
  specification's section "1.2 GHz grade" derives each figure, and the design review adds cases G1 to G5.
- Synthesis and layout: both levels are synthesized against the grade's clock, in release 1.0's outlines, with release
  1.0's pins read from the base build's DEF. Partitions, SRAMs, halos and the keep-out stand where release 1.0 has
  them.
- Lane capture: the 41 falling-edge capture flops of each lane are clocked about 114 ps after the rest of the lane
  clock tree by a BUFx4 and an HB4 delay cell after the tree, since at 300 MHz the falling edge comes only 67 ps after
  the PHY's data. The RTL is unchanged.
- Hold repair at the top may take the HB1 delay cell, which keeps the top under its utilization ceiling.
- Hand-off set: the SPEF of each level is extracted again from its routed DEF by OpenROAD, the extractor that the
  sign-off tools use, so it holds sign-off's wire capacitance. The timing views come from the flow's extraction,
  which reads about 10% more, and are a little pessimistic against it.
- Build: ``make hos_lane_1g2``, ``hos_top_1g2``, ``handoff-1g2``, ``checks-1g2``, ``signoff-1g2`` and
  ``release-1g2`` work in ``build/1g2``. ``make first-timing-1g2`` times release 1.1's layouts at the grade's
  clocks by path class, and ``classes-1g2`` the grade's own layouts.
- Benches: the grade's benches run every test of release 1.1's lists at ``+period_ns=0.832`` (``make bench-1g2``,
  with ``bench-1g2-short`` as CI's cut), and the reference model's self-test has a make target (``make
  model-selftest``) and a CI step (testbench README).

Figures
-------

From run R6. Slacks are the worst over both modes; setup at SS with OCV, hold at FF.

======================================= ======================== ========================
Item                                    Partition                Top
======================================= ======================== ========================
setup at SS / worst corner              +56.4 ps / +23.7 ps      +23.9 ps / +23.9 ps
hold at FF                              +9.8 ps                  +12.1 ps
power at TT (goal)                      5.66 mW (6.07)           88.4 mW (96.6)
top's own logic, SRAMs' Liberty views   -                        14.84 mW, 26.93 mW
static IR drop (limit)                  0.18% (1%)               1.23% (2%)
utilization (ceiling)                   57.8% (58%)              51.7% (52%)
SLVT / LVT share of cells               6.9% / 16.8%             5.5% / 10.3% (own logic)
======================================= ======================== ========================

Over the top and its partitions together (the project's flat timing and clock checks):

- flat timing: setup +25.5 ps at SS, hold +9.9 ps at FF (inside a partition; +12.3 ps on the top's own paths),
  within 5.6 ps of the top's sign-off report in every group
- ``core_clk``: insertion 349.1 ps, skew 58.2 ps across the top and the partitions
- lane clocks from the partition pin: insertion 266.9 ps at most, skew 34.4 ps within the capture flops and 29.7 ps
  within the tree, planned offset of the capture flops 113.8 ps
- Gray pointer bits: 188.2 ps to the first synchronizer at worst, spread 72.1 ps
- SLVT share 6.4% and LVT share 14.8% of all cells

The partition's worst setup at any corner is a lane capture path at FF, and the top's is the path from
``dmd_symcount`` at SS (the demodulator's 550 ps input budget), which has 258 ps inside the block. The top's own
logic and the SRAMs' figures are run B1's power by part.

As in release 1.1, the dies are 4,068.9 and 31,157 um2 in the same outline, with a keep-out of 34.3 um, the
partitions stand 2.16 um apart, and the levels route on M2 to M6 and M2 to M7. The lane input, demodulator and
register port budgets are met, the demodulator gets 0.5 samples a cycle at ``dmd_data``, and the lane stress runs of
three seeds are bit-exact over 40,831 to 40,840 cycles. Sign-off's DRC finds no marker in the judged rules at either
level. The partition's own bench catches 30 of 30 mutants and 20 of 20 in control logic with 100% of lines and
branches covered, and the top's catches 29 of 30 and 18 of 20 with 99.6% of lines and 98.6% of branches.

Synthesis gives 11,657 cells a partition and 20,970 in the top's own logic, against release 1.0's 11,190 and
20,429.

Known limits
------------

The known limits in the release notes of releases 1.0 and 1.1 hold, the SRAMs' typical-only views among them. At
1.2 GHz sign-off counts each SRAM at its Liberty view's 3.37 mW, clock energy on every edge whether it is accessed
or not, plus the 3.0 mW that the limits add: about 6.4 mW a SRAM, 50.9 of the top's 88.4 mW (run B1). Beside them:

- The grade's benches run at 0.832 ns, a picosecond under the constraints' period, because the benches derive every
  clock from one period on a 1 ps grid. Sign-off allows the 0.12% (design review, G2).
- The lane clock's skew target is held within the tree and within the capture group. The capture group's offset of
  about 114 ps is planned, and the insertion delay of every lane clock sink, the group included, stays under 350 ps.
- Utilization is close to the ceilings at both levels (57.8% of 58% and 51.7% of 52%), since the outlines are release
  1.0's and the grade's synthesis and repair need more cells than release 1.1's.
- The flat timing of release 1.1's layouts at the grade's clocks was not run. The first timing (run F1) was taken at
  each level, where every failing class showed.
