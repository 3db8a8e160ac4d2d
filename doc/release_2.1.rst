Release 2.1
===========

Release 2.1 of Gordes-HOS is release 2.0, the 1.2 GHz grade, at lower power. It is a drop-in for release 2.0: the
same clocks, limits, outlines, ports, pins and pin order at both levels, and the same function cycle for cycle. Its
power targets are sign-off goals of the grade's configurations, beside the grade's own: at most 5.1 mW for a
partition and 12.0 mW for the top's own logic (``power_mw - macro_power_mw``).

Release 2.1 is commit 1496526. From a clone of it with an empty build folder, ``make release-1g2`` rebuilt release
1.0's views for the ``frozen`` check, built both levels, the hand-off set and the project checks, and ran the sign-off
command with its release bars on both levels (run R8, ``runs/release_2.1_R8.txt``). Every item of both levels passed
but two: the partition's power goal, which is missed at 5.41 mW and stands on the pending list, and the top's
``levels`` item, which needs a partition that passed. The release bars take nothing open, so both levels gave SIGNOFF
FAIL there, the partition with 28 items passed and the top with 31, ``frozen``, ``rtl``, ``record`` and its power
goals among them, and the target ended with status 2. The top's own logic meets its target with 10.45 mW. The hand-off
set is complete, with the top's abstract held to release 1.1's, every project check passed on the release's layouts,
flat timing included, and the flat timing agreed with the top's sign-off report within 5.7 ps in every group.

In ordinary runs both levels give SIGNOFF OPEN. Run R7, at commit 01493da with the marker bench of ddab8c3, gave
the same layouts and every figure of R8 in ordinary sign-off runs with ``--record``, and wrote ``runs/signoff.csv``
(``runs/release_2.1_R7.txt``). From a clone of commit 1496526, ``make release`` still gives release 1.1 with
SIGNOFF PASS at the release bars on both levels, every project check passing and every figure of run R3, and ended
with status 0 (run R9, ``runs/release_1.1_R9.txt``). CI (``.ci/run``) from a clone of 1496526 passed all 13 of its
steps.

The specification's section "Power recovery" states the targets and the design review's cases P1 to P5 cover them.
The run record of the power attempts (``runs/power_2.1.rst``) takes release 2.0's sign-off reports from run B1 as
its baseline (``runs/power_2.0_baseline.txt``). Release 2.2 replaces release 2.1, which stays as released.

.. image:: hos_top_2.1.png
   :alt: routed top of release 2.1: four lane partitions along the north edge, SRAMs and top logic in the south
         band, PLL keep-out in the south-west corner

The routed top and partition (``hos_top_2.1.png``, ``hos_lane_2.1.png``) are written by ``make
hos_top_1g2-picture`` with ``PICTURE_WIDTH=520`` and ``make hos_lane_1g2-picture`` with ``PICTURE_WIDTH=300``, from
run R7's layouts.

What changed
------------

- Clock gates: synthesis turns the enable of each register bank of 8 to 32 bits into a clock gate (ICGx1), with the
  synchronous reset and the handover's clears inside the enable, so the RTL does not change for them. The
  synchronizers, the Gray write pointer and the lane capture flops get none. The scan stage drives each new gate's
  test enable from ``scan_en``, so shift clocks every flop. The top has 115 such gates over 2,670 of its 5,230
  flops, a partition 2 over 41 bits.
- Clock trees: at the top the trees behind the gates are built first, and the tap's tree is then balanced against
  them. The partition's tree is built of BUFx6f cells over clusters of 30 sinks, in place of BUFx12 cells over
  clusters of about 12.
- SRAM clocks: each SRAM wrapper clocks its macro through an ``hos_clock_gate`` enabled by the macro's ``ce_in``, and
  keeps the read data register on the free clock. This is the release's only RTL change. Release 1.1 keeps its own
  wrappers (``rtl/release_1.1``). A bench holds each new wrapper against release 2.0's, cycle by cycle and clock edge
  by clock edge (``make sram-gate``, ``tests/sram_gate/README.rst``).
- Cell flavours: after the tree, every cell off the clock nets goes to RVT, and setup repair takes the faster
  flavour back only where a path needs it.
- Timing views: both levels' Liberty views are written from OpenROAD's extraction of the routed layout, the same as
  the hand-off SPEF, in place of the flow's own, which held about 10% more wire capacitance.
- Sign-off: the goals ``partition_power_mw`` (at most 5.1 mW) and ``own_logic_power_mw`` (at most 12.0 mW). The
  partition's goal is open on the pending list (``signoff/pending``). Sign-off's ``rtl`` check proves the clock
  gates against the unchanged RTL at both levels, and the project check ``scan_shift`` shifts the scan chains
  through every gated flop.
- Benches: the marker bench (``tests/markers``) lands a centring on the marker word and then drops four markers, and
  every lane must still be locked at the third and none at the fourth. It catches the top's survivor 103 (``make
  markers-fault``) and stands as an extra bench of the grade's top. The handover cancel's eight changes now run from
  the project on copies of the RTL (``make cancel-mutations``, ``tests/mutations``).

Figures
-------

From run R7, which R8 repeated figure for figure. Slacks are the worst over both modes; setup at SS with OCV, hold at
FF. Power is at TT over the workload's window.

======================================= ======================== ========================
Item                                    Partition                Top
======================================= ======================== ========================
setup at SS / worst corner              +29.5 ps / +18.5 ps      +22.1 ps / +22.1 ps
hold at FF                              +9.6 ps                  +12.0 ps
power at TT (release 2.1 target)        5.41 mW (5.1), open      own logic 10.45 mW (12.0)
power at TT, whole level (goal)         5.41 mW (6.07)           60.54 mW (96.6)
static IR drop (limit)                  0.17% (1%)               0.65% (2%)
utilization (ceiling)                   57.1% (58%)              50.8% (52%)
SLVT / LVT share of cells               3.1% / 12.0%             5.1% / 9.0% (own logic)
======================================= ======================== ========================

The top's 60.54 mW are its own logic (10.45 mW), four partitions at 5.41 mW, the SRAMs' Liberty views (4.43 mW,
26.93 mW in release 2.0) and the 3.0 mW that the limits add to each SRAM. ``runs/power_2.1.rst`` gives the flops'
power by unit. Against release 2.0 the top's own logic drops from 14.84 to 10.45 mW, the block from 88.40 to
60.54 mW and the partition from 5.66 to 5.41 mW.

Over the top and its partitions together (the project's flat timing and clock checks):

- flat timing: setup +17.7 ps at SS, hold +10.2 ps at FF (both inside a partition; +22.9 ps and +12.4 ps on the
  top's own paths), within 5.7 ps of the top's sign-off report in every group
- ``core_clk``: insertion 350.9 ps, skew 66.9 ps across the top and the partitions, over 14,187 sinks, of which 8,218
  are behind clock gates
- lane clocks from the partition pin: insertion 270.8 ps at most, skew 34.8 ps within the capture flops and 24.7 ps
  within the tree, planned offset of the capture flops 114.2 ps
- Gray pointer bits: 136.4 ps to the first synchronizer at worst, spread 23.6 ps
- clock gate enables at SS: +104.2 ps at the top and +88.3 ps in a partition at worst
- SLVT share 3.7% and LVT share 11.1% of all cells

The partition's worst setup at any corner is a lane capture path at FF. Die, outline, keep-out, channels, routing
layers, port budgets, serving rate, lane stress runs and DRC markers are as in release 2.0. Each level's own bench
catches 30 of 30 mutants and 20 of 20 in control logic in the partition, and 29 of 30 and 18 of 20 at the top, with
100% of lines and branches covered in the partition and 99.6% and 98.6% at the top. With the marker bench beside it,
the top's draw catches 19 of 20 in control logic in release 2.1's configuration (testbench README).

Synthesis gives 11,429 cells a partition and 18,182 in the top's own logic (11,657 and 20,970 in release 2.0), since
a clock gate takes the place of a bank's enable multiplexers.

Known limits
------------

The known limits of releases 1.0 to 2.0 hold. Beside them:

- The partition misses its 5.1 mW target. Its best figure after three attempts (clock gates, the leaf clusters and
  RVT first) is 5.41 mW, since its NCO and complex multiplier load every cycle, and synthesis finds no enable
  for the partition's other banks (``runs/power_2.1.rst``). The target is on the pending list, so neither level
  passes sign-off at the release bars. Release 2.2 found the cause: the core-run crossing's constraint exception
  started at the ``srst_n`` flop and kept synthesis from gating the banks that reset through it (run K1).
- The SRAMs' saving, from 26.93 to 4.43 mW, is clock energy of the kit's placeholder models. It counts toward
  neither target, and a real memory's clock power must be checked with its own views.
- The flops behind a gate are clocked later than the gate, and a gate's enable is timed to the gate's clock pin,
  so enable paths lose the gated branch's insertion.
- The marker bench counts toward the mutant draw only in ordinary runs of the grade's top. At the release bars the
  control draw is 18 of 20 by the top bench alone.
- The top's abstract obstructs M1 to M7 over the PLL keep-out too (integration notes, "Keep-out").
