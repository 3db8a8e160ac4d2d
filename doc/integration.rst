Integration notes
=================

Gordes-HOS is handed over as a hard block, ``hos_top``, with its four lane partitions already placed inside it. Chip
integration needs the views below, the clock and reset rules, and the placement rules at its edges.

Hand-off views
--------------

``make handoff`` builds them into ``build/handoff/`` from a clean checkout.

=============================== ==================================================================
View                            Contents
=============================== ==================================================================
``hos_top.gds``                 the top with the partitions merged in
``hos_top.lef``                 abstract of the top, pins and obstructions up to M7
``hos_top_{SS,TT,FF}.lib``      timing views, one corner each
``hos_top.v``                   final netlist, with ``hos_lane`` as a module of its own
``hos_top_{SS,FF}.spef``        parasitics of the top, one per corner
``hos_lane.*``                  the same views of the lane partition
``hos_top.{func,shift}.sdc``    constraints by mode
=============================== ==================================================================

Clocks and resets
-----------------

``core_clk`` must come from the core PLL on the west edge, just north of the PLL keep-out. The lane clocks come with
their data from the PHYs on the north edge. ``reg_clk`` comes from the control CPU. All three kinds are asynchronous to
one another, and every crossing inside the block is synchronized, so the chip's constraints need no exception for them
beyond the block's own SDC.

Each domain has its own reset port, asserted asynchronously and released inside the block. Domains may be reset in any
order. What each reset alone does is in the specification, section "Resets". Software should enable lanes only after
programming each lane's marker and spacing.

Edges and keep-out
------------------

- North: the lane ports, lane 0 in the west. The PHYs abut this edge, and the lane input budget (1.6 ns from the clock
  pin) assumes that they do.
- East: the demodulator and the register port.
- West: ``core_clk`` and ``core_rst_n``.
- South: scan ports.
- The south-west corner is a keep-out for the core PLL: no cells and no routing on M1 to M7 inside it. The chip may use
  M8 and above over it.

Power
-----

The block's supply pins are on M7. Static IR drop inside the block, at 2.5 mW per SRAM and the workload's activity,
is held to 2% of the supply at the top and 1% inside a partition, 3% in total from the block's supply pins. The chip
grid's drop up to those pins comes on top.

Test
----

Scan is mux-D with ``scan_en`` shared by all chains. Chains 0 to 31 belong to the partitions (eight per lane, two on
its lane clock and six on ``core_clk``), chain 32 is on ``reg_clk`` and chains 33 to 43 on ``core_clk``. Shift runs at
100 MHz on every clock pin. The SRAMs are disabled while ``scan_en`` is high.
