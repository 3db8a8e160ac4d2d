Tracker assertions in gate simulation
=====================================

The trackers and the correlation feed had five assertions: no read and write of one history or lag bank in the same
cycle, and in the feed a queue that is not empty when a sample is taken, a full shadow at each load and no job start
outside ``IDLE``. They were removed because they fired in gate simulation from random and all-ones starts, before
the reset had acted. The earlier attempt to disable them while the reset is unknown could not help, because the
simulator starts two-state: a random ``srst_n`` of 1 looks like a reset that has ended.

Fix
---

The assertions are back, now gated by a flag ``reset_seen`` with a declared start value of 0. An initial block sets
it at the first clock edge at which ``srst_n`` is low, which is also the edge at which the reset acts on every
register the assertions read. The assertions stay disabled until then and while ``srst_n`` is low. A pass action on
an assertion would have been the natural place for the flag, but synthesis refuses an assertion whose action writes
a variable. It leaves the initial block out instead::

    Warning: [SV-246] rtl/hos_corr_feed.sv:258: this block cannot be built and is left out: no logic depends on it
    Warning: [SV-246] rtl/hos_tracker.sv:391: this block cannot be built and is left out: no logic depends on it

The synthesized top is byte for byte the netlist of the current build, and the mutants' reading of the RTL has the
same cells, with four unconnected one-bit wires more. Each assertion was seen to fire when its condition was forced
12 us into the workload run, in a simulation of the RTL with a wrapper that is not part of the project. It did not
fire with nothing forced::

    case 1: [12062000] %Error: hos_tracker.sv:396: Assertion failed in force_top.tb.dut.u_trk_srv: 'assert' failed.
    case 2: [14505000] %Error: hos_tracker.sv:398: Assertion failed in force_top.tb.dut.u_trk_srv: 'assert' failed.
    case 3: [12001000] %Error: hos_corr_feed.sv:263: Assertion failed in force_top.tb.dut.u_trk_srv.u_feed: ...
    case 4: [12071000] %Error: hos_corr_feed.sv:265: Assertion failed in force_top.tb.dut.u_trk_srv.u_feed: ...
    case 5: [12001000] %Error: hos_corr_feed.sv:267: Assertion failed in force_top.tb.dut.u_trk_srv.u_feed: ...

Run
---

The partition's description still names ``hos_tb`` as its bench, with the partition's netlist at ``dut.u_lane0`` and
the rest of the top, trackers included, as RTL. Its gate simulation therefore runs the tracker RTL with the
assertions, from three random starts and from all ones, on the synthesized and the final netlist::

    signoff run signoff/hos_lane.toml --only gatesim -j 4 --out build/so_lane_gatesim

    PASS  gatesim      20 of 20 items passed, 544 s
    SIGNOFF PARTIAL hos_lane (not signed off): 1 passed; not run: lock, design, bench, ...

Each of the 20 items is one run on one netlist, passing from ``seed1``, ``seed2``, ``seed3`` and ``ones``, so 80
simulations ended with ``BENCH PASS`` and none reported a failed assertion. The built model holds the five checks
(``hos_tracker.sv:396`` and ``398``, ``hos_corr_feed.sv:263``, ``265`` and ``267``). A few lines from the final
netlist's runs::

    final/run.test=resets.ones:  [32991] resets: an ID read waited 140 cycles for a cut-off lag read (60 without) ...
    final/run.test=restart.seed2: [102610] restart: 126 rounds, 6 of them after a discarded one
    final/run.test=gaps.seed3:    [59651] gaps: 16582 serving samples compared over every NCO phase

The run was made twice with the same verdict. Run 1 had the RTL of commit 51cf30d and a bench that was being
extended at the time, so its bench matches no commit. Run 2 is the record: every input from the repository matches
commit f2f6485, whose runs hold the second bench's tests.

============================================ ==================== ============= =============
Gate simulation of the partition             Before               Run 1         Run 2
============================================ ==================== ============= =============
commit                                       b562b25              51cf30d RTL   f2f6485
tracker assertions in the simulated RTL      0                    5             5
simulations (10 runs, 2 netlists, 4 starts)  not run here         80, all pass  80, all pass
simulations in which an assertion fired      -                    0             0
============================================ ==================== ============= =============

Not covered
-----------

The top's gate simulation has the trackers as gates and the mutant runs leave assertions out, so neither contains
them. Once the partition bench replaces ``hos_tb`` as the partition's bench, no sign-off gate simulation will hold
the tracker RTL. The assertions then run in the top's bench and coverage runs only, which start from zeros. A
four-state simulation from X was not run.
