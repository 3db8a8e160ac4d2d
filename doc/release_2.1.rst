Release 2.1
===========

Release 2.1 of Gordes-HOS is release 2.0, the 1.2 GHz grade, at lower power. It is a drop-in for release 2.0: the
same clocks, limits, outlines, ports, pins and pin order at both levels, and the same function cycle for cycle. Its
power targets are sign-off goals of the grade's configurations, beside the grade's own: at most 5.1 mW for a
partition and 12.0 mW for the top's own logic (``power_mw - macro_power_mw``).

@@STATUS@@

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
  partition's goal is open on the pending list (``signoff/pending``).

Figures
-------

@@FIGURES@@

Known limits
------------

The known limits of releases 1.0 to 2.0 hold. Beside them:

- The partition misses its 5.1 mW target. Its best figure after three attempts (clock gates, the leaf clusters and
  RVT first) is @@LANE@@ mW, since its NCO and complex multiplier load every cycle, and synthesis finds no enable
  for the partition's other banks (``runs/power_2.1.rst``). The target is on the pending list, so neither level
  passes sign-off at the release bars.
- The SRAMs' saving, from 26.93 to @@SRAM@@ mW, is clock energy of the kit's placeholder models. It counts toward
  neither target, and a real memory's clock power must be checked with its own views.
- The flops behind a gate are clocked later than the gate, and a gate's enable is timed to the gate's clock pin,
  so enable paths lose the gated branch's insertion.
