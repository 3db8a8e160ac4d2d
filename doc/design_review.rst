Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans and
the design's own hazards. A second reading of the plan added cases D1 to D3, and a reading of the first signed-off
layouts against the requirements added D4 to D8. C1 to C5 are the cases of the handover cancel of release 1.1, and
G1 to G5 those of the 1.2 GHz grade (specification, "1.2 GHz grade"), P1 to P5 those of release 2.1's power
recovery (specification, "Power recovery"), Q1 to Q5 those of release 2.2 (specification, "Release 2.2"), L1 that of release 1.2 (specification, "Release
1.2"), and A1 to A5 those of release 1.3 (specification, "Release 1.3"). Each row gives the failing case, its severity, what the design does about it, and the test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) in the top-level testbench unless the partition bench is named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The south band was too small. A 200 x 155 um die with 44 x 100 um partitions and 5 um channels leaves about
       3,955 um2 for 2,700 um2 of top cells (68% locally), because channel area counts as free but holds no logic.
     - serious
     - Channels of 2 um, the partition row spans the width, the band's height is set by a stacked 128x64 pair, and
       the outline is derived from measured areas.
     - floorplan check on the placed top (utilization by the specification's formula and the band's density)
   * - R2
     - A correlator pass needs 128 + NCORR - 1 samples, so passes of 135 cycles made a refresh longer than the history
       bank and the banks swapped under a running pass.
     - serious
     - The next pass's first NCORR - 1 samples are prefetched into a shadow register in the idle read cycles and loaded
       in parallel. The lag banks swap one pipeline depth after the history banks.
     - ``+test=registers``: every lag of a refresh bit-exact against the model, refresh period measured
   * - R3
     - The core_clk skew split (40 + 30 + 30 ps) left nothing for 5% OCV on about 860 ps of unshared path, and top
       sinks tapped near the clock entry shared almost none of it.
     - serious
     - Nominal 25 / 15 / 15 ps, top sinks tapped from the H-tree centre, about 98 ps with OCV.
     - flat timing check: skew over top and partition sinks at SS with derates
   * - R4
     - Deskew was one word short. 30 words of skew arrive 30 or 31 slots apart, and delays of 1 to 31 covered only 30.
     - serious
     - An entry is read in its slot before it is rewritten, so delays run from 1 to 32 (32 coded as 0).
     - ``+test=stress``: 30 words of skew over lane phases, bit-exact
   * - R5
     - A handover moved the tracker state but not the refresh. The serving tracker correlated old-beam history against
       the new state, and a loop write-back just after a bank swap could overwrite the transferred state.
     - serious
     - The transfer cancels pending write-backs, restarts the serving refresh and history writer, moves the previous
       prompt with the state, and the loops hold until results from post-swap samples.
     - ``+test=handover``: handovers at several points of a refresh, including the write-back window
   * - R6
     - The Doppler was removed twice: the lanes derotate by the tracker's estimate and the pilot was rotated by it too,
       so the loop settled at half the Doppler.
     - serious
     - The pilot is not rotated. The window is centred on the estimate, which the lanes already remove.
     - ``+test=doppler``: a Doppler step settles on the full value
   * - R7
     - A reset of one side left the elastic buffer at a random depth, and a lane reset jumped the Gray pointer by
       several bits in one edge.
     - serious
     - Reset state crosses both ways through synchronizers, the pointer is cleared one edge after the stop flag, and
       the buffer refills, centres and rejoins through a deskew round.
     - ``+test=resets``: each reset alone in mid-traffic, and an access in the first cycle after it
   * - R8
     - A switch armed for a frame that had passed fired 2^16 frames later, after the counter wrapped.
     - serious
     - An arm is checked when written, within a half-range window, and is otherwise discarded with a sticky late bit.
     - ``+test=handover``: arms for a past frame, the current frame and in a frame-start cycle
   * - R9
     - The deskew paired markers of different rounds. A round opened between two lanes' markers aligned them 40 words
       apart without any flag.
     - serious
     - A round opens at the first report and closes after 31 slots. Markers are at least 63 words apart.
     - ``+test=stress``: deskew started at every point of the marker period
   * - R10
     - The SRAM Liberty is typical only, and the 10% derate understates SS by about 0.1 ns.
     - minor
     - SRAM paths are designed for 0.35 ns clock-to-output and 0.08 ns setup, and such figures are marked as estimates.
     - placed timing report of the SRAM paths (run records)
   * - R11
     - A 64-bit lag word read as two 32-bit accesses could mix two refreshes.
     - minor
     - A read of I latches Q.
     - ``+test=registers``: a lag word read across a bank swap
   * - R12
     - The swap reached the lanes 6 cycles after the frame start at the pin.
     - minor
     - The next-frame decision is made during the previous frame and the swap flop is fed from the input flop, so the
       swap lands at most 5 cycles after the pin.
     - ``+test=handover``: one switch in all four lanes at once, and the first new sample at ``dmd_data`` by edge 15
       (a sign-off goal on the bench's figure)
   * - D1
     - After one lane restarts, wander that moved the other buffers (occupancy 8 to 6) adds to the input skew. With 30
       words of skew, the restarted lane reports 32 slots after the others and the next round pairs markers 63 words
       apart, without an error bit.
     - serious
     - A lane that becomes ready makes the deskew controller centre every running lane in the same cycle
       (``dsk_centre``) before it opens a round.
     - ``+test=restart``: lane reset after wander, with 30 words of skew
   * - D2
     - If valid starts late after reset, or pauses for 8 words, reading starts with the pointers together, and the core
       side reads entries before or while they are written. The lane stayed in the combiner with bad data.
     - serious
     - The buffer centres only after 8 new words are written, and an underflow or overflow restarts the lane (drop,
       refill, centre, deskew).
     - ``+test=gaps``: valid held low for 8 slots after reset, and an 8-word pause in traffic
   * - D3
     - An arm for the next frame accepted in the cycle before the frame start was lost without a late flag, because
       the "next frame is armed" bit was decided one cycle too late.
     - serious
     - The bit is set from the written frame in the cycle that accepts the arm.
     - ``+test=handover``: an arm for the next frame written in the cycle before the frame start fires
   * - D4
     - The layouts of the first sign-off left the partition at 55.7% of its core and the top at 48.4% of its free
       area, against 58% and 52%, because the outline used a growth factor of 1.15 where the routed runs grew by 11
       to 12%, and the top's height was rounded up in 2.16 um steps.
     - minor
     - The outline takes each level's growth from its last routed run, aims 0.7 points under the limit and rounds
       the height to two rows. The floorplan check holds a band of 1.5 points under each limit.
     - run records, "Closure at the specification's outline"; ``make check-floorplan-hos_lane``,
       ``check-floorplan-hos_top`` and the bad case ``case-floorplan-sparse``
   * - D5
     - A released block gets metal-only fixes, and the layouts had no spare cells.
     - minor
     - Clusters of eleven spare cells (1.5% of each level's cells) are placed on an even grid after global
       placement, inputs tied low, outputs open, kept off scan chains, repair and the clock tree.
     - specification, "Spare cells"; sign-off ``structure``, ``equiv`` and ``placement`` on the final layouts
   * - D6
     - The last fixes happened inside routing, with no scripted stage on the routed database.
     - minor
     - A post-route ECO stage repairs on the extracted wires, routes the changed nets, logs what it changed and
       writes the final views.
     - ``build/LEVEL/reports/eco_changes.rpt`` of every build; run records, "Closure at the specification's outline"
   * - D7
     - At a release no extra bench counts, and each level's design bench caught only 22 of 30 drawn mutants.
     - serious
     - The partition bench is the lane's design bench, and the top-level bench takes the second top bench's runs
       and new runs aimed at the survivors.
     - sign-off ``mutants`` and ``coverage`` with ``--release`` at both levels (run records, release 1.0)
   * - D8
     - Five tracker and correlation-feed assertions had been taken out because they fired in gate simulation from
       random starts before reset.
     - minor
     - The assertions are back, judged only after a clock edge with the reset asserted.
     - every run of the top-level bench; run records, "Tracker assertions in gate simulation"
   * - D9
     - A centring step that carried a locked lane's marker count past the spacing (the marker word skipped) left the
       count off the spacing for good, so the lane never counted a miss and stayed locked when its markers stopped.
     - serious
     - A locked lane counts modulo the spacing.
     - ``+test=markers`` (63 centrings that step forward, then no marker: every lane unlocks at its fourth miss); the
       partition bench's ``+test=lock`` at a spacing of 102
   * - C1
     - A cancel that lands in the edge that registers the frame start (edge 0), after ``next`` was set in the frame
       before. Clearing only the armed bit would leave edge 1 to take the swap from ``next``.
     - serious
     - A cancel clears the armed bit and ``next`` in the edge that takes it, so edge 1 sets no swap. The frame count
       advances as always, and no error is set.
     - ``+test=handover``: cancels landing at edges -2, -1 and 0 of the armed frame, placed by the arm race, with no
       switch at ``dmd_data``, ``HO_COUNT`` unchanged, the armed and next bits clear and ``ERR.late`` clear
   * - C2
     - A cancel that lands in the firing edge (edge 1) meets the swap taken in that edge. Stopping it there would
       leave the transfer or the lanes' bank flip half done, or a handover that ``HO_COUNT`` does not count.
     - serious
     - The cancel is too late, as a replacing arm is in that edge. The handover happens and is counted, the armed
       bit is clear after the edge, no error is set, and a cancel at edge 2 or later changes nothing.
     - ``+test=handover``: cancels at edges 1 and 2, each with one switch in all four lanes at ``dmd_data``,
       ``HO_COUNT`` up by one and ``HO_ARM`` reading the armed frame with bit 16 clear
   * - C3
     - An arm for a later frame has ``next`` decided again when the count moves at edge 1 of the frame before. A
       cancel in that edge could be undone by that decision and fire at the armed frame.
     - serious
     - A cancel clears an arm for a later frame at any edge before the armed frame's own edge 1.
     - ``+test=handover``: cancels at edges -2 to 2 of the frame start before the armed frame, with no switch at
       that frame start or at the armed one; a cancel three frames ahead
   * - C4
     - A cancel whose bits 15:0 name a frame, or that comes with nothing armed, taken as an arm would arm that frame
       or set ``ERR.late``.
     - minor
     - Bit 31 makes the write a cancel and bits 30:0 are ignored. With nothing armed it changes nothing, and
       ``HO_ARM`` keeps the frame of the last accepted arm (0 after reset).
     - ``+test=handover``: a cancel after reset naming the next frame, a cancel of all ones after a handover, and
       cancels naming another or the armed frame, each with ``HO_ARM``, ``STATUS`` and ``ERR.late`` read back and
       no switch at the next frame start
   * - C5
     - An arm written after a cancel must be checked as any other, not lost or taken as late because of the cancel.
     - minor
     - The next arm is checked against the count as usual.
     - ``+test=handover``: a cancel, then a late arm that sets ``ERR.late`` and keeps the cancelled frame in
       ``HO_ARM``, then an arm for the next frame that fires and is counted
   * - G1
     - The testbenches run ``reg_clk`` at ten core periods, 8.32 ns at the grade's bench period, while the limits
       allow the register port 10 ns. Constraints at 10 ns would have the power run clock its workload 20% faster
       than the constraints time the block, which sign-off does not accept.
     - serious
     - The grade's constraints time ``reg_clk`` at 8.33 ns, ten periods of its core clock and tighter than the limit.
       The design files give 8.32 ns for the benches and 8.33 ns as the target. The chip may still run the port at
       10 ns.
     - the grade's sign-off ``power`` and ``design`` at the top, where ``reg_clk`` is
   * - G2
     - At ``+period_ns=0.833`` the core half period (416.5 ps) is off the benches' 1 ps grid and is rounded, and the
       top bench's lane clock is 4 x 833 = 3,332 ps against the 3,333 ps of the constraints. Lane and core clocks
       drift apart by about a word in every 830 lane words. Run at 0.833 ns, six of the top bench's twelve runs and
       two of the partition bench's five failed on the buffer occupancy, the first at cycle 7,951.
     - serious
     - The grade's benches run at ``+period_ns=0.832``, with core, lane and register clocks of 832, 3,328 and 8,320 ps,
       all on the grid and in exact ratio. The design files give 0.832 ns as the period and 0.833 ns as the target.
     - every bench run of the grade to its end at ``+period_ns=0.832`` (sign-off ``bench`` of the grade at both
       levels)
   * - G3
     - Lane capture at 300 MHz. The falling edge comes at 1,667 ps and the PHY's data at 1,600 ps, so after 100 ps of
       setup uncertainty the path is at 1,667 - 1,600 - 100 = -33 ps at the top pin, and at -83 ps at the partition
       pin with its 1,650 ps share, before the clock's insertion. Timed at the grade's clocks, release 1.1's
       partition, with about 161 ps of lane clock insertion, misses these paths by 12.0 ps at SS, 32.0 ps at TT and
       42.2 ps at FF (run F1): the clock's insertion shrinks at the fast corners and the PHY's 1.6 ns does not.
     - serious
     - A delay line after the clock tree (a BUFx4 and an HB4 delay cell) delays the clock of the 41 capture flops of
       each lane (``hos_lane_input``) by about 114 ps, with their insertion within 350 ps and the RTL unchanged. Hold is checked against the previous falling edge,
       and the retime flops keep most of half a period. The top's data path to the partition pin less its lane clock
       path to the partition's clock pin stays under 50 ps.
     - the lane input paths at SS and FF at both levels and flat: sign-off ``slack`` of the grade at each level, and
       the flat timing check on the grade's layouts (run R6)
   * - G4
     - The grade's open items stand on the pending list that sign-off reads for every configuration. A row keyed to
       ``hos_lane`` or ``hos_top``, or to a pattern such as ``hos_*``, would also cover release 1.1's levels, whose
       ``make release`` runs sign-off with ``--release`` and accepts nothing open.
     - serious
     - Pending rows of the grade name only ``hos_lane_1g2`` and ``hos_top_1g2``, with no pattern that matches
       release 1.1's names.
     - release 1.1's ``make release``, with sign-off at ``--release`` on both levels
   * - G5
     - The demodulator's paths are release 1.x's. Budgets scaled with the clock (about 458 ps in and 417 ps out) would
       give the block time that the chip does not have. Kept at 550 and 500 ps, they leave the block 833 - 550 - 25 =
       258 ps from pin to flop and 833 - 500 - 25 = 308 ps from flop to pin, against 420 and 470 ps at 1.0 GHz.
     - serious
     - The grade's limits and constraints keep the demodulator budgets in ns, and the flops of ``dmd_frame_start``,
       ``dmd_symcount``, ``dmd_data`` and ``dmd_valid`` sit at the east edge with nothing but the port buffers
       between them and their pins.
     - the top's sign-off ``sdc`` and ``slack`` items of the grade
   * - P1
     - Clock gates enabled only on a bank's load (a sample valid, a steering write, an accepted arm) lose the
       synchronous reset and the handover's clears. After a core reset in mid-traffic, ``steer``, ``dop`` and
       ``armed_frame`` would keep their old values, and a handover in mid-refresh would no longer clear the feed and
       the pending loop write-back (case R5 again). The top bench does not notice a lost reset term in the deskew
       gates (survivor 17).
     - serious
     - Synthesis infers each gate from the RTL's whole next-state condition of the bank, reset and clears included,
       and the RTL stays release 2.0's but for the SRAM wrappers.
     - sign-off ``rtl`` at both levels, which proves the gated netlist against the RTL with the gates as enables, and
       ``gatesim``, which runs the bench's resets and handover runs on the gated netlists (run R8)
   * - P2
     - The drop-in claim rested on the locked benches alone, which leave survivors of exactly the kind that gating
       rewrites (17, 110).
     - serious
     - Sign-off's ``rtl`` check proves each gated netlist against the unchanged RTL, register by register. The SRAM
       wrappers' one RTL change has a bench of its own that holds each wrapper against release 2.0's, cycle by cycle
       and clock edge by clock edge.
     - ``rtl`` and ``equiv`` at both levels (run R8); ``make sram-gate`` and its bad inputs ``make case-sram-gate``,
       both in CI (``tests/sram_gate/README.rst``)
   * - P3
     - A 5.0 mW target for the partition left no margin. Its datapath works every cycle, and by its flops at most
       about 0.65 mW of register power and part of the clock network can be gated.
     - serious
     - The target is 5.1 mW, from the bank-by-bank estimate.
     - the partition's goal ``partition_power_mw``; missed at 5.41 mW after three attempts and on the pending list
       (``runs/power_2.1.rst``)
   * - P4
     - Only flops keep their hierarchical names in the power report, so no unit's logic power, and no saving by
       operand isolation, can be shown from it.
     - serious
     - No operand isolation. Each means is judged by the level's totals and by the flops' power by unit.
     - the attempts of ``runs/power_2.1.rst``, by ``flow/power_parts.py``
   * - P5
     - Without goals of their own, a release that missed the targets would still pass against the grade's goals of
       6.07 and 96.6 mW, and the first new run would empty release 2.0's reports, the baseline.
     - serious
     - The grade's configurations carry the release's targets as goals, and release 2.0's power by part was
       committed before the first rebuild.
     - the ``goals`` item at both levels (run R8); ``runs/power_2.0_baseline.txt`` (run B1)
   * - Q1
     - The new source flop of the core-run crossing edits the partition's RTL and the common constraints, which the
       1.0 GHz partition is also built from. Its netlist and views would then miss release 1.0's sums, the base check
       would fail, and release 1.1 would no longer rebuild; with the old RTL an exception naming the new flop matches
       nothing.
     - serious
     - The RTL change is the grade's alone. Release 1.1 builds from its own copies of ``hos_lane.sv`` and
       ``hos_elastic_buffer.sv`` (``rtl/release_1.1``), and the constraints take the crossing's source by grade.
     - ``make check-lane-1.0`` (8 of 8 sums, with attempt N1); ``make release`` from a fresh clone (run N5)
   * - Q2
     - The sign-off configuration listed the crossing from ``srst_n``, so the new flop's path would be an unlisted
       crossing, and ``get_cells srst_n*`` matches a name such as ``srst_n_run``, which keeps the exception on
       ``srst_n`` and the gates out.
     - serious
     - The flop is ``core_run``, which no ``srst_n*`` pattern matches. The grade's constraints name its cell exactly,
       and the crossing entry changed in the same commit.
     - ``crossings`` of ``hos_lane_1g2`` (runs N3 and N4); the synthesis results of runs K1 and N1
       (``runs/power_2.2.rst``)
   * - Q3
     - The target had no shown margin: the NCO's words and phases about 0.14 mW, the lane register banks about
       0.14 mW and the accumulators about 0.03 mW net, 0.27 to 0.31 mW against a 0.315 mW gap.
     - serious
     - The operand registers (110 bits) load on their qualifiers, about 0.13 to 0.15 mW more, and the estimate is
       stated bank by bank beside the banks' measured power. The new partition RTL is held to release 2.1's at the
       partition's ports (specification, "Release 2.2").
     - the partition's goal ``partition_power_mw``, 4.79 mW (runs N1 and N3); the side-by-side bench
       ``make lane-rtl-equiv`` and its broken copies, in CI (``tests/lane_equiv/README.rst``)
   * - Q4
     - Opening M1 to M7 over the keep-out does not free the corner: a placer judges overlap by the macro's footprint,
       and the chip's router could then run any net there, which the requirements forbid. Release 1.1's abstract is
       held to release 1.0's sums.
     - serious
     - The grade's abstract gets an ``OVERLAP`` footprint of the die less the corner and no obstruction in the
       corner, once the routed layout shows nothing of the block there. The integration notes keep every net but the
       PLL's off M1 to M7 in the corner. Release 1.1's abstract is unchanged.
     - the hand-off LEF check and ``make case-handoff-lef-corner`` (in CI); ``make abstract-read-1g2`` (run N4)
   * - Q5
     - Committing each attempt's settings side by side would not rebuild release 2.1's attempts, which ran on release
       2.0's RTL and views, and parallel sets of settings are a comparison study.
     - serious
     - One set of settings stays in the tree. Each attempt is a commit of its own.
     - ``runs/power_2.2.rst`` (attempts N1 at 7678199 and N2 at 8555037)
   * - L1
     - The plan scaled the top's own logic to 1.0 GHz as (10.26 - 1.06) / 1.2 + 1.06 = 8.7 mW, taking the 1.06 mW of
       leakage in release 2.2's run N3 as the top's. That leakage is the SRAMs' and lies in ``macro_power_mw``: the
       top's own logic is exactly its sequential, clock and combinational power (4.930 + 2.290 + 3.038 mW). The
       partition's margin is thinner, about 3% to 5%, if it keeps the 1.0 GHz grade's BUFx12 tree.
     - low
     - The estimate is 8.55 mW, so the 9.5 mW target has about 11% to spare. The partition's tree of BUFx6f cells
       over 30-sink clusters is one of the power settings that both grades read.
     - the goals ``own_logic_power_mw`` of ``hos_top_1g0`` and ``partition_power_mw`` of ``hos_lane_1g0`` (run V1)
   * - A1
     - The top's area goal assumed that release 1.2 pads as many paths as release 2.2 (about 4,500 buffers). Release
       1.2's top has more synthesized cells and 121 um2 less cell area, which fits about 2,500. Removing every
       scan-input cell and moving the rest to HB1 would then save about 110 um2 against the 117 um2 asked, so the
       goal could be missed with the fix working.
     - serious
     - The hold cells are counted by class on release 1.2's layouts first, and each goal is release 1.2's cell area
       less 80% of the scan-input class's area and of HB1's saving on the other hold buffers, committed before any
       change.
     - the cause run G1 (``runs/hold``, ``runs/area_1.3.rst``); the goals ``cell_area_um2`` of ``hos_lane_1g0`` and
       ``hos_top_1g0`` (runs Y1 and Y3)
   * - A2
     - Moving CI to ``hos_lane_1g0`` pulls in release 1.0's whole rebuild, since every grade floorplan waited on it,
       which takes CI to about 1,200 to 1,360 s against its 1,200 s.
     - medium
     - A grade's partition floorplan waits only on release 1.0's partition, which is all that it reads, held to its
       sums. CI builds nothing else of release 1.0, and is timed alone at 8 threads.
     - CI's step times (README, "Continuous integration")
   * - A3
     - If the clock-tree stage stitches the chains again, a chain rule and scan shift simulation that read the placed
       netlist and the placement's chain report check chains that never ship, or compare a column chain with a
       leaf-built report.
     - medium
     - The clock-tree stage writes its own chain report. The checks pick the report by the level's
       ``cts_scan_restitch`` setting, and CI's chain rule and scan shift read a netlist written from the clock-tree
       stage.
     - ``check-floorplan`` and ``check-scan`` of both levels (run Y3); ``ci-checks-hos_lane`` in CI
   * - A4
     - Whole-leaf balancing changes chain lengths. A chain of 374 flops with inverting outputs that becomes 375
       flips its polarity, and shift latency and the chip's test time change, so the drop-in fails in shift.
     - low
     - Every chain keeps release 1.2's clock, length and falling-edge count exactly, and a leaf is split where a
       chain ends.
     - the scan shift simulation through all 44 chains (run Y3); the chain reports against release 1.2's
       (``runs/area_1.3.rst``)
   * - A5
     - The clock-tree stage's stamp holds only ``cts_*`` settings and its own scripts. A re-stitch under a ``scan_*``
       setting or in another file would rerun placement, which gives the same database, and leave the clock-tree
       stage as it was, so an attempt's record would not match a clean rebuild.
     - low
     - The settings are ``cts_*`` (``cts_scan_restitch``, ``cts_hold_cells``, ``cts_hold_missed_only``), and the
       re-stitch script and the hold repair hook are inputs of the clock-tree stage.
     - the clean rebuild of run Y3, whose views equal run Y1's (``runs/release_1.3.sums``)
