Release 1.2: the 1.0 GHz grade at release 2.2's power
=====================================================

Release 1.1 runs the 1.0 GHz grade on release 1.0's layouts, with none of the power work of releases 2.1 and 2.2:
4.60 mW a partition and 12.16 mW for the top's own logic (run R9). Release 1.2 builds the same grade from the head's
RTL, which is release 2.2's, with release 2.2's power settings, inside release 1.0's outlines and pins. Its targets
are at most 4.2 mW for a partition and 9.5 mW for the top's own logic (``power_mw - macro_power_mw``), sign-off goals
of ``hos_lane_1g0`` and ``hos_top_1g0``.

Estimate
--------

Before the first run, release 2.2's figures were scaled to 1.0 GHz, with dynamic power in proportion to the clock and
leakage left alone: (4.79 - 0.01) / 1.2 + 0.01 = 4.0 mW for a partition and (10.26 - 0.02) / 1.2 + 0.02 = 8.55 mW for
the top's own logic. The top's 1.06 mW of leakage in run N3 is the SRAMs' and lies in ``macro_power_mw`` (design
review, L1).

The one attempt (commit fa47fb0)
--------------------------------

No change of RTL or settings was needed beyond sharing them. Release 2.2's power settings moved into one file for
each level (``flow/hos_lane.power.tcl``, ``flow/hos_top.power.tcl``), which the 1.2 GHz and the 1.0 GHz grade's
settings both read. The 1.0 GHz grade keeps its own synthesis clock, lane capture with no delay line, tree targets and
hold repair with buffers (the 1.2 GHz grade uses HB1 delay cells). The core-run crossing now follows the RTL that each
mode's constraints name rather than the clock grade, and release 2.2's settings hold the same values: the 1.2 GHz
grade rebuilt in place with 16 of 16 final files equal to run N4's (``runs/release_2.2.sums``), and release 1.1's
partition with 8 of 8 equal to release 1.0's sums.

Synthesis gave the partition 17 clock gates over 410 bits, as at 1.2 GHz, and the top 123 gates (115 from synthesis
and the eight SRAM wrappers' own). The flow's reports after the post-route ECO gave +41.7 ps setup at the slow corner
and +10.7 ps hold at the fast one in the partition, and +37.6 and +10.1 ps at the top.

Run V1 ran whole sign-off runs with ``--record`` on these layouts: SIGNOFF PASS for ``hos_lane_1g0`` (28 items) and
``hos_top_1g0`` (31 items), with ``frozen``, ``levels``, ``rtl``, ``crossings`` and both power goals among them.

=================================== ==================== ==================== ====================
Level                               Release 1.1 (R9)     Estimate             Release 1.2 (V1)
=================================== ==================== ==================== ====================
partition                           4.602 mW             4.0 mW               3.987 mW
top's own logic                     12.158 mW            8.55 mW              8.349 mW
block                               73.149 mW            -                    48.154 mW
setup / hold, partition             +48.5 / +9.6 ps      -                    +49.7 / +10.1 ps
setup / hold, top                   +45.6 / +12.1 ps     -                    +42.3 / +9.4 ps
=================================== ==================== ==================== ====================

Both targets are met, the partition by 0.21 mW and the top by 1.15 mW.

Power by part
-------------

From ``flow/power_parts.py`` on the sign-off reports of runs R9 and V1 (``runs/power_1.1_R9.txt``,
``runs/power_1.2_V1.txt``), in mW at TT over the workload's window:

=================================== ============ ============
Part                                Release 1.1  Release 1.2
=================================== ============ ============
partition: flops                    1.578        1.160
partition: clock network            0.745        0.583
partition: other logic              2.279        2.243
partition                           4.602        3.987
top's own logic: flops              6.991        4.113
top's own logic: clock network      2.832        1.985
top's own logic: other logic        2.335        2.251
top's own logic                     12.158       8.349
four partitions                     18.408       15.946
eight SRAMs, Liberty views          22.583       3.858
eight SRAMs, figure of the limits   20.000       20.000
block                               73.149       48.154
=================================== ============ ============

Leakage (0.009 and 0.006 mW in a partition, 1.04 mW at the top, nearly all of it the SRAMs') is left out of the
parts above. The SRAM saving comes from gating each macro's clock with its access enable, and is clock energy of the
kit's placeholder models, so it counts toward neither target.

The flops by unit, with the clock gates that synthesis put in front of them:

============================ ======= ============= ============= =======
Unit                         Flops   R9 flops mW   V1 flops mW   Gates
============================ ======= ============= ============= =======
partition ``u_nco``          287     0.487         0.341         0
partition ``u_cmul``         224     0.437         0.438         0
partition, level             162     0.188         0.067         17
partition ``u_regs``         92      0.111         0.005         0
partition ``u_deskew``       1397    0.134         0.099         32
partition ``u_buffer``       735     0.152         0.154         16
partition ``u_lock``         28      0.035         0.021         0
top ``u_trk_*.u_feed``       1294    1.800         0.819         0
top ``u_trk_*.u_corr``       1088    1.555         0.945         0
top ``u_trk_*.u_engine``     764     0.928         0.298         0
top ``u_trk_*.u_regs``       448     0.542         0.250         0
top ``u_trk_*.u_writer``     208     0.270         0.114         0
top ``u_handover``           187     0.226         0.130         0
top ``u_combiner``           256     0.513         0.504         0
top ``u_regfile``            235     0.284         0.286         0
============================ ======= ============= ============= =======

The partition's level holds the operand registers and, new in the head's RTL, the ``core_run`` flop (163 flops); its
gates are the 17 from synthesis. The partition's other gates (48) are the deskew line's and the buffer's own
``hos_clock_gate`` cells, which release 1.1 has too. At the top, synthesis puts its 115 gates on the trackers' and
handover's banks; their flops keep their units, and the gates stand at the top's level in the sign-off report. The
multiplier, the combiner and the register file still load in every cycle and are ungated.

Clock trees
-----------

``flow/clock_cells.py`` on the routed layouts, with sign-off's power of each cell:

============ ============================== ==============================
Tree         Partition                      Top
============ ============================== ==============================
gated        298 BUFx6f, 51 BUFx16f LVT,    242 BUFx6f LVT, 0.115 mW
             0.057 mW
tap, trunk   91 BUFx6f, 2 BUFx16f LVT,      108 BUFx12, 14 BUFx16f LVT,
             0.501 mW                       1.806 mW
clock gates  65, 0.025 mW                   123, 0.065 mW
============ ============================== ==============================

No tree holds an SLVT cell. Over the top and its partitions (the project's clock check on the hand-off set),
``core_clk`` has 370.9 ps of insertion and 79.8 ps of skew over 14,191 sinks, of which 9,694 are behind gates, and
the lane clocks 177.1 ps and 25.7 ps from the partition pin. The clock gates' enables have +187.0 ps at the top and
+358.9 ps in the partition at SS (``make gate-enables-LEVEL``).

Checks and release runs
-----------------------

The 12 project checks passed on V1's layouts (``make checks-1g0``), with utilization 56.0% of 58% in the partition
and 49.7% of 52% at the top, SLVT 1.9% of all cells (LVT 9.7%), and Gray pointer bits at 130.9 ps with a spread of
18.0 ps. Flat timing over the top and its partitions gave +45.8 ps of setup at SS and +10.3 ps of hold at FF, and
agreed with the top's sign-off report in every group: within 3.5 ps in the function mode, and 40.2 ps of the 42.7 ps
allowed on the 7.3 ns of shift slack of ``core_clk``.

Run V2 is ``make release-1g0`` from a clone of 244215e with an empty build folder: SIGNOFF PASS at the release bars
for both levels (29 and 32 items, ``record`` included), all 12 project checks and the flat timing against the top's
report, exit status 0 after 3,984 s, with V1's layouts 16 of 16 files (``release_1.2_V2.txt``). Run V4 is ``make
release`` from a clone of fa47fb0: release 1.1 rebuilt to release 1.0's sums, SIGNOFF PASS at the release bars on
both levels, exit status 0 after 3,582 s (``release_1.1_V4.txt``). Run V3 is ``make release-1g2`` from a clone of 400d877: release 2.2 with
SIGNOFF PASS at the release bars on both levels and run N4's layouts, 16 of 16 files, exit status 0 after 3,209 s
(``release_2.2_V3.txt``).

What was not done
-----------------

The multiplier, the NCO's pipeline, the combiner and the register file still load in every cycle, and no operand
isolation was added. Leakage at the slow and hot corners was not reported.
