Closure at the specification's outline
======================================

The layouts of the first sign-off left both levels below the utilization targets: the partition at 55.7% of its
core against 58%, the top at 48.4% of its free area against 52%. The outline came from a growth factor of 1.15 at
both levels, while the routed runs had grown by 11 to 12%, and the top's height was rounded up in 2.16 um steps
(436 um2 of free area, about 3 points of the top's utilization, a step). This record covers the runs that set the
new outline, with the spare cells and the post-route ECO stage in place. Each was built with ``make hos_lane
hos_top`` at 8 threads, and utilization is the floorplan check's figure on the final DEF.

Changes
-------

- The outline aims 0.7 points under each limit (57.3% and 51.3%), with the growth factor taken from the last routed
  run, and rounds the height to two rows (0.54 um) instead of 2.16 um.
- 1.5% of each level's synthesized cells are added as spare-cell clusters after global placement, and their area
  is counted into the outline.
- A post-route ECO stage (``7_eco``) extracts the routed wires, repairs what misses a limit or a margin, routes the
  changes and writes the final views. The utilization therefore includes its hold buffers.
- The floorplan check now holds a band (56.5% to 58% and 50.5% to 52%), not only a ceiling, and reports the south
  band's density without a limit.

Partition runs
--------------

=== ======== ===== ================ ============ ===================== ===================== =========================
Run Growth   Aim   Margins x/y (um) ECO          Die (um)              Utilization           Result
=== ======== ===== ================ ============ ===================== ===================== =========================
O1  1.120    57.3% 0.864 / 1.08     hold 10 ps   49.248 x 82.620       58.7%                 over the band
O2  1.140    57.2% 0.864 / 1.08     see below    49.680 x 83.700       55.9%                 under the band
O3  1.125    57.3% 0.864 / 1.08     hold 10 ps   49.248 x 83.160       58.1%                 over the band
O4  1.143    57.3% 0.864 / 1.08     hold 5 ps    49.680 x 83.700       56.3%                 under, die 4,158 um2
O5  1.143    57.3% 0.432 / 0.54     hold 10 ps   48.816 x 82.620       57.2%                 in the band, 4,033 um2
=== ======== ===== ================ ============ ===================== ===================== =========================

O2 showed that the ECO stage read its "before" timing from placement estimates: the router prints that timing sees
no extracted wires until they are written and read back as SPEF. The stage now writes the extraction and reads it
at both corners before it judges anything. O4 and O5 differ only in the die margins: the partition's die width
steps in 0.432 um for the top's M5 tracks, and with 0.864 um of margin on each side a step to 49.680 um made the die
4,158 um2, over the 4,100 um2 ceiling. Halving the margins (8 sites, 2 rows) keeps the core and gives back 125 um2 of
die. In O5 the ECO added 226 hold buffers and resized 5 cells, which took the fast corner's hold from 5.8 to 10.1 ps.

Top runs
--------

=== ======== ===== ============================= ===================== =============== ==========================
Run Growth   Aim   ECO                           Die (um)              Utilization     South band density
=== ======== ===== ============================= ===================== =============== ==========================
O6  1.117    51.3% repair_design always           204.336 x 152.280     52.8%           62.4%
O7  1.130    51.3% repair only where a limit or   204.336 x 152.820     51.1%           60.3%
                   margin is missed
=== ======== ===== ============================= ===================== =============== ==========================

In O6 the ECO's slew repair inserted 742 buffers and resized 563 cells, although the extracted design missed no slew,
capacitance or fanout limit: the resizer also buffers nets that run into or over the partitions and SRAMs to sharpen
their edges. The stage now repairs slew and load only where a limit is missed, and setup or hold only where the
margin is missed. In O7 it added 274 hold buffers and resized 32 cells, for hold at the fast corner from 9.8 to
12.7 ps.

O7 was judged at global route before the detailed route: no overflow is left (the first routes overflowed on 1,548
gcell edges, the final report shows 0 on every layer), the tightest area is 110% of what the detailed route can fill
at (21.7, 65.0) um, west of the first partition's south-west corner, and 0.3% of the die is above 100%. The worst
setup paths after the ECO run from the correlation feed's taps and the pilot generator into the correlators' sums
(+34.5 ps at the slow corner); the SRAM read paths and the handover's transfer fan-out are not among the three worst
of ``core_clk``.

============================== ================= ==================
Figure                         First sign-off    O7 and O5
============================== ================= ==================
hos_lane die (um2)             4,148.6           4,033.2
hos_lane utilization           55.7%             57.2%
hos_lane setup, slow (ps)      +32.7             +41.2 (flow)
hos_lane hold, fast (ps)       +8.9              +10.1 (flow)
hos_top die (um2)              32,047            31,226
hos_top utilization            48.4%             51.1%
hos_top south band density     56.8%             60.3%
hos_top setup, slow (ps)       +53.9             +34.5 (flow)
hos_top hold, fast (ps)        +9.9              +12.7 (flow)
============================== ================= ==================

Figures marked (flow) are the ECO stage's own, on its extraction; sign-off's are in the sign-off records.

The sign-off command passed both layouts in whole runs S9 (``hos_lane``) and S10 (``hos_top``), commit b9e23b1, whose
figures are in ``runs/signoff.csv``: setup +48.3 ps and hold +9.1 ps in the partition, setup +41.1 ps and hold
+12.0 ps at the top, cell area 2,216 and 3,837.5 um2 by its own count, no DRC marker in the judged rules, and no
objection to the spare cells in ``structure``, ``equiv``, ``rtl``, ``placement`` or ``constrained``. A clone of
commit 7d9a8ff with an empty build folder rebuilt both levels to the same final DEFs, byte for byte.

After the lock machine fix
--------------------------

The fix of the lock machine (its count wraps modulo the spacing while locked) added 24.7 um2 to each partition's
synthesized cells (1,723.6 to 1,748.3 um2, 10,933 to 11,190 cells). With the same settings the partition's width
then rounded to the next pin step, 49.248 um, and the top, four partitions wide, grew to 206.064 um.

=== ======================================= ===================== ============= ===============================
Run Change                                  Die (um)              Utilization   Result
=== ======================================= ===================== ============= ===============================
O8  partition after the fix                 49.248 x 82.620       56.8%         in the band, 4,068.9 um2
O9  top on O8, margins 1.296 / 1.08 um      206.064 x 152.280     51.0%         31,380 um2, over the 31,300 ceiling
O10 top margin above and below 0.54 um      206.064 x 151.200     51.5%         in the band, 31,157 um2
=== ======================================= ===================== ============= ===============================

Two rows of margin above and below the top's core, as in the partition, gave back 223 um2 of die. In O10 the ECO
added 229 hold buffers and resized 24 cells, for hold at the fast corner from 9.3 to 12.9 ps, and the partition's
ECO in O8 added 190 hold buffers (9.2 to 10.2 ps). Sign-off passed both in whole runs S11 (``hos_lane``, commit
f4579cb) and S12 (``hos_top``, same commit): setup +48.5 and +45.6 ps, hold +9.6 and +12.1 ps.
