Release 1.0 (run R1)
====================

Release 1.0 was built by ``make release`` in a fresh clone of commit a358993, with an empty build folder, on the
15-core machine with the flow's thread count pinned at 8. The target rebuilt both levels from RTL to GDS (the
post-route ECO stage included), wrote the hand-off set, ran the twelve project checks, ran the sign-off command with
``--release`` on the partition and then on the top, and held the flat timing of the hand-off set against the top's
sign-off report. The final DEFs of both levels equal, byte for byte, those of the working build that sign-off runs
S11 and S12 passed. The
whole target took 2,490 s and ended with exit status 0.

=============================================== ================ ================================================
Step                                            Wall time        Verdict
=============================================== ================ ================================================
layout, ``hos_lane`` (10 stages)                68 s             0 router DRC markers, ECO: 190 hold buffers
layout, ``hos_top`` (10 stages)                 123 s            0 router DRC markers, ECO: 229 hold buffers
hand-off set (constraints, reports, stress)     about 12 min     12 of 12 constraint read-backs pass
project checks                                  about 1 min      0 of 12 failed
sign-off ``hos_lane --release``                 433 s            SIGNOFF PASS, 28 passed
sign-off ``hos_top --release``                  1,145 s          SIGNOFF PASS, 30 passed
flat timing against the top's report            under 1 min      func and shift pass, every gap within tolerance
=============================================== ================ ================================================

Main figures
------------

=================================================== ========================= =========================
Figure                                              ``hos_lane``              ``hos_top``
=================================================== ========================= =========================
setup slack, worst over modes and corners           +48.5 ps                  +45.6 ps
hold slack, worst over modes and corners            +9.6 ps                   +12.1 ps
die                                                 49.248 x 82.620 um        206.064 x 151.200 um
die area (ceiling)                                  4,068.9 um2 (4,100)       31,157 um2 (31,300)
utilization by the floorplan check                  56.8% (56.5% to 58%)      51.5% (50.5% to 52%)
synthesized cells                                   11,190                    20,429
static IR drop (limit)                              0.16% (1%)                1.03% (2%)
power on the workload window                        4.60 mW                   73.1 mW (SRAMs estimated)
mutants, own bench alone (all / control)            30 of 30 / 20 of 20       29 of 30 / 18 of 20
coverage, own bench alone (lines / branches)        100% / 100%               99.6% / 98.6%
DRC markers in the judged rules                     0                         0
=================================================== ========================= =========================

=================================================== =========================================================
Project check                                       Figure
=================================================== =========================================================
flat timing, func and shift, SS and FF              worst setup +36.1 ps (core_clk), hold +10.2 ps (lane clocks)
core_clk tree at SS                                 366.7 ps insertion, 53.1 ps skew with OCV (600 / 100)
lane clock trees at SS, from the pin                161.4 ps insertion, 41.8 ps skew with OCV (350 / 80)
Gray pointer bits                                   184.1 ps worst, 62.8 ps spread (800 / 150)
SLVT share                                          3.6% partition, 2.6% top, 3.3% in all (under 32%)
scan shift                                          44 chains, no wrong or unknown bit
four-state run from X                               no unknown control output after reset
=================================================== =========================================================

The check lines and verdicts of both sign-off runs are in ``runs/signoff/``, the checks' output in
``runs/checks/final.txt``, the stress runs of the hand-off set in ``runs/lane_stress.txt``, and the recorded figures
in ``runs/signoff.csv``, written by runs S11 and S12 on the same layouts, which the release's ``record`` check
compared within 2% (21 of 21 and 25 of 25 items passed).

What it left out
----------------

The sign-off command's own notes say what its checks did not cover: DRC ran on a sample of each die's windows, LVS
traced metal to the cells' pins without device extraction (the kit has no LVS deck), the SRAMs' timing and power
are typical-only estimates, and the ``rtl`` check rests a few compare points on random cycles instead of a proof.
The bad-input cases of the project checks were run in the same build folder after the release (``make
check-cases`` and ``make case-timing`` once the top's report existed): every one of the 15 cases failed its check, as it must.

Sums of the final views
-----------------------

``runs/release_1.0.sums`` holds the SHA-256 of release 1.0's final views as run R1 built them (written by
``flow/layout_sum.py`` from that run's build folder, with a GDS summed over its records with the time stamps set to
zero and a LEF with its pins in name order). The two that define the layout:

================================ ==================================================================
File                             SHA-256
================================ ==================================================================
``hos_top/final/hos_top.def``    ``c1c60454119d4cbe684aaca3603c1a2b6a65f9295710d8d461f8533857a25e75``
``hos_top/final/hos_top.gds``    ``46ec9706d3e855936585e79cab5f53905eae95f5fc5084fa4bca8d7d1507aa94``
``hos_lane/final/hos_lane.def``  ``48bca5270cd1c76f6ee80b3c0e39f879897dbd8b6158b340f1db44b34e881997``
``hos_lane/final/hos_lane.gds``  ``d64e638c4439776bc585ec40520493d7539b68f23efd81e2d0fcda9b3d14b625``
================================ ==================================================================

The build of release 1.1 rebuilds release 1.0 from commit a358993 in ``build/base_1.0`` (``make base``) and stops
unless every file matches these sums. A rebuild in another build folder, at the flow's fixed thread count, matched
all 16.
