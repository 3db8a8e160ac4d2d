Releases 1.4 and 2.3: three RTL repairs, laid out again
=======================================================

Three faults of the RTL were shown at the ports of ``hos_top`` on the head's RTL at both grades and on release
1.1's partition RTL. All three are mended in one change, and each grade's current release (1.3 and 2.2) is laid out
once more on the mended RTL with its own settings, which gives releases 1.4 and 2.3. Releases 1.0 to 1.3 and 2.0 to
2.2 carry all three faults: the lines below are the same in each of them.

Faults and repairs
------------------

================================ ================================================ =================================================
Fault                            Cause                                            Repair and test
================================ ================================================ =================================================
Two centrings before a lane's    ``hos_elastic_buffer`` loaded ``skip_pending``   the pending step is the sum of every centring
next read lose the first step;   with the last centring's own step, dropping one  since the last read, less one for a centring in
the locked lane unlocks four     still pending (release 1.1's copy too)           the read slot. Partition bench, restart run:
marker periods later                                                              sixteen single and paired centrings
A data word equal to the marker  ``hos_lane_lock`` raised ``report`` for every    ``report`` only where ``at_place`` holds, the
in a locked lane is paired with  marker word while locked                         lock machine's own test. Reference model and
the other lanes' markers in an                                                    partition bench, lock run: marker words 19 to 1
open deskew round                                                                 early and 1 to 6 late
A core reset after a finished    the core reset cleared ``done`` while the front  ``done`` is kept through a core reset while the
register access makes it again   end still held its request flag, so the access   request stands, and falls only with the
(CTRL reads 0xC, HO_ARM armed    started again, and the read data could be        synchronized request. Top bench, resets run:
again)                           loaded again while the front end took it         8 held writes and 4 held reads with core resets
================================ ================================================ =================================================

Each test was run on the RTL of commit 8c8eec1 and on the mended RTL, in scratch copies of the design files:

- partition, restart run: ``BENCH FAIL: restart: lane lost its lock 892 cycles after centrings in slot cycle 0 and 1
  cycle later, buffer a word long`` on the old RTL; it passes on the new (40,139 cycles).
- partition, lock run, with the reference model's new rule: ``BENCH FAIL: lock: dsk_marker pulsed at cycle 2341 for
  word 568 (a marker word at count 11 where the locked count expects its marker at 102), where the model expects no
  pulse``; it passes on the new RTL (17,609 cycles).
- top, resets run: ``BENCH FAIL: resets: core reset of 1 cycles 0 cycles after reg_ack of a CTRL write of 0000000c
  held 6 reg_clk cycles: CTRL: register 001 reads 0000000c, expected 00000000``; it passes on the new RTL (43,991
  cycles). In a scratch copy that went on after a failure, all 8 write trials showed the fault.

The three old rules are also sign-off faults (``tests/faults/centring_step_dropped.patch``,
``marker_out_of_place.patch``, ``access_made_again.patch``), and every sign-off run since Z5 shows each one caught by
the bench run named above.

Layout runs
-----------

Z1 laid out both grades at commit f6848fc with each grade's settings of its current release. The 1.0 GHz grade's
levels passed sign-off's logic, layout and timing groups at once (setup +42.2 and +45.3 ps, hold +10.1 and +9.2 ps).
The 1.2 GHz grade's partition passed too, but its top missed setup at SS, although the flow's own timing read
+1.4 ps::

    FAIL  slack        41 of 42 items passed, 67 s
            fail setup/func/SS: -0.006081 ns (at least 0), dmd_symcount[0] to u_handover.symcount_q[0]$_DFF_P_/D;
            3 of 11717 endpoints miss, by 0.009027 ns in all

The path is a demodulator input with four hold cells between its input buffer and the register (about 140 ps at
SS). Sign-off takes the input budgets from a register at the mean clock arrival of each corner, one at SS
(``u_trk_tgt.g_corr[5].u_corr.hold_out[0]``) and another at FF (``g_corr[7].u_corr.sum_i[8]``). The flow times both
corners in one session and has one reference register for both, so its hold repair padded these inputs to its
10 ps margin where sign-off reads 17.6 ps, and took the setup slack that sign-off then missed.

- Z2: a setup margin of 10 ps in the ECO, with the ECO's hold repair keeping it. The flow read setup +6.0 ps and
  hold +9.8 ps, and sign-off's slack check -0.98 ps at ``dmd_symcount[14]``.
- Z3: the same with 20 ps. The flow read the same +6.0 ps, since the hold cells on these inputs come from the
  clock-tree and routing stages, and the ECO's setup repair does not take them out.
- Z4 (commit c6ae931): hold repair keeps 15 ps of setup slack in the clock-tree, routing and ECO stages of the
  1.2 GHz grade's top (``cts_hold_setup_margin``), and the ECO's margin is 0 again. The flow read setup +20.6 ps
  and hold +7.8 ps, and sign-off's slack check gave +10.3 and +12.7 ps. Every other level leaves the setting at 0;
  the 1.0 GHz grade's layouts rebuilt after the change equal Z1's, 16 of 16 files.

Z5 and Z6 ran whole sign-off runs with ``--record`` on Z4's layouts: SIGNOFF PASS at all four levels with nothing
pending, the three faults caught (the partitions 29 items passed, the tops 31). The hand-off sets and the 12 project
checks of both grades passed on the same layouts.

Figures
-------

From Z5 and Z6, with the project checks on the same layouts. Release 1.3 is run Y1, release 2.2 run N3.

======================================= ================ ================ ================ ================
Item                                    Release 1.3      Release 1.4      Release 2.2      Release 2.3
======================================= ================ ================ ================ ================
partition cell area (goal at 1.0 GHz)   2,120.53 um2     2,113.82 (2,137) 2,211.1 um2      2,213.5 um2
top cell area (goal at 1.0 GHz)         3,531.49 um2     3,553.70 (3,620) 3,838.7 um2      3,766.7 um2
partition setup at SS / hold at FF      +39.7 / +10.3 ps +42.2 / +10.1 ps +32.6 / +9.8 ps  +35.3 / +9.5 ps
partition setup, every corner           +39.7 ps         +42.2 ps         +18.1 ps         +26.1 ps
top setup / hold                        +65.1 / +5.3 ps  +45.3 / +9.2 ps  +27.4 / +9.7 ps  +10.3 / +12.7 ps
partition power                         3.97 mW          3.86 mW          4.79 mW          4.78 mW
top's own logic power                   8.12 mW          8.33 mW          10.26 mW         10.09 mW
flat timing, setup SS / hold FF         +41.2 / +5.8 ps  +43.9 / +10.6 ps +27.5 / +10.4 ps +13.5 / +9.5 ps
utilization, partition / top            54.3% / 47.3%    54.1% / 47.5%    56.6% / 51.3%    56.7% / 50.4%
======================================= ================ ================ ================ ================

At 1.2 GHz the partition's worst setup end is at FF, on the lane capture registers. Every top's worst setup end is
at SS; at 1.2 GHz it is a demodulator input (``dmd_symcount[14]``).

Release runs
------------

Z7 is ``make release-1g0`` from a clone of 130901c with an empty build folder (``runs/release_1.4_Z7.txt``). It
rebuilt release 1.0's views for the ``frozen`` check, built both levels, the hand-off set and the project checks,
and ran the sign-off command with its release bars: SIGNOFF PASS at both levels in both modes (the partition 30
items passed, the top 32, ``record`` and ``faults`` among them), all 12 project checks and the flat timing passing,
and the final views equal to Z5's, 16 of 16 files. It ended with status 0 after 1,626 s, the sign-off runs taking
245 and 778 s of it.

Z8 is ``make release-1g2`` from a clone of the same commit (``runs/release_2.3_Z8.txt``), with the same outcome at
the 1.2 GHz grade: SIGNOFF PASS at both levels (30 and 32 items), 12 of 12 project checks, the flat timing within
its allowance, and the final views equal to Z6's, 16 of 16 files. It ended with status 0 after 1,737 s (sign-off
241 and 800 s). Z8 started while Z7's top sign-off was running, so the two overlapped in their build stages, not in
their sign-off runs.

CI (``.ci/run``) passed all 15 of its steps from a clone of 65757de, alone on the machine at its own 8 threads, in
684 s (``runs/ci_1.4.txt``). It no longer runs the metal-only change's bad inputs, which belong to release 1.1.

What failed or went unchecked
-----------------------------

- Z1's top at 1.2 GHz missed setup (above), and Z2 and Z3 did not close it. Z4's margin is a margin, not a cure:
  the flow still times the demodulator inputs from one reference register for both corners.
- The 1.0 GHz grade's top has 19.8 ps less setup slack than release 1.3 (+45.3 against +65.1 ps) and 3.9 ps more
  hold. Nothing was done about either; both meet their limits.
- The partition bench's centring cases were placed with the help of internal probes in a scratch copy, since which
  pulse lands in the read slot does not show at the pins. A change of the read-slot timing could move a pair off
  the case it stands for without the bench noticing. No new case steps more than one word forward or exercises the
  wrap, and the new marker cases run on a lane without centrings.
- The top bench's held reads accept the value before the reset or the reset value, so they guard the repair but do
  not catch the fault; the held writes do.
- The new held-request resets and the partition's restart run use core resets of 1 to 8 cycles, below or at the
  least low time that the specification now states (8 cycles) for every lane's write side. The partition bench's
  ``CORE_RESET_FIRST`` case also takes a seven-cycle core reset.
- The top's survivors are 7 and 17, and 110 in control logic, as in release 1.3's Y1 draw.
