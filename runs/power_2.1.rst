Release 2.1: power recovery of the 1.2 GHz grade
=================================================

Release 2.0 draws 88.40 mW at TT over the workload's window, and its top's own logic 14.84 mW of that. The
partition draws 5.66 mW. Release 2.1 aims at 5.1 mW for the partition and 12.0 mW for the top's own logic
(``power_mw - macro_power_mw``), at the same clocks, outline, pins and function. Both targets are goals of the
grade's sign-off configurations. The baseline is run B1's sign-off reports (``power_2.0_baseline.txt``, written by
``flow/power_parts.py``).

Where the power was
-------------------

None of the top's 5,263 flops was gated, so each one was clocked every cycle and held its value through the enable
multiplexer in front of its D pin. The trackers' feeds, correlators and loop engines hold 3,146 of them and 5.13 mW of
the 8.39 mW of register power, and most of their banks load less often than every cycle. The SRAMs' Liberty views charge 1.345 pJ on
every clock edge, with ``ce_in`` high or low, which is 26.93 mW over the eight of them, or 3.37 mW each at 1.2 GHz.
The sign-off configuration adds the limits' 3.0 mW to each, so every SRAM counts about 6.4 mW.

The partition is different. Its NCO and complex multiplier work every cycle, and their 511 flops draw 1.14 of its
1.93 mW of register power. The elastic buffer and the deskew line, whose 1,984 entries are behind the RTL's own
clock gates already, draw 0.34 mW between them. The clock network is 0.89 mW, built from LVT BUFx12 cells over clusters of about 12 sinks.

Attempts
--------

Each attempt was built with the flow (``make hos_lane_1g2``, ``make hos_top_1g2`` with ``BUILD`` set to a scratch
folder) and judged with ``signoff run ... --only power,slack`` (``-D layout=`` that folder). The top's attempts were
placed on release 2.0's partition views, so that each level's change stands alone. Slacks are the worst over both
modes and all corners, setup first.

G: clock gates from synthesis
    Cause: every register bank was clocked every cycle. Change: synthesis infers a gate (ICGx1) for each bank of 8 to
    32 bits whose next-state condition is an enable, with the synchronous reset and the handover's clears inside it,
    and leaves out the synchronizers, the Gray write pointer and the lane capture flops. The scan stage ties each new
    gate's test enable to ``scan_en``. Synthesis put in 115 gates over 2,670 of the top's bits, but only 2 over 41 of
    the partition's. Named alone, the partition's NCO and register banks give "no enable can be taken"; the NCO
    synthesized by itself gets 6 gates over 160 bits, so the partition's context holds them back, and that was not
    traced further. The least bank width is 8 because a gate's clock pin draws about what one or two flops' pins do,
    and each gate is one more branch for the tree to balance.

G at the top: the tree
    Built in one call, the tap's tree took the gates' clock pins as sinks and gave no room for the gates and the trees
    behind them: the top's registers spread from 318.7 to 457.6 ps against the partitions' 359.8 ps. Building the
    trees behind the gates first, then the tap's, lets the tap's tree balance against them: 357.0 to 377.8 ps, and
    the SRAM clock pins, now behind their wrappers' gates, 362.7 to 371.0 ps.

S: SRAM clocks
    Each wrapper clocks its macro through an ``hos_clock_gate`` enabled by the macro's ``ce_in``, and keeps the read
    data register on the free clock. The SRAMs' Liberty power fell from 26.93 to 4.43 mW. That is the clock energy of
    a placeholder model, so it is reported apart and counts toward neither target.

C: the partition's clock tree
    Cause: LVT BUFx12 leaves over small clusters. Change: LVT BUFx6f cells over clusters of 30 sinks. On the placed
    partition at TT with the tool's default activity, this and three other mixes were built; the workload then
    judged the two best. RVT BUFx6f cells over clusters of 40, the best by the default activity, drew more in the
    workload (0.80 against 0.73 mW) and were dropped.

V: RVT first
    Cause: synthesis and repair had left 3,170 of the partition's cells and 3,697 of the top's in LVT or SLVT. Change:
    after the tree, every cell off the clock nets goes to RVT, and setup repair takes back the flavour only where it
    needs it. The repair took back 2,423 in the partition and 2,130 at the top.

The flow's power recovery (``repair_timing -recover_power``) was tried first for V. In the flow it changed nothing,
since every move was taken back, and on a saved layout it kept its moves but left hold 102 ps short, so it was
dropped.

======================= ========= ========= ========= ============ ============ ========================================
Partition               power mW  setup ps  hold ps   clock mW     sequential   note
======================= ========= ========= ========= ============ ============ ========================================
release 2.0 (B1)        5.656     +23.7     +9.8      0.887        1.929        sign-off
G                       5.565     -         -         0.819        1.867        power only
G, C                    5.503     +21.9     +9.0      0.732        1.868
G, C, V                 5.415     +18.5     +9.6      0.732        1.866        the release's settings
G, C with RVT cells, V  5.507     +30.4     +10.3     0.799        1.878        dropped
======================= ========= ========= ========= ============ ============ ========================================

======================= ============= ========= ========= ============ ========================================
Top                     own logic mW  setup ps  hold ps   SRAM Liberty  note
======================= ============= ========= ========= ============ ========================================
release 2.0 (B1)        14.836        +23.9     +12.1     26.934       sign-off
G, S                    10.257        +19.1     +10.2     4.427        flow after ECO for slacks
======================= ============= ========= ========= ============ ========================================

The partition's target is missed after three attempts (G, C and V) with 5.41 mW. What limits it is the datapath,
whose registers load every cycle, and the partition's banks that synthesis does not gate. It stands on the pending
list (``signoff/pending``) with that figure.

Release runs
------------

R7 is written below once it has run.
