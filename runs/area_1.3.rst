Release 1.3: area of the 1.0 GHz grade by the cause of its hold cells
=====================================================================

Release 1.2 met its power targets with the clock gates of release 2.2, but its layouts carry many more hold cells
than release 1.1's did. Release 1.3 counts them by cause before any change, fixes the area goals from that count,
and then removes the cells where they come from. All figures are from the flow's final layouts unless a row
names a sign-off run.

Cause run (G1)
--------------

``flow/hold_classes.tcl`` assigns every hold cell of a routed layout to the endpoint that it pads, at FF with
propagated clocks, and sorts it by the path behind that endpoint. A scan input takes its launch flop from the
chain's wiring; every other pin takes the start of its worst hold path. Skew is capture less launch, each counted
from the common point of the two clock paths, and the unshared path is the clock cells below that point on both
sides. ``make case-hold-classes`` cuts the output of one hold cell of release 1.2's partition and must see the
script stop with ``hold cell hold1024 drives no net``; it did. The reports are in ``runs/hold``.

Release 1.1's layouts are release 1.0's partition and release 1.1's top, rebuilt at commit 153c345 to release
1.0's sums. Release 1.2's are run V1's (``runs/release_1.2.sums``). Release 1.3's are those of attempt E4, which
run Y1 signed off.

Partition, hold cells and their area (um2):

=================== ============ ============ ============
Class               Release 1.1  Release 1.2  Release 1.3
=================== ============ ============ ============
scan input          944 / 69.02  836 / 60.94  2 / 0.12
same leaf           0            0            0
leaves of one tree  0            0            0
gated and tap trees 0            0            0
ports and crossings 342 / 27.96  227 / 20.89  232 / 16.56
total               1286 / 96.99 1063 / 81.84 234 / 16.68
=================== ============ ============ ============

Top:

=================== ============== ============== ============
Class               Release 1.1    Release 1.2    Release 1.3
=================== ============== ============== ============
scan input          239 / 17.69    1258 / 102.09  20 / 1.17
same leaf           0              0              0
leaves of one tree  2 / 0.15       3 / 0.22       0
gated and tap trees 0              324 / 26.86    22 / 1.33
ports and crossings 1285 / 107.41  915 / 76.73    691 / 42.22
total               1526 / 125.24  2500 / 205.90  733 / 44.72
=================== ============== ============== ============

In release 1.2 the scan inputs are the largest class at both levels. Their skew is small (12.6 ps mean in the
partition, 19.0 ps at the top, 43.7 ps worst), but an SI path has almost no logic, so each ps of skew and of the
5% derate on about 137 ps of unshared clock path (9.4 cells in the partition, 6.0 at the top) needs padding. At
the top the gated trees add 324 cells at a mean skew of 29.3 ps. The ports and crossings class is mostly the
partitions' and SRAMs' pins at the top (822 cells) and the partition's inputs (227), whose port budgets give no
hold time. No hold cell sits on a clock crossing or a synchronizer. Release 1.1's top, without clock gates, pads
only 239 scan inputs.

Goals
-----

Each goal is release 1.2's ``cell_area_um2`` (run V1) less 80% of the scan-input class's area and 80% of HB1's
saving of 0.0146 um2 on every other hold buffer, rounded down, as committed in 153c345 before any change:

========= ================= ================ ===================== =====================
Level     Release 1.2 (V1)  Scan-input area  Other hold buffers    Goal
========= ================= ================ ===================== =====================
partition 2,188.74 um2      60.94 um2        227                   2,137 um2
top       3,717.17 um2      102.09 um2       1,242                 3,620 um2
========= ================= ================ ===================== =====================

For the partition, 2,188.74 - 0.8 x 60.94 - 0.8 x 0.0146 x 227 = 2,137.3 um2, and for the top
3,717.17 - 0.8 x 102.09 - 0.8 x 0.0146 x 1,242 = 3,621.0 um2.

Attempts
--------

============ ========= ==================================================== ============ ============ ===========
Attempt      Commit    Change                                               Partition    Top          Hold cells
============ ========= ==================================================== ============ ============ ===========
release 1.2  fa47fb0   (run V1)                                             2,188.74     3,717.17     1,063/2,500
E1           see below re-stitch, children of a tree node west to east;     2,129.48     3,673.23     386/1,884
                       HB1 for hold at both levels
E2           895b81e   re-stitch nearest child first, slews of the new      2,123.88     3,636.94     330/2,067
                       chain wires repaired
E3           see below E2 without HB1 at the top                            2,123.88     3,671.46     330/1,958
E4           6c5e870   E2, hold repair pads only the ends that miss the     2,120.53     3,531.49     234/733
                       10 ps margin
============ ========= ==================================================== ============ ============ ===========

E1 stitched the chains again in the clock-tree stage, leaf by leaf along the tree, with each node's children in
order of their x position. The scan-input class fell to 16 cells in the partition and 40 at the top, and the
partition met its goal. The top did not: its ECO stage found three slew violations and then buffered 733 nets
that met every limit (+46 um2 of buffers). The violations came from chain wires that jumped between far
branches of the tree::

    u_deskew.dsk_delay[18]$_DFFE_PP_/SI   320.00  390.92  -70.92 (VIOLATED)
    u_combiner.pair_i[13]$_DFF_P_/QN      320.00  385.81  -65.81 (VIOLATED)

E1 differs from E2 in ``flow/scan_restitch.tcl`` alone: ``tree_order`` sorted each node's children by x, then y,
and the clock-tree stage ran no ``repair_design`` after the re-stitch.

E2 takes each node's children nearest first from where the chain stands, and repairs the slews of the new chain
wires right after the re-stitch (3 buffers in the partition, 23 at the top). The ECO stage then had no limit to
repair. The top still missed by 17 um2, because its ports and crossings class grew from 915 to 1,779 cells with
the top placed again on the new partition views.

E3 tested whether HB1 cost the top area on the long hold strings at the SRAMs and partitions. It did not: with
buffers alone the top's hold cells took 161.17 um2 against 127.43, so HB1 stays at both levels. The diff against
E2 was the removal of ``set cts_hold_cells {HB1xp67_ASAP7_75t_R}`` from ``flow/hos_top_1g0.cfg.tcl``.

E4 followed the ports and crossings class to its paths. On E2's top, the path into
``u_regfile.cfg_rdata_q[3]`` had 16.3 ps of hold slack after global routing, above the 10 ps margin, and still
left the routing stage with four HB1 cells and 51.0 ps. The routing stage's repair found 100 ends under the
margin, the worst at +2.3 ps, and added 1,271 cells to lift them to +10.0 ps::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   2.312 |   0.000 | u_combiner.data_q\[123\]$_DFF_P_/D
        final |      14 |    1271 |            0 |    +0.3% |  10.048 |   0.000 | u_reg_front.req_wdata\[14\]$_DFFE_PP_/D

The tool set's hold repair also pads ends that meet the margin narrowly unless told to leave them. With that
option set through the hold repair hook (``cts_hold_missed_only``), the margins stay at 10 ps and the routing stage
adds 30 cells. Both goals are met, the partition by 16.5 um2 and the top by 88.5 um2.

Release 1.3
-----------

Sign-off run Y1 on E4's layouts, with utilization from the floorplan check of ``make checks-1g0`` on the same
layouts:

=============================== ============ ============ ============ ============
Item                            Partition    Partition    Top          Top
                                release 1.2  release 1.3  release 1.2  release 1.3
=============================== ============ ============ ============ ============
``cell_area_um2``               2,188.74     2,120.53     3,717.17     3,531.49
goal                            -            2,137        -            3,620
utilization                     56.0%        54.3%        49.7%        47.3%
scan-input hold cells           836          2            1,258        20
power (partition / own logic)   3.99 mW      3.97 mW      8.35 mW      8.12 mW
setup, worst corner             +49.7 ps     +39.7 ps     +42.3 ps     +65.1 ps
hold                            +10.1 ps     +10.3 ps     +9.4 ps      +5.3 ps
=============================== ============ ============ ============ ============

The scan-input class is 0.2% of release 1.2's in the partition and 1.6% at the top, against at most 20%. The
chains keep release 1.2's clocks, lengths and falling-edge counts exactly (compared chain by chain with release
1.2's report), and ``check-scan`` shifts a pattern through all 8 partition chains and 44 top chains of the final
netlists. Their order is new; the integration notes list them.

The top's hold slack at sign-off fell from +9.4 ps to +5.3 ps. The flow's hold repair now pads only the ends under
its 10 ps margin in the flow's own timing, which read +10.2 ps at the top; sign-off, with its own extraction, reads
some of those ends about 5 ps lower. The margin itself did not move.

Not checked here: the top's remaining ports and crossings cells were not traced further, and the flat timing of
the block against the top's report is held by the release run, not by Y1.
