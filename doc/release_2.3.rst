Release 2.3
===========

Release 2.3 of Gordes-HOS is release 2.2 laid out again on the RTL of release 1.4, with the same three repairs
(specification, "Releases 1.4 and 2.3"). It is a drop-in for release 2.2: the same clocks (1.2 GHz), limits, goals,
outlines, ports, pins and pin order, and the same function at the ports except in the three repaired cases. Releases
2.0 to 2.2 carry all three faults. One flow setting is new: the top's hold repair keeps 15 ps of setup slack.

Release 2.3 is commit 130901c. Run Z6 ran whole sign-off runs with ``--record`` on the layouts of commit c6ae931
and gave SIGNOFF PASS at both levels, with 29 and 31 items passed and nothing pending. ``make release-1g2`` from a
clone of 130901c gave SIGNOFF PASS at the release bars on both levels (30 and 32 items), all 12 project checks and
the flat timing passing, and final views equal to Z6's, 16 of 16 files (``runs/release_2.3.sums``), and ended with
status 0 after 1,737 s (run Z8, ``runs/release_2.3_Z8.txt``). Release 2.2 is built at commit cf7c217 (run Y4).

.. image:: hos_top_2.3.png
   :alt: routed top of release 2.3: four lane partitions along the north edge, SRAMs and top logic in the south
         band, PLL keep-out in the south-west corner

The pictures (``hos_top_2.3.png``, ``hos_lane_2.3.png``) are written by ``make hos_top_1g2-picture`` with
``PICTURE_WIDTH=520`` and ``make hos_lane_1g2-picture`` with ``PICTURE_WIDTH=300``, from run Z6's layouts.

What changed
------------

Beside the RTL, bench and fault changes of release 1.4 (``doc/release_1.4.rst``), the top's settings set
``cts_hold_setup_margin`` to 15 ps: hold repair in the clock-tree, routing and ECO stages keeps that much setup slack
at the ends that it pads. On the repaired RTL, without it, the top missed setup at sign-off by 6.1 ps on a
demodulator input (``dmd_symcount[0]``), whose hold cells the flow had placed against one reference register for
both corners, while sign-off takes one at each corner's mean clock arrival (``runs/repairs_1.4.rst``).

Figures
-------

From run Z6, with the project checks and the hand-off set built on its layouts. Slacks are the worst over both
modes and corners; hold at FF. Power is at TT over the workload's window.

======================================= ======================== ========================
Item                                    Partition                Top
======================================= ======================== ========================
cell area (release 2.2)                 2,213.5 um2 (2,211.1)    3,766.7 um2 (3,838.7)
utilization (ceiling)                   56.7% (58%)              50.4% (52%)
setup, worst corner (release 2.2)       +26.1 ps (+18.1)         +10.3 ps (+27.4)
setup at SS                             +35.3 ps                 +10.3 ps
hold at FF                              +9.5 ps                  +12.7 ps
power at TT (release target)            4.78 mW (5.1)            own logic 10.09 mW (12.0)
power at TT, whole level                4.78 mW                  57.63 mW
static IR drop (limit)                  0.15% (1%)               0.69% (2%)
SLVT / LVT share of cells               3.3% / 12.7%             2.8% / 11.0% (own logic)
======================================= ======================== ========================

Over the top and its partitions together:

- flat timing: setup +13.5 ps at SS, hold +9.5 ps at FF, within 10 ps of the top's sign-off report in every group
- ``core_clk``: insertion 356.6 ps, skew 64.4 ps
- lane clocks from the partition pin: insertion 282.7 ps, skew 35.4 ps; late-capture offset 116.9 ps
- Gray pointer bits: 125.5 ps at worst, spread 10.4 ps

The partition's bench catches 30 of 30 mutants and 20 of 20 in control logic; the top's bench 28 of 30 and 18 of 20
by itself (survivors 7 and 17, and 103 and 110 in control logic). Coverage is 100% at the partition and 99.6% of
lines and 98.6% of branches at the top.

Known limits
------------

The known limits of releases 2.0 to 2.2 hold. Beside them, the top's setup slack is +10.3 ps at sign-off and
+13.5 ps in flat timing (release 2.2: +27.4 and +27.5 ps), and it rests on the 15 ps that hold repair keeps.
