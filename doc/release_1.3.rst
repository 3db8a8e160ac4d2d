Release 1.3
===========

Release 1.3 of Gordes-HOS is release 1.2 with less cell area: the 1.0 GHz grade on the head's RTL, with the hold
cells that clock gating brought taken back at their cause. It is a drop-in for release 1.2: the same RTL, clocks,
limits, outlines, ports, pins and pin order at both levels, the same function at the ports and the same power goals,
and scan chains of the same count, clocks, lengths and falling-edge counts. Only the order of the flops on each chain
is new (integration notes, "Release 1.3 scan chains"). Its targets are sign-off goals of the configurations
``hos_lane_1g0`` and ``hos_top_1g0``: the two power goals of release 1.2 and two area goals fixed from release 1.2's
hold cells before any change. All four are met, and nothing stands on the pending list.

Release 1.3 is commit cf7c217. From a clone of it with an empty build folder, ``make release-1g0`` rebuilt release
1.0's views for the ``frozen`` check, built both levels, the hand-off set and the project checks, and ran the sign-off
command with its release bars on both levels (run Y3, ``runs/release_1.3_Y3.txt``). Both levels gave SIGNOFF PASS in
both modes, the partition with 29 items passed and the top with 32, ``frozen``, ``levels``, ``rtl``, ``record``, both
power goals and both area goals among them, and the target ended with status 0 after 3,174 s. Its final views are run
Y1's, 16 of 16 files (``runs/release_1.3.sums``), which the target itself checks. The hand-off set is complete, with
the top's abstract held to release 1.1's, cut around the PLL corner and read back in OpenROAD. All 12 project checks
passed on the release's layouts, the scan shift simulation through all 8 partition chains and 44 top chains among
them, and the flat timing agreed with the top's sign-off report within each group's allowance.

Y1 ran whole sign-off runs with ``--record`` on the layouts of commit 6c5e870 (attempt E4) and gave SIGNOFF PASS at
both levels with nothing pending. An earlier release run, Y2 from a clone of 29e7eda, built the same layouts bit for
bit but failed the ``record`` check at both levels, because that commit's ``runs/signoff.csv`` still held release
1.2's figures; cf7c217 adds Y1's rows (``runs/release_1.3_Y2.txt``).

From a clone of cf7c217, ``make release-1g2`` still gives release 2.2, with SIGNOFF PASS at the release bars on both
levels (29 and 32 items), all 12 project checks and the flat timing passing and its final views equal to run N4's, 16
of 16 files, and ended with status 0 after 2,691 s (run Y4, ``runs/release_2.2_Y4.txt``). ``make release`` (release
1.1) from a clone of the same commit gave SIGNOFF PASS at the release bars on both levels, all 12 project checks
passing, and ended with status 0 after 2,711 s (run Y5, ``runs/release_1.1_Y5.txt``). CI (``.ci/run``) passed all 16 of its steps from a clone of cf7c217 in 881 s, alone on the
machine at its own 8 threads (``runs/ci_1.3.txt``). The commits after cf7c217 add run records and documents.

Release 1.2 stays buildable at its own commit: ``make release-1g0`` in a clone of f123ae2 builds release 1.2 and
holds its views to ``runs/release_1.2.sums``. From cf7c217 on, the same target builds release 1.3.

The specification's section "Release 1.3" describes the release, and the design review's cases A1 to A5 cover its
plan. The run record (``runs/area_1.3.rst``) gives the cause table of releases 1.1, 1.2 and 1.3, the goals and how
they were computed, and each attempt.

.. image:: hos_top_1.3.png
   :alt: routed top of release 1.3: four lane partitions along the north edge, SRAMs and top logic in the south
         band, PLL keep-out in the south-west corner

The routed top and partition (``hos_top_1.3.png``, ``hos_lane_1.3.png``) are written by ``make
hos_top_1g0-picture`` with ``PICTURE_WIDTH=520`` and ``make hos_lane_1g0-picture`` with ``PICTURE_WIDTH=300``, from
run Y1's layouts.

What changed
------------

All changes are settings of the 1.0 GHz grade's clock-tree stage (``flow/hos_lane_1g0.cfg.tcl``,
``flow/hos_top_1g0.cfg.tcl``) and the scripts that they switch on; release 2.2's and release 1.1's settings keep them
off, and both rebuild as before.

- ``cts_scan_restitch``: once the trees stand and before hold repair, ``flow/scan_restitch.tcl`` stitches the scan
  chains again. Each chain takes whole leaves, in tree order with each node's children nearest first, and the flops
  of a leaf nearest first. Every chain keeps release 1.2's clock, length and falling-edge count, with a leaf split
  where a chain ends; falling-edge flops still lead the lane chains and no chain ends on a synchronizer's first stage.
  The stage writes ``reports/scan_chains_cts.rpt``, which the chain rule and the scan shift simulation read, and
  repairs the slews of the new chain wires.
- ``cts_hold_cells``: hold repair may take HB1 delay cells at both levels, for hold repair alone.
- ``cts_hold_missed_only``: hold repair pads only the ends that miss its 10 ps margin (the tool set's hold repair
  hook passes laypnr's option for it). The margins, the hold uncertainty and the derate do not move.
- The clock-tree stage's stamp holds the re-stitch script and the hold repair hook, so a change of either reruns it.
- ``make hold-classes`` counts the hold cells of a routed layout by class (``flow/hold_classes.tcl``), and ``make
  case-hold-classes`` is its bad input.
- CI runs on the 1.0 GHz grade and the head's RTL, and dry runs of the sign-off and release targets start nothing
  (``make dry-run-check``); see the README.

Figures
-------

From run Y1, whose figures run Y3 repeated. Slacks are the worst over both modes and corners; hold at FF. Power is at
TT over the workload's window. Utilization is from the project's floorplan check on the same layouts.

======================================= ======================== ========================
Item                                    Partition                Top
======================================= ======================== ========================
cell area (goal)                        2,120.53 um2 (2,137)     3,531.49 um2 (3,620)
cell area in release 1.2                2,188.74 um2             3,717.17 um2
utilization (ceiling)                   54.3% (58%)              47.3% (52%)
hold cells (release 1.2)                234 (1,063)              733 (2,500)
scan-input hold cells (release 1.2)     2 (836)                  20 (1,258)
setup, worst corner                     +39.7 ps                 +65.1 ps
hold at FF                              +10.3 ps                 +5.3 ps
power at TT (release target)            3.97 mW (4.2)            own logic 8.12 mW (9.5)
power at TT, whole level                3.97 mW                  47.84 mW
static IR drop (limit)                  0.19% (1%)               0.55% (2%)
SLVT / LVT share of cells               0.7% / 8.7%              3.7% / 9.1% (own logic)
======================================= ======================== ========================

Over the top and its partitions together (the project's flat timing and clock checks on Y3's hand-off set):

- flat timing: setup +41.2 ps at SS, hold +5.8 ps at FF, within 4.0 ps of the top's sign-off report in every group
- ``core_clk``: insertion 366.4 ps, skew 76.3 ps across the top and the partitions, over 14,191 sinks, of which 9,694
  are behind clock gates
- lane clocks from the partition pin: insertion 178.1 ps at most, skew 26.3 ps
- Gray pointer bits: 119.0 ps to the first synchronizer at worst, spread 6.6 ps

The partition's own bench catches 30 of 30 mutants and 20 of 20 in control logic with 100% of lines and branches
covered. The top's bench catches 28 of 30 and 18 of 20 by itself (survivors 7 and 17, and 103 and 110 in control
logic), with 99.6% of lines and 98.6% of branches. Die, outline, keep-out, channels, routing layers, port budgets,
serving rate, lane stress runs and DRC markers are as in release 1.2.

Known limits
------------

The known limits of releases 1.1, 1.2 and 2.2 hold. Beside them:

- The top's hold slack at sign-off is +5.3 ps (release 1.2: +9.4 ps), and +5.8 ps in flat timing. Hold repair now
  leaves every end that meets its 10 ps margin in the flow's own timing, which read +10.2 ps; sign-off's extraction
  reads the worst of them about 5 ps lower. The margin did not move.
- The top's ports and crossings class still holds 691 hold cells (42.22 um2), mostly at the partitions' and SRAMs'
  pins. They were not traced past the routing stage's repair.
- The chain order is new, so test patterns written for release 1.2's chains do not apply; the chains have no test
  patterns in either release.
- The re-stitch and the hold option run only in the 1.0 GHz grade. The 1.2 GHz grade's top, with 4,283 HB1 cells,
  keeps release 2.2's chains.
