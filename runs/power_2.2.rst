Release 2.2: the partition's power target and the top's clock tree
===================================================================

Release 2.1 met the top's own-logic target (10.45 against 12.0 mW) and missed the partition's, at 5.41 against
5.1 mW (run R8). Synthesis had put 115 clock gates into the top but only 2 into the partition, over the deskew line's
read word and marker (41 bits). Release 2.2 finds why, closes the partition's target, and fixes the top's clock tree,
which held 197 SLVT BUFx12f cells that the tree builder was never given. Clocks, limits, outline, ports, pins, pin
order and function at the ports are release 2.1's.

The cause, confirmed first
--------------------------

Synthesis keeps the enable multiplexer of a register whose enable lies on a path for which the constraints make an
exception. Every core-side bank of the partition has the synchronous reset ``srst_n`` in its next-state condition,
and the ``srst_n`` flop is also the start of the core-run crossing into the lane clock, which the partition's
constraints bound with ``set_max_delay`` and a hold false path from ``srst_n*``. The deskew line's read word and
marker, the one bank that got gates, is the one bank with no ``srst_n`` in its enable.

Run K1 tested this before anything changed. It synthesized the grade's partition at commit 41d4b6a (release 2.1's RTL
and settings) twice with the synthesis script of the flow, once as released and once with only the two constraint
lines of the core-run crossing taken out of a scratch copy of the constraints. The first netlist was byte for byte
run R8's. Synthesis reported 2 clock gates for 41 bits as released, and 13 clock gates for 305 bits without the
exception, none of them keeping a multiplexer (its messages are in ``tools/logs/synth_K1_N1.txt``, with those of N1).
Without the exception the NCO's accumulators (64 bits), Doppler words (64) and steering phases (32), the lane
register banks (88), the lock's spacing counter (16) and the deskew read word and marker (41) all got gates, so the
cause is confirmed. The elastic buffer's read word still gets none, because it is the end of the buffer entries'
own exception, which is needed and stays.

Attempts
--------

Each attempt was built with the flow at 8 threads and judged by ``signoff run ... --only power,slack``. Slacks at
placement and after routing are the flow's own reports for ``core_clk``, setup at the slow corner and hold at the
fast one. Sign-off power needs routed parasitics (a run on the placed partition stops with "extraction found no
routed net"). The timer's own estimate with propagated activity, tried in a scratch script that was not kept, ranked
release 2.1 below N1 at placement (15.3 against 22.1 mW for the partition, where sign-off gives 5.41 and 4.79), so no
power is given at placement and the power after routing is sign-off's. The top's own logic is ``power_mw - macro_power_mw``.

N1: the crossing's own source flop, and operand registers on their qualifiers (commit 7678199)
    Cause: the exception above, and the operand registers at the pins, which loaded in every cycle. Change: a new
    flop ``core_run``, loaded from ``core_srst_n`` in every cycle like ``srst_n``, feeds the core-run synchronizer;
    the grade's constraints and the sign-off configuration's crossing entry name it exactly, so no exception starts
    at ``srst_n``. ``dop_srv_in`` and ``dop_tgt_in`` load with ``nco_load``, ``reg_we``, ``reg_addr`` and
    ``reg_wdata`` with ``cfg_sel``, and ``go_delay`` with ``dsk_go``. Each is read only in the cycle after its
    qualifier, through ``load``, ``reg_sel`` and ``go``, which reset clears. Synthesis: 17 gates over 410 bits.
    ``go_delay`` (5 bits) is below the least bank width and keeps its multiplexer. Release 1.1 keeps its partition
    RTL (``rtl/release_1.1``) and its constraints' effect, since the crossing's source is chosen by grade.

N2: the top's clock tree (commit 8555037)
    Cause, traced by counting the tree cells after each step of the clock-tree stage on run R8's placed top, in
    scratch copies of ``flow/cts.tcl`` that printed the counts and were not kept: the 197
    SLVT BUFx12f cells are all in the trees behind the clock gates, and are there right after tree building, before
    any repair. The gated call builds them from LVT BUFx12 and BUFx16f cells, and the second call, for the tap's
    tree, sizes every tree cell again from all the libraries read, whatever ``-buf_list`` names; naming its inner
    and leaf cells as well did not stop that, and gave 765 SLVT cells. Change: SLVT buffers and inverters are barred
    while the trees are built (repair may still use them), the gated trees are built first from BUFx6f cells
    towards a 60 ps slew at their registers, and they are held while the tap's tree is built. In the same scratch
    runs on R8's placed top, RVT BUFx4f and BUFx6f cells at the builder's own 36 ps slew took 408 cells, lost 14 ps of
    setup after the tree's repair and raised the timer's clock power estimate, so they were not taken.

.. list-table::
   :header-rows: 1

   * - Level
     - Attempt
     - Placement
     - After routing
     - Sign-off slack
     - Sign-off power
   * - partition
     - release 2.1 (R8)
     - +129.8 / +2.9 ps
     - +22.7 / +10.2 ps
     - +18.5 / +9.6 ps
     - 5.415 mW
   * - partition
     - N1
     - +146.7 / -0.2 ps
     - +28.2 / +10.2 ps
     - +18.1 / +9.8 ps
     - 4.794 mW
   * - top
     - release 2.1 (R8)
     - +46.5 / -3.6 ps
     - +23.6 / +12.4 ps
     - +22.1 / +12.0 ps
     - own logic 10.45 mW
   * - top
     - N1
     - +38.7 / -3.5 ps
     - +0.7 / +10.0 ps
     - -5.0 / +12.3 ps
     - own logic 10.31 mW
   * - top
     - N2
     - +38.7 / -3.5 ps
     - +22.9 / +10.0 ps
     - +27.4 / +9.7 ps
     - own logic 10.26 mW

Hold at placement is before the clock tree and its hold repair.

Where the partition's power went
--------------------------------

The plan's estimate, in hand before N1, was about 0.14 mW from the NCO's Doppler words and steering phases, 0.14 mW
from the lane register banks, 0.03 mW net from the accumulators and 0.13 to 0.15 mW from the operand registers:
0.44 to 0.46 mW against the gap of 0.315 mW. The flops' power by bank, from the sign-off power reports of R8 and N1
(``power/instances.tsv``):

=================================== ============ ======== ======== ========
Bank                                Plan         R8       N1       Saved
=================================== ============ ======== ======== ========
NCO Doppler words, steering phases  0.14         0.138    0.000    0.138
lane register banks                 0.14         0.136    0.006    0.130
NCO accumulators                    0.03         0.118    0.089    0.030
operand registers                   0.13 - 0.15  0.155    0.007    0.148
lock spacing counter                -            0.042    0.025    0.017
=================================== ============ ======== ======== ========

All flops fell from 1.866 to 1.405 mW, the clock network from 0.732 to 0.665 mW and the other logic from 2.817 to
2.725 mW. The multiplier and the NCO's pipeline still load in every cycle and are ungated (0.862 mW of flops).

The top's clock tree
--------------------

``flow/clock_cells.py`` on the routed top, with the power of each cell from sign-off's report:

============ ================== ============================== ==============================
Tree         Release 2.1 (R8)   N1                             N2
============ ================== ============================== ==============================
gated        197 BUFx12f SLVT,  224 BUFx12f SLVT, 0.247 mW     286 BUFx6f LVT, 0.160 mW
             0.214 mW
tap, trunk   134 BUFx12 LVT,    122 BUFx12 LVT,                94 BUFx12 LVT,
             13 BUFx16f LVT,    13 BUFx16f LVT, 2.281 mW       13 BUFx16f LVT, 2.054 mW
             2.355 mW
clock gates  123, 0.082 mW      123, 0.082 mW                  123, 0.076 mW
clock power  2.65 mW            2.61 mW                        2.29 mW
============ ================== ============================== ==============================

The project's clock check on N2's hand-off set: ``core_clk`` insertion 357.4 ps and skew 71.0 ps over 14,191 sinks
(release 2.1: 350.9 and 66.9 ps), the 9,694 sinks behind gates all found. The clock gates' enables,
read at SS on the routed layouts with the flow's extraction (``make gate-enables-LEVEL``), have +174.6 ps at the top
and +96.7 ps in the partition at worst, against release 2.1's +104.2 and +88.3 ps by the same script on run R8's
layouts.

Release runs
------------

Run N3 ran whole sign-off runs with ``--record`` on N2's layouts (commit 7b90c62): SIGNOFF PASS for the partition
(28 items) and the top (31 items), with ``rtl``, ``equiv``, ``crossings``, ``gatesim``, ``levels`` and both power
goals among them, and new rows in ``signoff.csv``. Run N4 is ``make release-1g2`` from a clone of a8c65fa with an
empty build folder: SIGNOFF PASS at the release bars for both levels (29 and 32 items, ``record`` included), all 12
project checks, and the flat timing against the top's report, exit status 0 after 3,161 s, with N3's layouts bit for
bit (``release_2.2_N4.txt``). Run N5 is ``make release`` from the same commit: release 1.1 rebuilt to
release 1.0's sums, SIGNOFF PASS at the release bars on both levels, exit status 0 (``release_1.1_N5.txt``). CI passed 15 of 15 steps from a clone of a8c65fa in 1,402 s at 4 threads beside N4, and from a clone of d5dc8f2
in 996 s at 8 threads.

What was not done
-----------------

The partition's own clock tree was left as release 2.1 built it: it holds no SLVT cell. No operand isolation was
added.
