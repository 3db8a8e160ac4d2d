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
    the partition's. Named alone, the partition's NCO and register banks get no enable; the NCO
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

=========================== ========= ========= ========= ============ ============ ================================
Partition                   power mW  setup ps  hold ps   clock mW     sequential   note
=========================== ========= ========= ========= ============ ============ ================================
release 2.0 (B1)            5.656     +23.7     +9.8      0.887        1.929        sign-off
G (W1)                      5.565     -         -         0.819        1.867        power only
G, C (W2)                   5.503     +21.9     +9.0      0.732        1.868
G, C, V (W3)                5.415     +18.5     +9.6      0.732        1.866        the release's settings
G, C with RVT cells, V (W4) 5.507     +30.4     +10.3     0.799        1.878        dropped
release 2.1 (R7)            5.415     +18.5     +9.6      0.732        1.866        whole sign-off run
=========================== ========= ========= ========= ============ ============ ================================

======================= ============= ========= ========= ============= ========================================
Top                     own logic mW  setup ps  hold ps   SRAM Liberty  note
======================= ============= ========= ========= ============= ========================================
release 2.0 (B1)        14.836        +23.9     +12.1     26.934        sign-off
G, S (W5)               10.257        +19.1     +10.2     4.427         slacks from the flow after the ECO
G, S, V (R7)            10.451        +22.1     +12.0     4.427         whole sign-off run
======================= ============= ========= ========= ============= ========================================

The partition's target is missed after three attempts (G, C and V) with 5.41 mW. What limits it is the datapath,
whose registers load every cycle, and the partition's banks that synthesis does not gate. It stands on the pending
list (``signoff/pending``) with that figure.

W5 was placed on release 2.0's partition views and read its partition at sign-off from W3's folder, so its own
logic and SRAM figures stand, and its total does not. R7's top has RVT first as well (V), and is 0.19 mW above W5:
that run's repair took back more of the faster cells after the swap (3,050 at the top), and the partition views
under it are release 2.1's.

Release runs
------------

R7: at commit 01493da, with the marker bench of ddab8c3 already in the top's configuration, ``make base
handoff-1g2``, ``make checks-1g2``, then whole sign-off runs with ``--record`` on both levels and the flat timing held
against the top's report. The hand-off set was complete, with the top's LEF held to release 1.1's (PASS) and the
clock trees within their targets. The twelve project checks passed. Sign-off gave SIGNOFF OPEN for both levels: the
partition for its power goal, which stands on the pending list, and the top for ``levels``, which is open while the
partition is. Every other item passed, ``rtl``, ``equiv``, ``gatesim``, ``clocks``, ``frozen`` and ``goals`` among
them. The flat timing agreed with the top's report within 5.7 ps in every group.

===================================== ================ ================
Item (R7)                             Partition        Top
===================================== ================ ================
power_mw                              5.415            60.538
own logic (power_mw - macro_power_mw) 5.415            10.451
sequential / clock / combinational    1.87/0.73/2.82   4.97/2.65/2.83
SRAMs' Liberty views                  -                4.43
setup, worst corner / hold at FF      +18.5 / +9.6 ps  +22.1 / +12.0 ps
clock gate enables at SS, worst       +88.3 ps         +104.2 ps
synthesized cells                     11,429           18,182
clock tree cells                      361              344
===================================== ================ ================

The enable paths were read at SS on the final layouts after the run, from the flow's database with its extraction
(``report_checks`` to every ICG ``ENA`` pin). Clock tree cells were counted by name in sign-off's instance report.
The partition's tree has 323 BUFx6f and 38 BUFx16f cells against release 2.0's 223 BUFx12 and 50 BUFx16f, and draws
0.71 against 0.87 mW. The top's has 344 cells against release 2.0's 187, since every gate has a tree of its own
behind it, and draws 2.57 against 3.53 mW. 197 of the top's are SLVT BUFx12f cells, which were not among the tree builder's
cells. Which step put them in was not traced, and smaller or RVT cells in the top's tree were not tried.

R8: ``make release-1g2`` from a clone of commit 1496526 with an empty build folder (``release_2.1_R8.txt``), 2,928 s.
It gave R7's layouts and every figure of R7, and ``record`` passed at both levels against R7's figures. At the
release bars nothing may be open, so the partition gave SIGNOFF FAIL on its power goal (28 items passed) and the top
on ``levels`` (31 passed, ``frozen``, ``rtl``, ``record`` and both its power goals among them), and the target ended
with status 2. The hand-off set, the twelve project checks and the flat timing comparison passed as in R7, and the
clock check counted 8,218 sinks behind clock gates among the 14,187 of ``core_clk``.

Not done
--------

- The partition's target was not met; it is on the pending list with its best figure, 5.41 mW.
- The top's tree was not rebuilt with smaller or RVT cells, and the SLVT cells in it were not traced.
- Why synthesis finds no enable for the partition's NCO and register banks was not found.
- The attempts' power was judged at sign-off only; no power figure was taken at placement or global route, since the
  flow reports no workload power of its own.
