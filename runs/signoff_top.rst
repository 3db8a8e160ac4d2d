Top sign-off runs
=================

S5: first whole run of the top
------------------------------

The first whole run of ``signoff/hos_top.toml`` passed 27 checks at once, among them every timing group (setup +49 ps
at SS, hold +9 ps at FF, the partitions timed by their own views), power (74.2 mW, 61.9 mW of it the SRAMs and the
partitions' own runs), IR drop (1.03% against the top's 2%), DRC, LVS and gate simulation::

    ERROR mutants   with no mutant on, run test=registers of hos_tb does not pass on the RTL as Yosys reads it:
                    BENCH FAIL: registers: lag sums: at best 0 of 128 lags match the model
    FAIL  levels    hos_lane: build/signoff_runs/lane2/report.json says FAIL
    SIGNOFF FAIL hos_top (not signed off): 27 passed; failed: mutants, levels, record

The tracker's lag sums were right in the simulator and wrong in the RTL as the mutation tool reads it. Each tracker
unit was read through that reader on its own, with the rest as written, and the tracker's unit bench was run: only the
sample writer differed. Its indexed part-select write (``wr_data[16*place +: 16] <= in_sample``) was built wrongly by
the reader, so every packed word was wrong. The write is now a case on the slot, which both read alike, and the
tracker bench then matched with all units read by the reader. The synthesized netlist was never affected: the
equivalence checks passed before and after.

S6: after the writer change and the 1.3:1 outline
-------------------------------------------------

S6 passed 28 checks, ``levels`` included (the partition's run S4 says PASS on the same GDS and RTL). The goal on the
handover latency (``bench_handover_output_cycles_max`` at most 15) holds at 15. The mutants are the one open item::

    FAIL  mutants   fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL hos_top (not signed off): 28 passed; failed: mutants

============================= ========= =========
Figure                        S5        S6
============================= ========= =========
die                           225.1 x   206.1 x
                              146.9 um  155.5 um
setup at SS                   +49.1 ps  +53.9 ps
hold at FF                    +9.2 ps   +9.9 ps
power                         74.2 mW   74.2 mW
IR drop                       1.03%     1.03%
mutants caught                -         21 of 30
============================= ========= =========

Of the nine survivors, four sat in the target tracker's loops and correlation feed (a loop error bit, a shift count,
the history prefetch address above 256 samples) or the serving feed's flush after a transfer, which the bench did not
drive: it ran the target tracker's loops off and its windows low. One was lane 3's lock status bit, which the bench
never read. A second top-level bench was written for them.

S8: with the second top-level bench
-----------------------------------

``tb/hos_top_checks_tb.sv`` runs the target tracker's delay loop step by step against the model, checks all 128 lags
of both trackers at windows past 256 samples and after handovers placed one cycle apart against the history feed,
reads each lane's lock bit, and rejoins lane 3 128 times across the marker period with the buffers moved off centre.
It is listed as an extra bench of the top. S8 gave SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed
          note: all: 73.3% by the design's own bench alone, which is what binds at a release
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS hos_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Four mutants survive. Three change nothing that the ports show: the deskew blanking after a centring (stale reports
arrive in the first two cycles after it, which the mutated count still blanks, and the output stayed bit-exact in
146 rounds on a probed copy), a deskew entry's clock gate left shut during reset (entries carry a valid bit that is
low outside ``RUN`` and are rewritten before any read), and the first flop of a lane reset synchronizer left out of
reset (the lane is released one lane clock early, before it locks). The fourth inverts one bit of one entry of lane
3's cosine table, which only a run through all 16,384 phases with the output compared would see, and no run does
that yet.

============================= ========= =========
Figure                        S6        S8
============================= ========= =========
mutants caught (all)          21 of 30  26 of 30
mutants caught (control)      -         17 of 20
verdict                       FAIL      PASS
============================= ========= =========
