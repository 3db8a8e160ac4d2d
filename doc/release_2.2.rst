Release 2.2
===========

Release 2.2 of Gordes-HOS is release 2.1, the 1.2 GHz grade, with the partition's power target met. It is a drop-in
for release 2.1: the same clocks, limits, outlines, ports, pins and pin order at both levels, and the same function at
the ports. Its targets are release 2.1's, sign-off goals of the grade's configurations: at most 5.1 mW for a
partition and 12.0 mW for the top's own logic (``power_mw - macro_power_mw``). Nothing stands on the pending list.

Release 2.2 is commit a8c65fa. From a clone of it with an empty build folder, ``make release-1g2`` rebuilt
release 1.0's views for the ``frozen`` check, built both levels, the hand-off set and the project checks, and ran the
sign-off command with its release bars on both levels (run N4, ``runs/release_2.2_N4.txt``). Both levels gave
SIGNOFF PASS in both modes, the partition with 29 items passed and the top with 32, ``frozen``, ``levels``, ``rtl``,
``record`` and both power goals among them, and the target ended with status 0 after 3,161 s. The hand-off set is
complete, with the top's abstract held to release 1.1's and cut around the PLL corner. All 12 project checks passed
on the release's layouts, flat timing included. The flat timing agreed with the top's sign-off report within 5.3 ps
in the function mode, and within 32.3 ps of the 42.2 ps allowed on the 7.3 ns of shift slack of ``core_clk``.

The layouts are those of run N3, bit for bit. N3 ran whole sign-off runs with ``--record`` on the layouts of commit
7b90c62 and gave SIGNOFF PASS at both levels with nothing pending. From a clone of a8c65fa, ``make release`` still
gives release 1.1, rebuilt to release 1.0's sums (16 of 16 base files, 8 of 8 partition files, the top's abstract),
with SIGNOFF PASS at the release bars on both levels and all 12 project checks and its record check passing, and
ended with status 0 (run N5, ``runs/release_1.1_N5.txt``). CI (``.ci/run``) from a clone of a8c65fa passed all 15
of its steps in 1,402 s at ``CI_THREADS=4``, beside run N4, and from a clone of d5dc8f2 in 996 s at its own 8
threads. Up to commit cfe68ac, the commits after a8c65fa change documents, run records, one report script (``make
gate-enables-LEVEL``) and a comment of ``flow/handoff_spef.tcl`` only.

Release 1.2 moved these power settings into files of their own that both grades read, and made the core-run
crossing follow the RTL in use rather than the grade, with the same values for release 2.2. From a clone of 400d877,
``make release-1g2`` rebuilt release 2.2 with run N4's final views, 16 of 16 files (``runs/release_2.2.sums``), and
SIGNOFF PASS at the release bars on both levels, and ended with status 0 after 3,209 s (run V3,
``runs/release_2.2_V3.txt``). The target now checks its views against those sums.

The specification's section "Release 2.2" describes the changes, and the design review's cases Q1 to Q5 cover them.
The run record of the power attempts (``runs/power_2.2.rst``) gives the cause (run K1) and the two attempts, N1 and
N2.

.. image:: hos_top_2.2.png
   :alt: routed top of release 2.2: four lane partitions along the north edge, SRAMs and top logic in the south
         band, PLL keep-out in the south-west corner

The routed top and partition (``hos_top_2.2.png``, ``hos_lane_2.2.png``) are written by ``make
hos_top_1g2-picture`` with ``PICTURE_WIDTH=520`` and ``make hos_lane_1g2-picture`` with ``PICTURE_WIDTH=300``, from
run N3's layouts.

What changed
------------

- The core-run crossing: in release 2.1 the ``srst_n`` flop was the start of the crossing into the lane clock, and
  the constraints' exception on it kept synthesis from gating every core-side bank that resets through ``srst_n``.
  Every core-side bank reads ``srst_n`` in its next-state condition, and synthesis keeps the enable multiplexer of a
  bank whose enable lies on such a path (run K1).
  A flop of its own, ``core_run``, loaded from ``core_srst_n`` like ``srst_n``, now starts the crossing, and the
  grade's constraints and crossing entry name it exactly. The partition has 17 clock gates over 410 bits, in place
  of 2 over 41.
- Operand registers: ``dop_srv_in`` and ``dop_tgt_in`` load with ``nco_load``, ``reg_we``, ``reg_addr`` and
  ``reg_wdata`` with ``cfg_sel``, and ``go_delay`` with ``dsk_go``, in place of every cycle. Each is read only in the
  cycle after its qualifier.
- Both are changes of the grade's RTL alone. Release 1.1 builds its partition from ``rtl/release_1.1``.
- The drop-in at the ports: a bench compiles the new partition beside release 2.1's and compares every output in
  every core cycle under random traffic with resets (``make lane-rtl-equiv``, in CI, ``tests/lane_equiv``). It
  stands in for a sequential equivalence proof, which the equivalence checker could not decide (tools README).
  Sign-off's ``rtl`` check proves each gated netlist against the new RTL.
- The top's clock tree: the tree builder sizes tree cells from every library read, which is how release 2.1's top
  got 197 SLVT BUFx12f cells behind its clock gates. SLVT buffers and inverters are now barred while the trees are
  built, and the trees behind the gates are built from LVT BUFx6f cells towards a 60 ps slew and held while the
  tap's tree is sized. ``flow/clock_cells.py`` reports the trees' cells by tree, type and flavour with their power.
- The hand-off abstract of the top leaves the PLL corner free: its obstructions cover the die less the 34.344 um
  square, and an ``OVERLAP`` footprint gives the same outline. The LEF check against release 1.1's abstract judges
  both, and ``make case-handoff-lef-corner`` (in CI) holds the check and the cut to bad inputs. ``make
  abstract-read-1g2`` reads the abstract back in OpenROAD, and ``abstract_read.txt`` in the hand-off set shows the
  result (integration notes, "Keep-out").
- ``signoff/pending`` is empty.

Figures
-------

From run N3, whose layouts run N4 rebuilt bit for bit. Slacks are the worst over both modes; setup at SS with OCV,
hold at FF. Power is at TT over the workload's window.

======================================= ======================== ========================
Item                                    Partition                Top
======================================= ======================== ========================
setup at SS / worst corner              +32.6 ps / +18.1 ps      +27.4 ps / +27.4 ps
hold at FF                              +9.8 ps                  +9.7 ps
power at TT (release target)            4.79 mW (5.1)            own logic 10.26 mW (12.0)
power at TT, whole level (goal)         4.79 mW (6.07)           57.86 mW (96.6)
static IR drop (limit)                  0.15% (1%)               0.65% (2%)
utilization (ceiling)                   56.6% (58%)              51.3% (52%)
SLVT / LVT share of cells               0.7% / 10.6%             8.8% / 13.1% (own logic)
clock gates (ICG cells)                 65                       123
clock gate enables at SS, worst         +96.7 ps                 +174.6 ps
======================================= ======================== ========================

The top's 57.86 mW are its own logic (10.26 mW), four partitions at 4.79 mW, the SRAMs' Liberty views (4.43 mW) and
the 3.0 mW that the limits add to each SRAM (``runs/power_2.2_N3.txt``). Against release 2.1 the partition's flops
draw 1.41 mW in place of 1.87, its clock network 0.66 in place of 0.73, and the top's clock network 2.29 mW in place
of 2.65 (``runs/power_2.2.rst``).

Over the top and its partitions together (the project's flat timing and clock checks, run N4):

- flat timing: setup +27.5 ps at SS, hold +10.4 ps at FF
- ``core_clk``: insertion 357.4 ps, skew 71.0 ps across the top and the partitions, over 14,191 sinks, of which 9,694
  are behind clock gates
- lane clocks from the partition pin: insertion 267.4 ps at most, skew 35.8 ps within the capture flops and 29.7 ps
  within the tree, planned offset of the capture flops 113.9 ps
- Gray pointer bits: 129.8 ps to the first synchronizer at worst, spread 12.0 ps
- SLVT share 3.3% and LVT share 11.4% of all cells

The partition's worst setup at any corner is a lane capture path at FF. Die, outline, keep-out, channels, routing
layers, port budgets, serving rate, lane stress runs and DRC markers are as in release 2.0. The partition's own bench
catches 30 of 30 mutants and 20 of 20 in control logic with 100% of lines and branches covered, and the top's 28 of
30 and 18 of 20 with 99.6% of lines and 98.6% of branches.

Known limits
------------

The known limits of releases 1.0 to 2.1 hold, but for the partition's power target, which is met. Beside them:

- The drop-in at the ports rests on simulation (three seeds of 1,000,000 core cycles in CI, ten more run once), not
  on a proof. Bits that are unknown on both sides, such as the buffer's read pointer before its first fill, compare
  equal there.
- ``go_delay`` (5 bits) is below the least bank width and keeps its enable multiplexer.
- The top's mutant draw changed with the partition's RTL. Its new survivor 7 makes the handover request a lane load
  in every cycle outside the hold-off window. Every change of a tracker's Doppler word comes with its load strobe,
  and a lane load only writes the words, so the lanes hold the same words in every cycle, and no test at the ports
  can tell it apart.
- The ASAP7 technology LEF defines no ``OVERLAP`` layer, so OpenROAD drops the abstract's footprint with a warning,
  and a placer that reads it so takes the whole rectangle as the block's. The obstructions are cut in any case.
- No workload power exists before routing: sign-off's power needs routed parasitics, and the timer's own estimate
  ranked the attempts in the wrong order, so the run record gives placement timing only.
- The top's clock network has more buffers after gating, 393 cells with the trees behind 123 gates against 147
  before gating, though it draws less.
