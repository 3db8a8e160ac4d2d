Outline from the routed cell area
=================================

The floorplan scripts first sized each outline from the synthesized cell area at the specification's utilization.
Scan twins, port buffers, timing repair, the clock tree and hold buffers then added 17 to 30% of cell area, and the
project's floorplan check failed both levels on the routed layout:

========= ================= ======== ========
Level     At the floorplan  Placed   Routed
========= ================= ======== ========
hos_lane  57.6%             67.7%    72.5%
hos_top   49.6%             61.5%    63.9%
========= ================= ======== ========

The outline is now sized for the finished layout: the synthesized area, plus the scan twins' extra width, times a
growth factor measured on these runs (1.15 in the partition, 1.18 at the top). The script logs all three numbers. The
partition also became wider (aspect 1.4), so that four partitions span a band wide enough for the keep-out, six SRAM
columns and the east-edge logic.

========= ============================ ============================
Level     Outline                      Routed utilization
========= ============================ ============================
hos_lane  54.0 x 75.6 um               56.7% (limit 58%)
hos_top   225.1 x 146.9 um             43% of the free area (52%), south band 49.5%
========= ============================ ============================

The top's free area is set by the stacked SRAM pairs, which fix the height of the south band, and by the band's width,
which must hold the keep-out, six SRAM columns and the east-edge logic. The top's own logic therefore fills 43% of it,
below the 52% target, and the die cannot get smaller without moving SRAMs out of the band.
