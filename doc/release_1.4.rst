Release 1.4
===========

Release 1.4 of Gordes-HOS is release 1.3 laid out again on RTL with three repairs. It is a drop-in for release 1.3:
the same clocks, limits, goals, outlines, ports, pins, pin order and flow settings at both levels, and the same
function at the ports except in the three repaired cases (specification, "Releases 1.4 and 2.3"):

- two centrings before a lane's next read add up their steps, so a locked lane stays locked;
- a locked lane reports a marker to the deskew round only where its count expects one;
- a core reset keeps the done flag of a finished register access, so the access is never made again.

Releases 1.0 to 1.3 carry all three faults. Its targets are release 1.3's sign-off goals of ``hos_lane_1g0`` and
``hos_top_1g0``: the two power goals and the two area goals. All four are met, and nothing stands on the pending
list.

Release 1.4 is commit 130901c. Run Z5 ran whole sign-off runs with ``--record`` on the layouts of commit c6ae931
and gave SIGNOFF PASS at both levels, the partition with 29 items passed and the top with 31, ``frozen``,
``levels``, ``rtl``, ``faults``, both power goals and both area goals among them. From a clone of 130901c with an
empty build folder, ``make release-1g0`` rebuilt release 1.0's views for the ``frozen`` check, built both levels,
the hand-off set and the project checks, and ran the sign-off command with its release bars on both levels (run Z7,
``runs/release_1.4_Z7.txt``). Both levels gave SIGNOFF PASS in both modes, with 30 and 32 items passed, ``record``
among them, all 12 project checks and the flat timing passed, and the target ended with status 0 after 1,626 s. Its
final views are Z5's, 16 of 16 files (``runs/release_1.4.sums``), which the target checks itself.

Release 1.3 is built at commit cf7c217 (run Y3), whose ``make release-1g0`` holds its views to
``runs/release_1.3.sums``. From 130901c on, the same target builds release 1.4.

.. image:: hos_top_1.4.png
   :alt: routed top of release 1.4: four lane partitions along the north edge, SRAMs and top logic in the south
         band, PLL keep-out in the south-west corner

The routed top and partition (``hos_top_1.4.png``, ``hos_lane_1.4.png``) are written by ``make
hos_top_1g0-picture`` with ``PICTURE_WIDTH=520`` and ``make hos_lane_1g0-picture`` with ``PICTURE_WIDTH=300``, from
run Z5's layouts.

What changed
------------

- ``rtl/hos_elastic_buffer.sv`` (and release 1.1's copy), ``rtl/hos_lane_lock.sv`` and ``rtl/hos_regfile.sv``: the
  three repairs. The read data crossing's written reason, in the constraints and in both tops' configurations, says
  that the core holds the data through a core reset too.
- The reference model reports a marker only at the spacing, and the benches carry a test for each fault: the
  partition's restart and lock runs and the top's resets run (``tb/README.rst``). Each old rule is a sign-off fault
  that the bench must catch (``tests/faults``).
- The flow's hold repair may keep a setup margin (``cts_hold_setup_margin``). The 1.0 GHz grade leaves it at 0, and
  its layouts are those of its release 1.3 settings on the new RTL.
- ``make signoff``, ``release`` and ``handoff`` run the 1.0 GHz grade's targets. Release 1.1's metal-only change
  leaves the build and CI, and runs at commit cf7c217.

Figures
-------

From run Z5, with the project checks and the hand-off set built on its layouts. Slacks are the worst over both
modes and corners; hold at FF. Power is at TT over the workload's window.

======================================= ======================== ========================
Item                                    Partition                Top
======================================= ======================== ========================
cell area (goal)                        2,113.82 um2 (2,137)     3,553.70 um2 (3,620)
cell area in release 1.3                2,120.53 um2             3,531.49 um2
utilization (ceiling)                   54.1% (58%)              47.5% (52%)
setup, worst corner                     +42.2 ps                 +45.3 ps
hold at FF                              +10.1 ps                 +9.2 ps
power at TT (release target)            3.86 mW (4.2)            own logic 8.33 mW (9.5)
power at TT, whole level                3.86 mW                  47.61 mW
static IR drop (limit)                  0.12% (1%)               0.55% (2%)
SLVT / LVT share of cells               1.1% / 9.0%              3.2% / 7.7% (own logic)
======================================= ======================== ========================

Over the top and its partitions together (the project's flat timing and clock checks on the hand-off set):

- flat timing: setup +43.9 ps at SS, hold +10.6 ps at FF, within 10 ps of the top's sign-off report in every group
- ``core_clk``: insertion 353.2 ps, skew 63.5 ps across the top and the partitions
- lane clocks from the partition pin: insertion 169.4 ps at most, skew 24.8 ps
- Gray pointer bits: 123.3 ps to the first synchronizer at worst, spread 5.1 ps

The partition's own bench catches 30 of 30 mutants and 20 of 20 in control logic with 100% of lines and branches
covered. The top's bench catches 28 of 30 and 17 of 20 by itself (survivors 7 and 17, and 103, 104 and 110 in control
logic, of which the marker bench catches 103 and 104), with 99.6% of lines and 98.6% of branches. Die, outline,
keep-out, channels, routing layers, port budgets, serving rate, lane stress runs and DRC markers are as in release
1.3.

Known limits
------------

The known limits of releases 1.1 to 1.3 hold, but for the top's hold slack, which is +9.2 ps at sign-off (release
1.3: +5.3 ps). Beside them:

- The top's setup slack is +45.3 ps (release 1.3: +65.1 ps).
- Mutant 104 of the top's draw (the read slot inverted as the condition of the elastic buffer's ``rd_skip`` load)
  survives the top's own bench; the marker bench catches it.
- Some of the new bench cases take core resets shorter than the 8 cycles that the specification now gives as the
  least that every lane's write side is sure to see (``runs/repairs_1.4.rst``).
