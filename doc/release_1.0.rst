Release 1.0
===========

Release 1.0 of Gordes-HOS is the block as built from commit a358993: four lane partitions (``hos_lane``) in a top
(``hos_top``) with eight SRAMs, in ASAP7 at 1.0 GHz. From a clone of that commit with an empty build folder, ``make
release`` rebuilt both levels from RTL to GDS, the post-route ECO stage included, built the hand-off set, ran the
project checks and ran the sign-off command with its release bars on the partition and then on the top. Both levels
gave SIGNOFF PASS in both modes, and every project check passed (run R1, ``runs/release_1.0.rst``).

What it contains
----------------

- RTL of both levels, frozen since RTL freeze apart from the lock machine fix below, and the reference model
- the partition testbench, which is the partition's design bench, and the top-level testbench, each passing the
  release bars for mutants and coverage on its own
- constraints by mode (``func``, ``shift``), the flow from synthesis to GDS with spare cells and a post-route ECO
  stage, and the project checks
- the hand-off set (``make handoff``): GDS, LEF, Liberty at SS, TT and FF, final netlists, one SPEF per level,
  stand-alone constraints by mode, the Gray-bus report and the lane stress report
- the specification, the interface, the design review, the integration notes and the run records

Changes since the first sign-off
--------------------------------

- The outline follows the measured growth of each level, so the utilization lands within 1.5 points under each
  limit: 56.8% in the partition and 51.5% of the top's free area, with the die under the outline ceilings
  (``runs/outline_closure.rst``).
- Spare-cell clusters (15 in each partition, 28 in the top) for metal-only changes.
- A post-route ECO stage on the routed database, which every build runs and which logs what it changed.
- The partition testbench is the partition's design bench, and the top-level bench took in the second top bench's
  runs, so no bar rests on a bench that a release does not count.
- The five tracker and correlation-feed assertions are back, judged only once the reset has acted
  (``runs/assertions_gatesim.rst``).
- The lock machine counts modulo the marker spacing while locked. Before, a centring step that skipped a locked
  lane's marker word left its count past the spacing for good, and the lane stayed locked when its markers stopped.
  The top-level bench found the fault.
- The flat timing check reads the hand-off set itself, and the hand-off constraints stand alone.

Figures
-------

=================================================== ========================= =========================
Figure                                              ``hos_lane``              ``hos_top``
=================================================== ========================= =========================
setup slack at SS, worst over both modes            +48.5 ps                  +45.6 ps
hold slack at FF, worst over both modes             +9.6 ps                   +12.1 ps
die                                                 49.248 x 82.620 um        206.064 x 151.200 um
die area (ceiling)                                  4,068.9 um2 (4,100)       31,157 um2 (31,300)
utilization                                         56.8% of the core         51.5% of the free area
routing layers                                      M2-M6                     M2-M7
static IR drop                                      0.16%                     1.03%
power at TT over the workload's window              4.60 mW                   73.15 mW (SRAMs estimated)
synthesized cells                                   11,190                    20,429 (own logic)
mutants caught by the level's own bench             30 of 30, 20 of 20        29 of 30, 18 of 20
coverage by the level's own bench (lines, branches) 100%, 100%                99.6%, 98.6%
DRC markers in the judged rules                     0                         0
=================================================== ========================= =========================

The flat timing of the hand-off set over the top and its four partitions gives +36.1 ps of setup and +10.2 ps of
hold. The ``core_clk`` tree has 366.7 ps of insertion and 53.1 ps of skew with OCV, the lane clock trees 161.4 ps
and 41.8 ps, and the Gray pointer bits reach their synchronizers in at most 184.1 ps, 62.8 ps apart. The flat
timing agrees with the top's sign-off report in every group, setup is met at every corner, and the lane input,
demodulator and register port budgets are met. SLVT cells are 3.3% of all cells. The partitions stand 2.16 um apart.
The demodulator gets 0.5 samples a cycle at ``dmd_data``, and the lane stress runs of three seeds are bit-exact over
40,831 to 40,840 cycles. The run record (``runs/release_1.0.rst``) has the rest, and the sign-off runs' check lines
are in ``runs/signoff/``.

Known limits
------------

- The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram7_128x64``. Their timing is typical only (used at every
  corner with a 10% derate), and they have no layout. Sign-off counts each at its Liberty view's power, clock
  energy on every edge whether it is accessed or not (about 2.8 mW), plus the 2.5 mW that the limits add, so about
  5.3 mW a SRAM. Paths through them, the top's power and its IR drop are estimates, and the real memories must be
  put in their place.
- The block has about 65,200 cells over all levels with the 8 SRAMs (``NCORR`` = 8) against the plan's 103,000,
  because the lane partition came out at about half of its planned 21,000 cells (``runs/first_synthesis.rst``).
  Nothing was added to reach a size.
- Hold margin at the fast corner is about 10 ps at both levels, which the ECO stage sets on purpose.
- The top's LEF obstructs M1 to M7 over the whole die, the PLL keep-out included (integration notes, "Keep-out").
- No test patterns were made, so fault coverage is unknown. The scan chains are shifted through by a project check.
- Sign-off's DRC ran on a sample of windows of each die, and its LVS traces metal to the cells' pins without device
  extraction, since the kit has no LVS deck. Crosstalk, dynamic drop, electromigration and antennas were not checked.
- The reference model's lock machine does not model the centring step or the wrap. The benches check both at the
  pins.
- Survivors of the release draws are listed with their reasons in the testbench README.
