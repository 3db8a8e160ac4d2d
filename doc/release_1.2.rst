Release 1.2
===========

Release 1.2 of Gordes-HOS is the 1.0 GHz grade on release 2.2's RTL and power settings. It is a drop-in for release
1.1: the same clocks, limits, outlines, ports, pins and pin order at both levels, and the same function at the
ports, cycle for cycle. Its targets are sign-off goals of the configurations ``hos_lane_1g0`` and ``hos_top_1g0``,
which include the 1.0 GHz grade's limits unchanged: at most 4.2 mW for a partition and 9.5 mW for the top's own logic
(``power_mw - macro_power_mw``). Both are met, and nothing stands on the pending list.

Release 1.2 is commit 244215e. From a clone of it with an empty build folder, ``make release-1g0`` rebuilt release
1.0's views for the ``frozen`` check, built both levels, the hand-off set and the project checks, and ran the sign-off
command with its release bars on both levels (run V2, ``runs/release_1.2_V2.txt``). Both levels gave SIGNOFF PASS in
both modes, the partition with 29 items passed and the top with 32, ``frozen``, ``levels``, ``rtl``, ``record`` and
both power goals among them, and the target ended with status 0 after 3,984 s. Its final views are run V1's, 16 of
16 files (``runs/release_1.2.sums``). The hand-off set is complete, with the top's abstract held to release 1.1's and
cut around the PLL corner, and read back in OpenROAD. All 12 project checks passed on the release's layouts, flat
timing included, and the flat timing agreed with the top's sign-off report within each group's allowance.

V1 ran whole sign-off runs with ``--record`` on the layouts of commit fa47fb0 and gave SIGNOFF PASS at both levels
with nothing pending. From a clone of fa47fb0, ``make release`` still gives release 1.1, rebuilt to release 1.0's
sums (16 of 16 base files, 8 of 8 partition files, the top's abstract), with SIGNOFF PASS at the release bars on both
levels and all 12 project checks passing, and ended with status 0 after 3,582 s (run V4,
``runs/release_1.1_V4.txt``). From a clone of 400d877, ``make release-1g2`` still
gives release 2.2, with SIGNOFF PASS at the release bars on both levels (29 and 32 items), all 12 project checks and
the flat timing passing and its final views equal to run N4's, 16 of 16 files, and ended with status 0 after 3,209 s
(run V3, ``runs/release_2.2_V3.txt``). CI (``.ci/run``) passed all 15 of its steps from
a clone of fa31ccd in 1,010 s at its own 8 threads, and from a clone of 400d877 in 1,596 s at ``CI_THREADS=4``
beside runs V2 and V3. The commits after 244215e add run records, documents, the formal proof of the top's survivor 7
and the layout-sum step of ``make release-1g0``.

The specification's section "Release 1.2" describes the release, and the design review's case L1 covers its plan.
The run record (``runs/power_1.2.rst``) gives the estimate, the one attempt and the power by part against release
1.1.

.. image:: hos_top_1.2.png
   :alt: routed top of release 1.2: four lane partitions along the north edge, SRAMs and top logic in the south
         band, PLL keep-out in the south-west corner

The routed top and partition (``hos_top_1.2.png``, ``hos_lane_1.2.png``) are written by ``make
hos_top_1g0-picture`` with ``PICTURE_WIDTH=520`` and ``make hos_lane_1g0-picture`` with ``PICTURE_WIDTH=300``, from
run V1's layouts.

What changed
------------

- Both levels are built from the head's RTL, which is release 2.2's: the core-run crossing starts at its own
  ``core_run`` flop, the partition's operand registers load with their qualifiers, and each SRAM wrapper gates its
  macro's clock with its access enable. Release 1.1 alone keeps its partition RTL and SRAM wrappers
  (``rtl/release_1.1``).
- Release 2.2's power settings are kept once for each level (``flow/hos_lane.power.tcl``, ``flow/hos_top.power.tcl``)
  and read by both grades: ICGx1 clock gates from synthesis over 8 to 32 bits, none on synchronizers, the Gray
  pointer or the lane capture flops; the partition's tree of LVT BUFx6f cells over 30-sink clusters; the top's trees
  behind the gates built first from LVT BUFx6f cells and held while the tap's tree is built; no SLVT cell in the
  top's trees; RVT first.
- The 1.0 GHz grade keeps its own synthesis clock, the lane capture on the falling edge with no delay line, the tree
  targets and hold repair with buffers.
- The core-run crossing's source follows the RTL that a mode's constraints name (``hos_rtl``), not the clock grade.
  ``hos_lane_1g0``'s crossing entry names ``core_run``.
- Release 2.2's settings keep their values: its levels rebuild with 16 of 16 final files equal to run N4's, which
  ``make release-1g2`` now checks (``runs/release_2.2.sums``).
- The hand-off set (``make handoff-1g0``, ``build/1g0/handoff``) is written as release 2.2's: SPEF and timing views
  from the sign-off tools' extractor, and a top abstract with the PLL corner cut out, checked against release 1.1's
  abstract and read back in OpenROAD.
- ``signoff/pending`` is empty.

Figures
-------

From run V1. Slacks are the worst over both modes and corners; hold at FF. Power is at TT over the workload's window.

======================================= ======================== ========================
Item                                    Partition                Top
======================================= ======================== ========================
setup, worst corner                     +49.7 ps                 +42.3 ps
hold at FF                              +10.1 ps                 +9.4 ps
power at TT (release target)            3.99 mW (4.2)            own logic 8.35 mW (9.5)
power at TT, whole level                3.99 mW                  48.15 mW
static IR drop (limit)                  0.19% (1%)               0.55% (2%)
utilization (ceiling)                   56.0% (58%)              49.7% (52%)
SLVT / LVT share of cells               1.6% / 10.6%             2.7% / 7.8% (own logic)
clock gates (ICG cells)                 65                       123
clock gate enables at SS, worst         +358.9 ps                +187.0 ps
======================================= ======================== ========================

Against release 1.1 (run R9), a partition draws 3.99 mW in place of 4.60, the top's own logic 8.35 mW in place of
12.16, and the block 48.15 mW in place of 73.15. Of the top's 48.15 mW, 8.35 mW is its own logic, 15.95 mW the four
partitions, 3.86 mW the SRAMs' Liberty views and 20.0 mW the 2.5 mW a SRAM that the limits add
(``runs/power_1.2_V1.txt``).

Over the top and its partitions together (the project's flat timing and clock checks on V1's hand-off set):

- flat timing: setup +45.8 ps at SS, hold +10.3 ps at FF, within 3.5 ps of the top's sign-off report in the function
  mode and 40.2 ps of the 42.7 ps allowed on the 7.3 ns of shift slack of ``core_clk``
- ``core_clk``: insertion 370.9 ps, skew 79.8 ps across the top and the partitions, over 14,191 sinks, of which 9,694
  are behind clock gates
- lane clocks from the partition pin: insertion 177.1 ps at most, skew 25.7 ps
- Gray pointer bits: 130.9 ps to the first synchronizer at worst, spread 18.0 ps
- SLVT share 1.9% and LVT share 9.7% of all cells

The partition's own bench catches 30 of 30 mutants and 20 of 20 in control logic with 100% of lines and branches
covered. The top's bench catches 28 of 30 and 18 of 20 by itself, with 99.6% of lines and 98.6% of branches, and
19 of 20 in control logic with the marker bench. Die, outline, keep-out, channels, routing layers, port budgets,
serving rate, lane stress runs and DRC markers are as in release 1.1.

Known limits
------------

The known limits of releases 1.1 and 2.2 hold. Beside them:

- The drop-in rests on the head's RTL being held to release 1.1's at the ports by simulation: the partition's
  side-by-side bench and the SRAM wrappers' gate bench (``tests/lane_equiv``, ``tests/sram_gate``), not a proof.
  Sign-off's ``rtl`` check proves each gated netlist against the head's RTL.
- The top's draw keeps survivor 7, the handover's ``load_request`` stuck at 1, as in release 2.2. A formal proof with
  the open tools over the handover, both trackers' register banks and one lane shows the lane's bank select and
  Doppler words unchanged by it in every cycle (``make handover-load-proof``, ``tests/handover_load``). The
  equivalence checker gave no answer on the same blocks, and sign-off has no way to mark a mutant as proved.
- Flat timing of shift mode came within 2.5 ps of its allowance on ``core_clk`` setup, where the slack is 7.3 ns.
- The top's clock network has 364 tree cells, 242 of them behind 123 gates, against release 1.1's 171 (run N5's
  layout, ``flow/clock_cells.py``), though it draws 1.99 mW against 2.83.
- ``make release-1g0`` holds its final views to run V1's sums (``runs/release_1.2.sums``) since commit fa31ccd,
  after run V2, whose views were compared with the same script by hand. The target with that step has not been run
  from a fresh clone.
