Lane partition, first pass to GDS
=================================

The first synthesis of ``hos_lane`` gave 10,771 cells (2,978 flops, 48 clock gates) and 1,707 um2 at SS. The outline
came from that area at 58%, 38.4 x 84.2 um. Scan swapped 2,976 flops and the chains were stitched by location into
two ``lane_rclk`` chains of 368 and 367 flops and six ``core_clk`` chains of at most 374.

========================= =========== ============
Figure                    Placed (L1) Routed (L2)
========================= =========== ============
core_clk setup at SS      +53.4 ps    +33 ps
core_clk hold at FF       +1.4 ps     +9.8 ps
lane_rclk setup at SS     +158.5 ps   +304 ps
global route overflow     0           0
router DRC markers        -           0
cell area                 1,995 um2   2,130 um2
========================= =========== ============

Timing was met from the first run, so the pipeline of the lane needed no change. Hold at FF was thin before the
clock tree and was repaired there. The utilization of the routed layout, 72.5%, broke the specification's 58%,
which the project checks found (``checks/README.rst``), and the outline was sized again (``outline.rst``).
