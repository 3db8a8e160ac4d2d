Top, first pass to GDS
======================

The top was floorplanned from the data flow on the partition's abstract: the four partitions along the north edge,
the south-west keep-out, each tracker's four SRAMs in the south band with the 128x64 pairs stacked, and the register
port and demodulator interface at the east edge. ``core_clk`` runs from the west pin on a planned trunk and an H-tree
to the four partition pins, with the top's sinks tapped from the centre. It placed with +40 ps on ``core_clk`` at SS
(T1).

The first detailed route left 75 DRC markers, all on M7 over the partitions. The lane ports had been buffered in the
south band, so each lane bit went down across its partition to a buffer and back up to the partition's north pins.
The lane port buffers were placed in a strip of rows above the partitions instead, with a soft blockage that keeps
other logic out of it, since sign-off wants a buffer at every port and the lane budget already allows for one. The
route then had no marker (T2), and 85 nets that had crossed the partitions on M7 were gone.

================================ ============ =============
Figure                           T1 (placed)  T2 (routed)
================================ ============ =============
core_clk setup at SS             +40 ps       +30 ps
hold at FF                       -            +9 ps
router DRC markers               -            75, then 0
core_clk insertion, flat         -            373 ps
core_clk skew with OCV, flat     -            68 ps
================================ ============ =============

The stacked SRAM pairs first touched at their seam, which gave two more markers. They are now 0.96 um apart.
