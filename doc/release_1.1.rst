Release 1.1
===========

Release 1.1 of Gordes-HOS adds a cancel of a pending handover. Software arms a handover with ``HO_ARM`` and may then
lose the target beam. A write of ``HO_ARM`` with bit 31 set now clears the armed handover without an error, as the
specification states in section "Cancel". The change is made on release 1.0's top in metal and vias alone, with
spare cells, the way a released block is fixed. The partition and every base layer are release 1.0's.

From a clone of commit af26c27 with an empty build folder, ``make release`` rebuilt release 1.0 from its commit,
held its layouts to the sums of its record, applied the change, built the hand-off set, ran the project checks on
the changed layout and ran the sign-off command with its release bars on the partition and on the changed top. Both
levels gave SIGNOFF PASS in both modes, the top with its ``frozen`` check passing, and every project check passed
(run R3, ``runs/release_1.1.rst``). The sign-off runs' check lines are in ``runs/signoff/``.

``make release`` still builds release 1.1 from later commits, and each rebuild was run from a clone with an empty
build folder:

======= ======== ======================================================================================================
Run     Commit   Result
======= ======== ======================================================================================================
R5      1c7491c  the same figures, SIGNOFF PASS at both levels (``runs/release_1.1_R5.txt``)
R9      1496526  SIGNOFF PASS at the release bars on both levels, every project check passing and every figure of
                 run R3, status 0 (``runs/release_1.1_R9.txt``)
N5      a8c65fa  release 1.0's sums (16 of 16 base files, 8 of 8 partition files, the top's abstract), SIGNOFF PASS at
                 the release bars on both levels, all 12 project checks and the record check passing, status 0
                 (``runs/release_1.1_N5.txt``)
======= ======== ======================================================================================================

What changed
------------

- RTL: the register file passes bit 31 of the ``HO_ARM`` write to the handover controller, which gates the arm strobe
  with it and clears the armed and next bits on a cancel. The specification, the interface and the design review
  (cases C1 to C5) state the cancel and its edges around a frame start.
- Reference model and top-level bench: the handover run cancels a pending arm, cancels at edges -2 to 2 of a frame
  start and of the frame before it, cancels with nothing armed, and arms after a cancel, with ``HO_ARM``,
  ``HO_COUNT``, ``STATUS`` and ``ERR.late`` read back. Three faults in the cancel logic must each fail the bench in
  sign-off.
- Layout: five spare cells of cluster 25 (a ``NOR2x1``, a ``NAND2x1``, two ``INVx2`` and an ``AO22x1`` used as an
  AND) joined to the handover logic. Ten nets changed, on M1 to M4 and V1 to V3. No cell was added, removed, moved or
  resized, and no cell, base layer, pin or wire outside the ten changed nets differs from release 1.0 (integration
  notes, "Release 1.1 change").
- Flow: ``make base`` rebuilds release 1.0 and checks it against ``runs/release_1.0.sums``. The metal-only stage
  (``flow/metal_eco.tcl``, ``flow/metal_eco_route.tcl``, ``flow/metal_eco_final.tcl``) takes spares by query,
  refuses any other cell, routes only the nets that it touched with every other net held, checks that no other wire
  moved, and logs cells, distances, nets, layers and slacks. ``make metal`` makes the change on release 1.0's top.
  ``make hos_top`` still builds the 1.1 RTL from scratch as the base of a later all-layer spin. ``make checks`` and
  ``make check-cases`` take ``CHECKS_VIEWS=build/metal`` to run on release 1.1's layouts after a release.
- Hand-off set: new netlist, SPEF, timing views and GDS of the top. ``hos_top.lef`` and the partition's files are
  release 1.0's, which ``release_1.0_sums.txt`` in the set shows.

Figures
-------

The layout figures of release 1.1 equal release 1.0's wherever the change does not reach: the partition is the same
file for file, and the top differs in ten nets. The all-layer column is the 1.1 RTL built from scratch (run A1),
recorded as the base of a later spin and not released.

=================================================== ================= ================= =================
Figure (top)                                        Release 1.0 (R1)  Release 1.1 (R3)  All-layer (A1)
=================================================== ================= ================= =================
setup slack at SS, worst over both modes            +45.6 ps          +45.6 ps          +66.4 ps
hold slack at FF, worst over both modes             +12.1 ps          +12.1 ps          +12.5 ps
worst slack of the paths through the change, SS     -                 +485.7 ps setup   -
die                                                 206.064 x 151.200 same              206.064 x 151.740
die area (ceiling 31,300 um2)                       31,157 um2        31,157 um2        31,268 um2
cells added, removed, resized, moved                -                 0, 0, 0, 0        -
nets rerouted                                       -                 10                -
static IR drop (limit 2%)                           1.03%             1.03%             1.03%
DRC markers in the judged rules                     0                 0                 0
=================================================== ================= ================= =================

The flat timing of the hand-off set gives +36.1 ps of setup and +10.2 ps of hold, the ``core_clk`` tree 366.7 ps of
insertion and 53.1 ps of skew with OCV, the lane clock trees 161.4 ps and 41.8 ps, and the Gray pointer bits reach
their synchronizers in at most 184.1 ps, 62.8 ps apart, all as in release 1.0. The partition keeps +48.5 ps of setup
and +9.6 ps of hold. The top-level bench alone catches 29 of 30 drawn mutants and 18 of 20 in control logic, with
99.6% of lines and 98.6% of branches covered. Every other figure in the release notes of release 1.0 holds for
release 1.1 as well, since the change reaches only ten nets of the top. Power at TT over the workload's window is
4.60 mW a partition and 73.15 mW for the block, with the SRAMs estimated (power by part from run R9 in
``runs/power_1.1_R9.txt``).

Known limits
------------

Release 1.0's known limits hold (``doc/release_1.0.rst``). Beside them:

- M4 and V3 change where two rerouted nets lost their release 1.0 wires, although the new wires lie on M1 to M3.
  Keeping those wires would have needed a partial rip-up of a net, which the stage does not do.
- The default draw of mutants has no mutant in the cancel's few lines. Three faults in sign-off and eight hand-made
  changes run once on the RTL stand in for it (testbench README).
- The base rebuild needs the repository's history (commit a358993) in the clone.
- The hand-off SPEF and Liberty views are the flow's extraction, about 10% above sign-off's in wire capacitance.
