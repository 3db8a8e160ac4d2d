Integration notes
=================

Gordes-HOS is handed over as one hard block, ``hos_top``, of 206.064 x 151.200 um. Its four lane partitions
(``u_lane0`` to ``u_lane3``, each a ``hos_lane`` of 49.248 x 82.620 um) sit in a row along the north edge, lane 0 in
the west, so that each lane's PHY can abut the edge right above its partition. The top's own logic and its eight
SRAMs fill the south band, and the south-west corner is left empty for the core PLL. Everything below refers to the
views in the hand-off set (last section), and nothing in it needs the flow or its scripts.

Pins
----

Signal pins are on M5 on the north and south edges and on M4 on the east and west edges. The chip should drive every
input, clocks included, at least as strongly as a ``BUFx4_ASAP7_75t_R``, and load each output with no more than
10 fF, since the block was timed so. The tables below give each bus's span along its edge. They are written by
``scripts/gen_pin_table.py`` from the routed top's LEF, and the exact shape of every pin is in ``hos_top.lef``.

.. Pin map: written by scripts/gen_pin_table.py from the routed top's LEF. Run it again after a new layout.

North edge (y = 151.2 um), west to east:

==================== === ===== ===== =========== =======
Pins                 Dir Layer Count x from (um) to (um)
==================== === ===== ===== =========== =======
``lane0_data[39:0]`` in  M5    40    30.01       44.99
``lane_rclk0``       in  M5    1     39.52       39.52
``lane_rst_n0``      in  M5    1     41.15       41.15
``lane0_valid``      in  M5    1     41.44       41.44
``lane1_data[39:0]`` in  M5    40    81.42       96.40
``lane_rclk1``       in  M5    1     90.92       90.92
``lane_rst_n1``      in  M5    1     92.56       92.56
``lane1_valid``      in  M5    1     92.84       92.84
``lane2_data[39:0]`` in  M5    40    132.83      147.80
``lane_rclk2``       in  M5    1     142.33      142.33
``lane_rst_n2``      in  M5    1     143.96      143.96
``lane2_valid``      in  M5    1     144.25      144.25
``lane3_data[39:0]`` in  M5    40    184.24      199.21
``lane_rclk3``       in  M5    1     193.74      193.74
``lane_rst_n3``      in  M5    1     195.37      195.37
``lane3_valid``      in  M5    1     195.66      195.66
==================== === ===== ===== =========== =======

East edge (x = 206.064 um), south to north:

====================== === ===== ===== =========== =======
Pins                   Dir Layer Count y from (um) to (um)
====================== === ===== ===== =========== =======
``dmd_data[31:0]``     out M4    32    50.32       59.15
``reg_wdata[31:0]``    in  M4    32    50.41       62.80
``dmd_frame_start``    in  M4    1     50.51       50.51
``dmd_symcount[15:0]`` in  M4    16    51.47       54.92
``reg_rst_n``          in  M4    1     53.29       53.29
``reg_rdata[31:0]``    out M4    32    53.87       61.07
``reg_addr[11:0]``     in  M4    12    55.21       61.55
``reg_we``             in  M4    1     56.75       56.75
``dmd_valid``          out M4    1     57.42       57.42
``reg_req``            in  M4    1     57.90       57.90
``reg_ack``            out M4    1     58.09       58.09
``reg_clk``            in  M4    1     61.84       61.84
====================== === ===== ===== =========== =======

South edge (y = 0 um), west to east:

=========================== === ===== ===== =========== =======
Pins                        Dir Layer Count x from (um) to (um)
=========================== === ===== ===== =========== =======
``scan_in[7:0]``, lane 0    in  M5    8     34.48       49.64
``scan_out[7:0]``, lane 0   out M5    8     35.05       48.20
``scan_in[43:32]``, top     in  M5    12    35.44       205.26
``scan_in[15:8]``, lane 1   in  M5    8     53.48       101.10
``scan_out[15:8]``, lane 1  out M5    8     61.07       99.66
``scan_out[43:32]``, top    out M5    12    95.34       100.14
``scan_in[23:16]``, lane 2  in  M5    8     104.84      152.46
``scan_en``                 in  M5    1     109.26      109.26
``scan_out[23:16]``, lane 2 out M5    8     112.43      151.02
``scan_in[31:24]``, lane 3  in  M5    8     156.30      203.92
``scan_out[31:24]``, lane 3 out M5    8     163.88      202.48
=========================== === ===== ===== =========== =======

West edge (x = 0 um), south to north:

============== === ===== ===== =========== =======
Pins           Dir Layer Count y from (um) to (um)
============== === ===== ===== =========== =======
``core_clk``   in  M4    1     36.78       36.78
``core_rst_n`` in  M4    1     40.81       40.81
============== === ===== ===== =========== =======

.. End of the pin map

Clocks
------

All three kinds of clock are asynchronous to one another. Every crossing inside the block goes through a
synchronizer or is qualified by a synchronized flag, and the block's constraints bound each crossing's wire and logic
delay (1,000 ps, without clock latency) instead of timing it, so the chip needs no exception of its own for them.

=============== ======================== ============================================= ======== ========
Clock           Pin                      Source                                        Function Shift
=============== ======================== ============================================= ======== ========
``core_clk``    west edge, y = 36.78 um  core PLL, in the keep-out just south of the   1.0 GHz  100 MHz
                                         pin
``lane_rclkN``  north edge, above lane N lane N's PHY, forwarded with the lane's data  250 MHz  100 MHz
``reg_clk``     east edge, y = 61.84 um  control CPU, with the register port           100 MHz  100 MHz
=============== ======================== ============================================= ======== ========

Inside the block, ``core_clk`` runs on a planned trunk from its pin to an H-tree under the partition row, which takes
it to the four partitions' clock pins and to a tap for the top's own registers. A lane clock reaches only its own
partition. The budgets of the core-side and register ports count from the clock's mean arrival at the block's
registers (see Port budgets). In the release 1.0 layout, whose clock tree release 1.1 keeps, that arrival is about
329 ps after the ``core_clk`` pin and 69 ps after the ``reg_clk`` pin at SS (sign-off run R1, clock figures).

Resets
------

Each domain has its own active-low reset. A reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock, so its release needs two edges of that clock and may come at any time. The wire from
each reset pin to its synchronizer is bounded to 1,000 ps and has no hold check.

=================== ======================== ================================================================
Reset               Pin                      What it resets
=================== ======================== ================================================================
``core_rst_n``      west edge, y = 40.81 um  the top and the core side of all four partitions
``lane_rst_nN``     north edge, above lane N lane N's ``lane_rclkN`` logic
``reg_rst_n``       east edge, y = 53.29 um  the register port's ``reg_clk`` front end
=================== ======================== ================================================================

The resets may be applied and released in any order, and each one alone leaves the others' domains working, as the
specification describes in section "Resets". ``core_rst_n`` must stay low for at least 8 ``core_clk`` cycles (two
``lane_rclk`` periods), the least that every lane's write side is sure to see. A shorter core reset may go unseen
there, and words sent before its release can then be read after it. At power-up all six are held low until the clocks
run. Then ``core_rst_n`` and ``reg_rst_n`` are released, and each lane's reset once its PHY clock is stable. Software
then programs each lane's marker and spacing and only then enables the lane in ``CTRL``. A lane reset later on drops
that lane alone, and it rejoins through a new deskew round.

Port budgets
------------

The block assumes the budgets below. An input's maximum is the latest arrival at the pin, and its minimum the
earliest change, after the clock edge at the reference. An output's maximum is the time that the chip needs after the
pin, and its minimum the chip's hold requirement there.

================================================ ============== ======== ======== ==================================
Ports                                            Clock          Max (ps) Min (ps) Counted from
================================================ ============== ======== ======== ==================================
``laneN_data``, ``laneN_valid`` (in)             ``lane_rclkN`` 1,600    0        the ``lane_rclkN`` pin
``dmd_frame_start``, ``dmd_symcount`` (in)       ``core_clk``   550      0        mean arrival at the registers
``dmd_data``, ``dmd_valid`` (out)                ``core_clk``   500      0        mean arrival at the registers
``reg_req``, ``reg_we``, ``reg_addr``,           ``reg_clk``    4,500    0        mean arrival at the registers
``reg_wdata`` (in)
``reg_ack``, ``reg_rdata`` (out)                 ``reg_clk``    4,500    0        mean arrival at the registers
``scan_in``, ``scan_out``, in shift only         the chain's    2,000    2,000    the lane clock's pin for lane
                                                                                  chains, else the mean arrival
``core_rst_n``, ``reg_rst_n``, ``lane_rst_nN``   none           1,000    none     the pin, to the synchronizer
================================================ ============== ======== ======== ==================================

The lane inputs count from the clock pin because the PHY launches them with the clock that it forwards, and the
block captures them on the falling edge, half a period later. The other budgets count from the clock's mean arrival
at the block's registers, so the block's clock insertion is not part of the chip's budget. In the hand-off
constraints each such budget carries the register nearest that mean as its ``-reference_pin``. For example, at SS in
the current layout ``dmd_symcount`` must be stable at its pin within about 333 + 550 = 883 ps of the clock edge at the
``core_clk`` pin. ``scan_en`` is held by case analysis in each mode and is not timed.

Power
-----

The supply pins are on M7. ``VDD`` and ``VSS`` each have 20 vertical straps, 0.544 um wide, in pairs every 10.24 um
with ``VSS`` 0.64 um west of ``VDD``, starting at x = 3.0 um. They run the full height of the core (y = 0.53 to
150.67 um), except the four pairs over the keep-out, which start at y = 34.42 um. The block's drop was computed with
every strap held at the supply along its whole length, so the chip's grid must cross every strap on M8 and connect to
it along its length.

The rail budget is 3% of the supply (21 mV at 0.7 V) from the chip's bumps to any cell. The block keeps 2% of it
(14 mV) from its M7 straps to its cells, and a partition's own grid has 1% of that 2%. That leaves 1% (7 mV) for the
chip's grid up to the straps. Sign-off holds the top's grid to 2% and each partition's grid to 1% separately, so it
is their sum at a partition's cells that the block's share must cover. In sign-off run R1 the top's grid
dropped 1.03% and a partition's 0.16%, 1.19% together. Both were computed statically at the typical corner with the
workload's activity, with each SRAM at its Liberty view's power plus the 2.5 mW that the limits add (see "Estimates
and what was not checked").

Sign-off's power of the block by part, at TT over the workload's window, in mW (``flow/power_parts.py`` on each
run's sign-off reports, ``runs/power_1.1_R9.txt``, ``runs/power_1.2_V1.txt``, ``runs/power_2.0_baseline.txt`` and
``runs/power_2.2_N3.txt``):

=================================== ============== ============== ============== ============== ==============
Part                                Release 1.1    Release 1.2    Release 2.0    Release 2.1    Release 2.2
                                    (run R9)       (run V1)       (run B1)       (run R7)       (run N3)
=================================== ============== ============== ============== ============== ==============
top's own logic                     12.16          8.35           14.84          10.45          10.26
four partitions                     18.41          15.95          22.63          21.66          19.18
eight SRAMs, Liberty views          22.58          3.86           26.93          4.43           4.43
eight SRAMs, figure of the limits   20.00          20.00          24.00          24.00          24.00
block                               73.15          48.15          88.40          60.54          57.86
=================================== ============== ============== ============== ============== ==============

Keep-out
--------

The south-west corner, a square of 34.344 um (a sixth of the die width) from the die's corner, is kept for the core
PLL. The block has no rows, no cells and no wires or straps on M1 to M7 there. The chip may route and lay its grid
over it on M8 and above. The ``core_clk`` and ``core_rst_n`` pins lie on the west edge just north of it, so that the
PLL's output has a short way in.

The chip places the PLL in the corner and keeps every other net off M1 to M7 there, since the block's own
obstructions no longer cover it.

In releases 1.1, 2.0 and 2.1, ``hos_top.lef`` obstructs M1 to M7 over the whole die, the keep-out included, and its
footprint is the whole rectangle. A placer or router that reads it as it stands sees the corner as taken, so the
obstruction has to be cut back to the keep-out's edge before the PLL is placed there. The abstracts of releases 2.2
and 1.2 do this themselves. Their obstructions cover the die less the corner, and an ``OVERLAP`` shape in the ``OBS``
gives the block's footprint as the die less the corner, written after every other layer. The ASAP7 technology LEF
has no ``OVERLAP`` layer, so OpenROAD drops the footprint with a warning (ODB-0176) and a placer that reads it so
takes the whole ``SIZE`` rectangle as the block's. It also drops every obstruction that follows an unknown layer,
which is why the footprint comes last. The views stage cuts the abstract only once the routed DEF shows no cell, pin,
wire or via of the block in the corner, and the hand-off set's ``abstract_read.txt`` shows the abstract read back
with and without an ``OVERLAP`` layer. Release 1.1's abstract is release 1.0's file and is unchanged.

Test
----

Scan is mux-D, with one ``scan_en`` for all 44 chains. Each chain shifts on its own clock, so in shift every clock pin
must toggle, at up to 100 MHz. The lane chains need their lane clocks, which the chip must be able to drive in test.
The scan ports' budgets hold in shift only (see Port budgets).

========================== =============== ============= =============================================================
Chains                     Clock           Flops         Notes
========================== =============== ============= =============================================================
8N, 8N + 1 (lane N)        ``lane_rclkN``  368, 367      falling-edge flops first, so each shifts in one cycle less
                                                         than its length
8N + 2 to 8N + 7 (lane N)  ``core_clk``    372 to 377
32                         ``reg_clk``     81
33 to 43                   ``core_clk``    459 to 469
========================== =============== ============= =============================================================

Chain lengths are those of the flow's chain reports for the current layouts. The order of each chain is given for
release 1.3 below (Release 1.3 scan chains). The kit's scan flop has an inverting
output, so some chains hand their bits out inverted. The project's scan shift check reports each chain's polarity.
While ``scan_en`` is high the clock gates are open and the SRAMs are disabled, so shift neither writes nor reads them.
The reset synchronizers are not on the chains, so every reset must be held high through shift and capture. Since
``scan_en`` is not timed, it should change only while the clocks are stopped, or a full shift period before the next
edge.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only changes: 15 clusters in each partition, spread over its core,
and 28 in the top, spread over the south band. A cluster holds two ``NAND2x1``, two ``NOR2x1``, two ``INVx2``, a
``BUFx4``, an ``AO22x1`` (with one ``INVx2``, a 2:1 mux), an ``AOI21x1`` and a plain ``DFFHQNx1``, all RVT, and a
``TIELOx1``. Cell ``k`` of cluster ``n`` is named ``spare_n_k``, with the tie as cell 0, and every input of the
cluster, the flop's clock too, is on the tie's net ``spare_tie_n``. The outputs are open. The cells are in the final
netlists, DEF and GDS like any other, they are on no scan chain, and they are counted in the utilization.

A metal-only change keeps every cell where it is and changes wires and vias only:

1. Pick the cluster nearest the logic to change from the final DEF (``spare_*`` components).
2. Take the inputs that are needed off ``spare_tie_n`` and connect them, and the outputs, to the functional nets. A
   spare flop gets its clock from the nearest leaf net of the clock's tree, which adds a few ps of skew that the
   new timing must show.
3. Remove the wires of every net whose pins changed and route them again, with every other net held where it is.
   The router otherwise shifts neighbouring wires to make room.
4. Extract, time the block with the hand-off constraints at SS and FF, and run the sign-off again on the new GDS.

The flow's metal-only stage, which made release 1.1, takes these steps by script (next section). Its scripts stay
in the repository and run with ``make release`` at commit cf7c217. Later commits no longer call them, since the
repaired RTL of releases 1.4 and 2.3 no longer describes release 1.1's layouts.

Release 1.1 change
------------------

Release 1.1 adds the handover cancel (a ``HO_ARM`` write with bit 31 set, specification section "Cancel") to release
1.0's top as a metal-only change. No cell was added, removed, moved or resized, and the ports, pins, outline,
placement and clock tree are release 1.0's. ``hos_top.lef`` and every ``hos_lane`` file of the hand-off set are
release 1.0's files, and ``release_1.0_sums.txt`` in the set shows them against release 1.0's record.

The change takes five cells of spare cluster 25, the cluster nearest the handover logic:

=============== ============== ======================================= ==============================================
Spare           Type           Drives                                  Loads
=============== ============== ======================================= ==============================================
``spare_25_4``  ``NOR2x1``     cancel: the arm strobe with bit 31 set  ``spare_25_5``
``spare_25_5``  ``INVx2``      no cancel                               ``spare_25_8``
``spare_25_8``  ``AO22x1``     armed and no cancel (B inputs left on   the hold terms of the armed and next bits
                               the tie, so the cell is an AND)
``spare_25_2``  ``NAND2x1``    no arm without bit 31                   the late-arm term
``spare_25_6``  ``INVx2``      the arm strobe without bit 31           the window check and the late-arm flop
=============== ============== ======================================= ==============================================

The arm strobe now reaches the window check and the late-arm flop only without bit 31, so a cancel is never accepted
and never late. The armed term that both hold paths read is cleared by a cancel, so the armed and next bits clear at
the same edge. The cells lie 5 to 19 um from the pins they join, and the paths through them have over 480 ps of
setup slack and over 95 ps of hold slack at the flow's corners, so the arm check still settles in one core cycle.
Cluster 25 keeps a ``NAND2x1``, a ``NOR2x1``, the ``BUFx4``, the ``AOI21x1`` and the flop, and the other 27 clusters
are untouched.

Ten nets changed: the five new ones, the four nets of release 1.0 whose loads moved to the new cells or that feed
them (``_00088_``, ``_05190_``, ``_20186_`` and ``_21852_``), and the cluster's tie net. They were routed on M2 and M3
with every other net held, so the new wires lie on M1 to M3 and V1 to V2. Two of the rerouted nets had release 1.0
wires on M4, so M4 and V3 change where those were taken out. The masks that change are therefore M1 to M4 and V1 to
V3. M5 to M9, V4 and above, and every base layer are release 1.0's.

A chip that holds release 1.0 takes release 1.1 by replacing the top's GDS, netlist, SPEF and timing views with
those of the 1.1 set. The LEF and the partition's views stay as they are. ``metal_change.txt`` in the set is the
stage's log, with the cells used, their distances, the nets changed and the slacks before and after.

1.2 GHz grade
-------------

The 1.2 GHz grade is the same block with its core and lane clocks 1.2 times faster, and it drops into a chip made for
release 1.1. The top keeps release 1.0's ports, pins, pin order and outline, so ``hos_top.lef`` keeps its size
(206.064 x 151.200 um) and its pins, and the pin map and the keep-out above hold for it as they stand. The partition
keeps its ports and its outline (49.248 x 82.620 um). The RTL is release 1.1's, handover cancel included, and the
block does the same cycle for cycle, so the register map, the reset order and the software sequence are unchanged.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

============== ============ ==================== ======================================================
Clock          Release 1.1  Grade                Setup uncertainty in the grade's timing
============== ============ ==================== ======================================================
``core_clk``   1.0 GHz      1.2 GHz (833 ps)     25 ps
``lane_rclkN`` 250 MHz      300 MHz (3,333 ps)   100 ps
``reg_clk``    100 MHz      100 MHz, timed at    300 ps
                            8.33 ns
scan shift     100 MHz      100 MHz              300 ps
============== ============ ==================== ======================================================

Hold uncertainty is 10 ps on every clock, as before. The lane clocks come from the same PHYs, which now deliver 600
Msample/s a lane.

The register port may stay at 100 MHz. The grade's constraints time ``reg_clk`` at 8.33 ns, ten core periods,
because the grade's testbenches run the register clock at 8.32 ns and sign-off may not run them faster than the
constraints. A chip that runs the port at 10 ns therefore has more margin on its ``reg_clk`` paths than the grade's
views show.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

The port budgets of the table in "Port budgets" keep their values in ps: 1,600 ps on the lane inputs from the lane
clock pin, 550 ps on the demodulator's inputs, 500 ps on its outputs and 4,500 ps each way on the register port, from
the mean arrival at the block's registers, and 2,000 ps on the scan ports in shift. The chip's side of each of these
paths is what it was for release 1.1, and the block takes the whole cut of the shorter period. Lane words are still
captured on the falling edge of the lane clock, now 1,667 ps after the rising edge. The partition delays the clock of
its capture flops to make room for that, which the chip does not see at the pins.

Each crossing inside the block, and the wire from each reset pin to its synchronizer, is bounded to 833 ps, one core
period, in place of 1,000 ps. These bounds still need no exception of the chip's own.

Views and build targets
~~~~~~~~~~~~~~~~~~~~~~~

``make hos_lane_1g2`` and ``make hos_top_1g2`` build the grade in ``build/1g2/hos_lane`` and ``build/1g2/hos_top``,
apart from release 1.1's folders. Each level's final views are in its ``final`` folder: DEF, GDS, LEF, netlist, SPEF,
and Liberty views at SS, TT and FF (``hos_top_SS.lib`` and so on). The Liberty views are written in the same way as
release 1.1's, one corner a session and without the port drivers, but from the grade's functional constraints, so
they hold the grade's clocks and are not interchangeable with release 1.1's. The grade's constraints in the
repository are ``constraints/hos_top_1g2.func.sdc`` and ``hos_top_1g2.shift.sdc`` (``hos_lane_1g2.*`` for the
partition). They select the grade and source the constraints that it shares with release 1.1, which is where the
clocks, budgets and bounds above are set.

``make handoff-1g2`` writes the grade's hand-off set into ``build/1g2/handoff``. It holds the files of release 1.1's
set (see "Hand-off set") from the grade's layouts, with standalone constraint files written and read back as for
release 1.1 and the lane stress runs at the benches' period of 0.832 ns. Its SPEF files are extracted again from the
routed DEFs by OpenROAD, the sign-off tools' extractor, so they hold the wire capacitance that sign-off reads, about
10% less than the flow's own extraction. From release 2.1 on, both levels' Liberty views are written from that same
OpenROAD extraction, so the views and the set's SPEF agree; release 2.0's views came from the flow's extraction
(see "Estimates and what was not checked"). Two reports are its own:

- ``lef_check.txt`` compares the grade's ``hos_top.lef`` with release 1.1's, which is release 1.0's file: the same
  size, the same pins on the same layers at the same places, and the same obstructions by layer. It ends in PASS or
  FAIL, and the target fails on FAIL.
- ``clock_tree.txt`` gives the insertion delay and skew of ``core_clk`` across the top and the partitions and of each
  lane clock from the partition pin, the lane clocks' skew within the tree and within the capture flops behind the
  delay line, and the planned offset between the two, each against the grade's targets.

The set has no metal-change log and no release 1.0 sums, since the grade lays both levels out again.

Power and cell flavours
~~~~~~~~~~~~~~~~~~~~~~~

The grade's sign-off power at TT, over the benches' workload window, is 5.66 mW a partition and 88.4 mW for the top
with the partitions and the SRAMs (run R4). Each SRAM counts its Liberty view's 3.37 mW plus the 3.0 mW that the
limits add, 50.9 mW over the eight (run B1). Synthesis maps to RVT and LVT
cells, and timing repair takes SLVT cells only where a path needs them: 6.4% of all cells are SLVT (6.9% in a
partition, 5.5% in the top's own logic) and 14.8% are LVT (run R4). Of the top's power, about 1.05 mW is leakage at
TT; leakage at the slow and hot corners was not reported. The static IR drop is 0.18% in a partition and 1.23% at the
top, at that power.

A chip that holds release 1.1 takes the grade by replacing the GDS, LEF, netlists, SPEF, Liberty views and
constraints of both levels. The top's LEF keeps release 1.0's size and pins, so the chip's floorplan and its
connections to the block stay as they are. Release 1.1 itself is built at commit cf7c217, whose ``make handoff``
writes its set. At later commits ``make handoff`` writes the 1.0 GHz grade's set (``make handoff-1g0``).

Release 2.1 power
~~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0 at lower power, and drops into a chip made for release 2.0 or 1.1 in the same way: the
same ports, pins, pin order and outline at both levels, the same clocks and budgets, and the same function cycle for
cycle, so the register map and the software sequence do not change. The chip replaces the same files as for the
grade. What the chip sees is lower power on the block's supplies and timing views of the new layouts.

At TT over the workload, sign-off counts 5.41 mW a partition and 60.54 mW for the top with its partitions and SRAMs
(run R7), against release 2.0's 5.66 and 88.40 mW. Of the top's figure, 10.45 mW is its own logic, 21.66 mW the four
partitions, 4.43 mW the SRAMs' Liberty views and 24.0 mW the 3.0 mW a SRAM that the limits add. The static IR drop
is 0.17% in a partition and 0.65% at the top, and leakage is 1.06 mW at TT, most of it in the SRAMs' views.

Synthesis puts the kit's ICGx1 clock gates in front of the register banks whose next-state condition is an enable,
at 8 to 32 flops a gate, 115 at the top and 2 in each partition. The synchronizers, the Gray write pointer and the
lane capture flops are not gated. Each new gate's test enable is ``scan_en``, so scan shift clocks every flop as
before, and the chains, their lengths and the scan ports are unchanged in function. The trees behind the gates are
balanced with the rest of ``core_clk`` within the grade's insertion and skew targets.

Each SRAM wrapper gates its macro's clock with its ``ce_in``, so a macro sees a clock edge only in the cycles that
access it. What the SRAMs save is clock energy of the kit's placeholder models, whose Liberty views charge every
edge. A real memory's clock power, and whether it pays to stop its clock, are the memory's own, so this part of the
saving is reported apart and is not claimed for the chip. The chip's memory compiler views must also accept a clock
pin that stops between accesses.

Release 2.2 power
~~~~~~~~~~~~~~~~~

Release 2.2 drops into a chip made for release 2.1, 2.0 or 1.1 in the same way, and the chip replaces the same files.
Its function at the ports is release 2.1's. Inside the partition, the core-run crossing starts at a flop of its own
and the operand registers load only with their qualifiers, which the ports cannot see, so each partition now gates
410 of its register bits behind 17 clock gates. At TT over the workload, sign-off counts 4.79 mW a partition and
57.86 mW for the top with its partitions and SRAMs (run N3). Of the top's figure, 10.26 mW is its own logic,
19.18 mW the four partitions, 4.43 mW the SRAMs' Liberty views and 24.0 mW the figure of the limits. The static IR
drop is 0.15% in a partition and 0.65% at the top.

The top's clock tree holds no SLVT cell, and its trees behind the clock gates are built from LVT BUFx6f cells. The
clock network draws 2.29 mW at the top (2.65 mW in release 2.1). The grade's abstract leaves the PLL corner free
(see Keep-out), so the chip's placer and router must keep every net but the PLL's off M1 to M7 there.

Release 1.2 power
~~~~~~~~~~~~~~~~~

Release 1.2 is the 1.0 GHz grade on release 2.2's RTL and power settings, and drops into a chip made for release 1.1:
the same ports, pins, pin order and outline at both levels, the same clocks at 1.0 GHz, 250 MHz and 100 MHz, the same
budgets, and the same function cycle for cycle. Unlike release 1.1, it is laid out anew at both levels, so the chip
replaces the GDS, LEF, netlists, SPEF, Liberty views and constraints of both, from ``make handoff-1g0``
(``build/1g0/handoff``). As in release 2.2, the SPEF and timing views come from the sign-off tools' extractor, and the
top's abstract leaves the PLL corner free (see Keep-out), so the chip's placer and router must keep every net but the
PLL's off M1 to M7 there.

At TT over the workload, sign-off counts 3.99 mW a partition and 48.15 mW for the top with its partitions and SRAMs
(run V1), against release 1.1's 4.60 and 73.15 mW. Of the top's figure, 8.35 mW is its own logic, 15.95 mW the four
partitions, 3.86 mW the SRAMs' Liberty views and 20.0 mW the figure of the limits. The static IR drop is 0.19% in a
partition and 0.55% at the top. The clock gates, the gated SRAM clocks and what they mean for the chip's memories are
as described for release 2.1.

Release 1.3 scan chains
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is release 1.2 with less area, and drops into a chip made for release 1.2 or 1.1 in the same way. Its
function at the ports, clocks, budgets, pins and outline are release 1.2's, and it has the same 44 chains on the same
clocks with the same lengths and falling-edge counts, so shift latency and polarity are unchanged. The order of the
flops on each chain has changed: the flow now stitches the chains after the clock trees are built, leaf by leaf, so
that neighbours on a chain share a clock buffer or gate. Test patterns must be generated again from release 1.3's
netlists. The chains of release 1.3, from the clock-tree stage's chain reports of run Y1's layouts, with N the lane:

====== ============== ================ ===================================================== =====================================================
Chain  Clock          Flops            First flop                                            Last flop
====== ============== ================ ===================================================== =====================================================
8N     ``lane_rclkN`` 368 (29 falling) ``u_input.capture_data[19]$_DFF_N_``                  ``u_buffer.g_entry[11].stored[22]$_DFF_P_``
8N + 1 ``lane_rclkN`` 367 (12 falling) ``u_input.capture_data[22]$_DFF_N_``                  ``u_buffer.g_entry[5].stored[17]$_DFF_P_``
8N + 2 ``core_clk``   377              ``u_nco.table_addr[0]$_DFF_P_``                       ``u_deskew.g_entry[26].stored_word[29]$_DFF_P_``
8N + 3 ``core_clk``   377              ``u_deskew.g_entry[26].stored_word[30]$_DFF_P_``      ``u_deskew.g_entry[4].stored_word[14]$_DFF_P_``
8N + 4 ``core_clk``   377              ``u_deskew.g_entry[4].stored_word[1]$_DFF_P_``        ``u_deskew.g_entry[17].stored_marker$_DFF_P_``
8N + 5 ``core_clk``   377              ``u_deskew.g_entry[17].stored_word[22]$_DFF_P_``      ``u_buffer.rd_word[0]$_DFFE_PP_``
8N + 6 ``core_clk``   377              ``u_buffer.rd_word[10]$_DFFE_PP_``                    ``u_regs.spacing[7]$_SDFFE_PP0P_``
8N + 7 ``core_clk``   373              ``u_regs.spacing[11]$_SDFFE_PP0P_``                   ``u_cmul.y[4]$_DFF_P_``
32     ``reg_clk``    81               ``u_reg_front.reg_rdata[13]$_DFFE_PP_``               ``u_reg_front.req_addr[1]$_DFFE_PP_``
33     ``core_clk``   469              ``u_trk_tgt.g_corr[0].u_corr.hold_out[31]$_DFFE_PP_`` ``u_trk_tgt.u_feed.shadow[6][5]$_DFFE_PP_``
34     ``core_clk``   469              ``u_trk_tgt.u_feed.shadow[6][7]$_DFFE_PP_``           ``u_trk_tgt.u_feed.queue[3][45]$_DFFE_PP_``
35     ``core_clk``   469              ``u_trk_tgt.u_feed.queue[3][39]$_DFFE_PP_``           ``u_trk_tgt.g_corr[3].u_corr.hold_out[8]$_DFFE_PP_``
36     ``core_clk``   469              ``u_trk_tgt.g_corr[3].u_corr.hold_out[9]$_DFFE_PP_``  ``u_combiner.pair_q[29]$_DFF_P_``
37     ``core_clk``   469              ``u_combiner.pair_q[11]$_DFF_P_``                     ``u_trk_tgt.u_lag1.rdata[2]$_DFF_P_``
38     ``core_clk``   469              ``u_trk_tgt.u_lag1.rdata[3]$_DFF_P_``                 ``u_trk_srv.u_regs.reg_rdata[10]$_SDFFE_PP0P_``
39     ``core_clk``   469              ``u_trk_srv.u_regs.delay[11]$_SDFFE_PP0P_``           ``u_trk_srv.u_hist0.rdata[18]$_DFF_P_``
40     ``core_clk``   469              ``u_trk_srv.u_hist1.rdata[47]$_DFF_P_``               ``u_combiner.serving_s1$_SDFF_PP0_``
41     ``core_clk``   469              ``slot[0]$_SDFF_PP0_``                                ``u_trk_srv.g_corr[3].u_corr.hold_out[25]$_DFFE_PP_``
42     ``core_clk``   469              ``u_trk_srv.g_corr[3].u_corr.hold_out[26]$_DFFE_PP_`` ``u_trk_srv.u_feed.shadow[4][15]$_DFFE_PP_``
43     ``core_clk``   459              ``u_trk_srv.u_feed.shadow[4][7]$_DFFE_PP_``           ``u_trk_srv.u_feed.shadow[10][11]$_DFFE_PP_``
====== ============== ================ ===================================================== =====================================================

Names are those of the netlists, where synthesis adds the ``$_DFF_P_`` suffixes. Falling-edge flops lead the lane
chains as before, and no chain ends on a synchronizer's first stage.

Estimates and what was not checked
----------------------------------

The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram7_128x64``. Their timing is typical only and is used at every
corner with a derate of 10% instead of 5%, and they have no layout, so
``hos_top.gds`` holds them as empty cells. Their views stand in for the real memories, which the chip must supply.
Sign-off counts each SRAM at the power of its Liberty view plus a figure that the limits add: 2.5 mW at 1.0 GHz and
3.0 mW at 1.2 GHz. The Liberty view charges its clock energy on every clock edge, accessed or not, so on a free
clock each SRAM counts about 2.8 + 2.5 = 5.3 mW at 1.0 GHz and 3.37 + 3.0 = 6.4 mW at 1.2 GHz. Every power figure of
the top is an estimate for that reason.

The timing views of both levels were written from the routed layouts, one corner at a time, from the functional
constraints without the port drivers and with ``scan_en`` left free, so they hold the functional and the scan paths
together at the functional clocks.

The following were not checked:

- crosstalk, dynamic drop and electromigration (the kit gives no current limits), and antennas, for which the kit has
  no rules
- timing of scan capture apart from the functional mode, and fault coverage, since no test patterns were made
- reset pulse widths and glitches on the reset pins
- the chip side of every budget, and the clock sources' jitter beyond the 3% setup and 10 ps hold uncertainty
- the cut of the LEF obstruction at the keep-out (see Keep-out)

The flat timing check (``make check-timing``) times the hand-off set itself, with the partitions' netlists inside
the top, and holds each clock's worst setup and hold slack at SS and FF against the top's sign-off report. Sign-off
times the top with each partition as its Liberty view, so only the paths that it sees too are compared: those that
end in the top, and those that start in the top and end inside a partition. Paths that start and end inside one
partition are listed beside them, because the partition's own sign-off covers them. The two must agree within
10 ps. A gap remains because sign-off extracts the parasitics afresh, with its own via resistances, where the check
reads the hand-off SPEF, and because the partition's Liberty tables at its pins stand in for the netlist behind
them. Where a port budget counted from a reference register is involved, a tenth of that clock's mean arrival is
allowed on top, because for an output's setup the check's timer takes the register's early arrival and sign-off
its late one, with 5% derates each way. The ``make signoff`` target runs the project checks ahead of the sign-off
command, so its list leaves the comparison out, and ``make check-timing`` is run once sign-off has finished.

Release 1.1's hand-off SPEF is the flow's own extraction. Sign-off extracts the same layout in OpenROAD with
the same rules, and reads less wire capacitance: 10.2% less over release 1.1's top (``flow/spef_compare.py``, run
R5), and 10.4% and 10.7% less over the 1.2 GHz grade's top and partition, a median net 15 to 18% less (run R4).
Timing on release 1.1's set is therefore a little pessimistic against sign-off, within the comparison's 10 ps. The
grade's set extracts its SPEF again in OpenROAD from the routed DEF (``flow/handoff_spef.tcl``), which gives
sign-off's capacitance on every net, and its constraints are written on that SPEF. On the grade's flow SPEF the
comparison had missed its 10 ps by 2.9 ps in the crossing bound group (run R4).

Hand-off set
------------

``make handoff-1g0`` (which ``make handoff`` runs) and ``make handoff-1g2`` write each grade's set into
``build/GRADE/handoff`` from the final views of both levels, and rebuild it whole each time. Release 1.1's set, whose
top is release 1.0's with the metal-only change, is written by ``make handoff`` at commit cf7c217 into
``build/handoff``. Each set's README describes each file, and its manifest gives every file's size and SHA-256.

================================ =====================================================================================
Files                            Contents
================================ =====================================================================================
``hos_top.gds``, ``.lef``        layout with the partitions merged in, and abstract
``hos_top_{SS,TT,FF}.lib``       timing views of the block
``hos_top.v``, ``hos_top.spef``  final netlist, which instantiates ``hos_lane``, and its parasitics
``hos_top.{func,shift}.sdc``     constraints of the functional mode and of scan shift
``hos_lane.*``                   the same views of the partition
``sdc_check.txt``                each constraint file read back in sta on the set's own files, one corner a session,
                                 against the flow's constraints on the routed layout
``gray_bus.txt``                 delay and spread of the elastic buffers' Gray pointer bits at SS
``lane_stress.txt``              three stress runs of the top-level testbench, each over 40,000 cycles
``metal_change.txt``             log of the metal-only change (release 1.1's set only)
``release_1.0_sums.txt``         the files kept from release 1.0, checked against its record (release 1.1's set only)
``README.rst``, ``manifest.txt`` what the set holds, with sizes and sums
================================ =====================================================================================

ASAP7 has one set of extraction rules, so each level has one SPEF, which serves every corner. For a flat analysis,
``hos_lane.spef`` is read on each partition instance. The constraints source no other file, and their times are in ps
and capacitances in fF, as in the ASAP7 Liberty files. Each one can be read with any single corner's libraries.
