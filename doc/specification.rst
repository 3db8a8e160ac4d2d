Gordes-HOS specification
========================

Gordes-HOS takes the four sample lanes of a phased-array user terminal, each on its own recovered clock, and turns them
into two beams inside the modem's 1 GHz core clock domain. Every lane is aligned, derotated once for the serving beam
and once for the target beam, and the lanes are summed per beam. The serving beam goes to the demodulator. Two trackers
follow the serving and the target beam, and at a frame boundary named by software the serving tracker takes over the
target's state while every lane swaps its phasor sets, so that the demodulator sees the new beam from one sample to the
next.

The block is built as one lane partition, ``hos_lane``, placed four times (``u_lane0`` to ``u_lane3``), and the top,
``hos_top``, which holds the combiner, the two trackers with their eight SRAMs, the handover controller and the register
port. Ports and registers are listed in the Interface document. This page gives the behaviour, the arithmetic (bit-exact, as
the reference model in ``tb/hos_model_pkg.sv`` computes it), the timing of events, and the floorplan and clocking.
Times in ns are those of release 1.x at 1.0 GHz. The 1.2 GHz grade runs the same design with faster clocks and has a
section of its own at the end.

Number formats
--------------

All samples are two's complement. ``sat_n(x)`` clamps ``x`` to the range of an ``n``-bit signed number, and ``>>>`` is an
arithmetic right shift, so ``(x + 2^(k-1)) >>> k`` rounds half up.

A lane word is 40 bits and holds two complex 10-bit samples, the older one in the low half:

=========== ==================
Bits        Field
=========== ==================
``[9:0]``   sample 0, I
``[19:10]`` sample 0, Q
``[29:20]`` sample 1, I
``[39:30]`` sample 1, Q
=========== ==================

A core-side sample (``smp_data``, ``dmd_data``) is 32 bits, I in ``[31:16]`` and Q in ``[15:0]``.

Core timing and slots
---------------------

Each lane delivers one word every 4 ns, so the core clock sees one word per lane every four cycles. These four cycles
are called a word slot, and the top and all four partitions count them with a 2-bit slot counter that leaves reset in the
same cycle everywhere. The cycles of a slot carry:

==== =============================
Slot Work in the lane multiplier
==== =============================
0    serving beam, sample 0
1    target beam, sample 0
2    serving beam, sample 1
3    target beam, sample 1
==== =============================

So the serving beam comes out at one sample every two cycles, which is the rate at ``dmd_data`` (``dmd_valid`` high in one
cycle of two).

Lane partition
--------------

Lane input
~~~~~~~~~~

``lane_data`` and ``lane_valid`` are captured on the falling edge of ``lane_rclk``, which gives the PHY's abutting
launch half a period of hold margin without delay cells, and are moved to the rising edge in the next flop. Every word
with ``lane_valid`` high is written into the elastic buffer. Words with ``lane_valid`` low are dropped, and the lane does
not accept words while ``lane_rst_n`` is low or while the core side is in reset.

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer has 16 entries of 40 bits. Each entry has its own clock gate on ``lane_rclk``, enabled when the write
pointer selects it. Write and read pointers are 5 bits. The write pointer is counted in binary and Gray code, and its
Gray copy crosses to the core side through a two-flop synchronizer. Both overflow and underflow are judged on the core
side, so the read pointer never crosses to the lane side. The only signal that crosses back is the core's reset state.
The buffer's job is only to change clock, so a word's marker flag is computed after the read, in the core
domain, where the marker register lives.

The core side runs a small state machine:

=========== ==========================================================================================================
State       Behaviour
=========== ==========================================================================================================
``STOP``    Either side is in reset (the lane side's stop flag, synchronized, is high). Nothing is read. ``dsk_ready``
            is low.
``FILL``    Both sides are out of reset. The synchronized write pointer at entry is recorded as ``w0``. When the
            synchronized write pointer is 8 or more past ``w0``, the read pointer is loaded with the synchronized write
            pointer minus 8 (centring) and the state goes to ``RUN``.
``RUN``     One word is read at every word slot. ``dsk_ready`` is high while the lane is also locked.
=========== ==========================================================================================================

In ``RUN`` the observed occupancy ``occ = (wptr_sync - rptr) mod 32`` is checked before every read. ``occ = 0`` or
``occ >= 24`` is an underflow, and ``15 <= occ <= 23`` an overflow. Either one sets its sticky bit in ``LANE_ERR`` and
sends the buffer back to ``FILL``, which drops the lane from the combiner, centres it again and, once it is locked and
ready, starts a new deskew round for all lanes. The read that finds the error still steps the read pointer, which
costs nothing, since ``FILL`` centres it again. A pulse on ``dsk_centre`` in ``RUN`` loads the read pointer with the
synchronized write pointer minus 8 in that cycle. ``FILL`` and ``STOP`` ignore it.

Reset state crosses both ways. The lane side keeps a stop flag, set while its own reset or the synchronized core reset
is active. The write pointer is cleared only one ``lane_rclk`` edge after the stop flag is set, so the core side, which
receives the stop flag through a synchronizer of the same depth as the pointer's, always sees the stop before any
pointer jump reaches it. Entries are never cleared by reset.

Marker search and lock
~~~~~~~~~~~~~~~~~~~~~~

Each word read in ``RUN`` is compared with the 40-bit marker ``{MARKER_HI[7:0], MARKER_LO}``. The lock machine counts
words since the last marker (``since``, 1 on the word after a marker) against ``MARKER_SPACING`` (``S``, at least 63):

- Unlocked: a marker with ``since = S`` adds one good marker, any other marker restarts the count at one. The third good
  marker in a row locks the lane.
- Locked: when ``since = S`` and the word is a marker, the miss count clears. When ``since = S`` and it is not, the miss
  count rises and ``since`` restarts as if a marker had been there. Markers elsewhere are ignored. The fourth miss in a
  row unlocks the lane.
- Leaving ``RUN`` clears the lock.
- A centring in ``RUN`` moves the read pointer by a word or two, because wander leaves each buffer a little off its
  centre. The step is added to ``since`` with the first word read after it, so a locked lane stays locked and its
  markers stay where the count expects them. Without this, every centring of the running lanes (see "Deskew
  controller") would cost them their lock, and their relock would start the next centring. The steps of centrings that
  land before the same read add up (a centring in a read slot counts from the word after that slot's).
- A locked lane counts modulo ``S``. A forward step that carries the count past ``S`` skipped the marker's place, so
  the count goes on from that place (``since - S``) and the miss count is left as it is. A backward step that takes
  the count to 0 or below reads the last marker or words before it again, so ``S`` is added. Without the wrap the
  count would never meet ``S`` again, and a lane whose markers stop would stay locked.
- A ``MARKER_SPACING`` write takes effect from the next word, and a locked lane's count then runs modulo the new
  ``S``, one ``S`` taken off at each word while the count exceeds it.

Deskew line
~~~~~~~~~~~

The deskew line is a circular buffer of 32 entries, each a word, its marker flag and a valid bit. It is written at
every word slot with the word just read (valid low outside ``RUN``), at write index ``widx``, which every lane steps at
the same slot, so the index is the same in all four lanes. An entry is read in its slot before it is rewritten, so the
output word at delay ``d`` is the one written ``d`` slots earlier, with ``d`` from 1 to 32 (32 is coded as 0 on
``dsk_delay``). ``dsk_go`` loads ``dsk_delay`` into the lane's delay register.

``dsk_marker`` pulses for one cycle when a marker word is written at the place where the locked lane's count expects its
marker, by the lock machine's own test (``since = S`` with the centring step and the wrap). A marker word elsewhere
gives no pulse. The top time-stamps the pulse with its own slot count, which equals the write index of every lane.

NCO and phasors
~~~~~~~~~~~~~~~

Each lane has two phasor banks. Bank ``k`` holds a phase accumulator ``acc[k]`` (32 bits), a Doppler word ``dop[k]`` (32
bits) and a steering phase ``steer[k]`` (16 bits). A bank select ``sel`` names the serving bank, the other bank is the
target's. At every sample, each bank is used once (the serving bank in slot 0 or 2, the target bank in slot 1 or 3) and
its accumulator then advances by its Doppler word, modulo 2^32. All accumulators are 0 after core reset.

The phase of a sample is ``phi = (steer[k] - acc[k][31:16])[15:2]``, 14 bits. Its phasor ``(c, s)`` is ``cos`` and
``sin`` of ``2*pi*(phi + 0.5)/16384``, scaled by 32767, from two octant tables of 2,048 entries:

``S[r] = round(32767 * sin(pi/4 * (r + 0.5) / 2048))`` and ``C[r] = round(32767 * cos(pi/4 * (r + 0.5) / 2048))``

With octant ``o = phi[13:11]``, ``r = phi[10:0]`` and ``q = 2047 - r``:

===== ========== ==========
``o`` ``c``      ``s``
===== ========== ==========
0     ``C[r]``   ``S[r]``
1     ``S[q]``   ``C[q]``
2     ``-S[r]``  ``C[r]``
3     ``-C[q]``  ``S[q]``
4     ``-C[r]``  ``-S[r]``
5     ``-S[q]``  ``-C[q]``
6     ``S[r]``   ``-C[r]``
7     ``C[q]``   ``-S[q]``
===== ========== ==========

The half-step offset makes the mirrored octants exact, so no entry is shared between two phases. The tables are
generated by ``scripts/gen_nco_table.py`` into ``rtl/hos_nco_table.sv``.

``nco_load`` loads ``dop[sel]`` from ``nco_dop_srv`` and ``dop[~sel]`` from ``nco_dop_tgt``. ``STEER_SRV`` and
``STEER_TGT`` write ``steer[sel]`` and ``steer[~sel]``. ``nco_swap`` flips ``sel`` at the first edge after which the next
cycle is a serving slot (0 or 2), so the serving and target products of one sample always come from one bank setting.

Complex multiplier
~~~~~~~~~~~~~~~~~~

A sample ``(xI, xQ)`` times the phasor gives, with 27-bit sums,

``yI = sat16((xI*c - xQ*s + 256) >>> 9)`` and ``yQ = sat16((xI*s + xQ*c + 256) >>> 9)``.

The multiplier is pipelined over three stages (products, sum, round and saturate). Both samples of a marker word come
out as zero, with ``smp_marker`` high. ``smp_valid`` is the valid bit of the deskew entry.

Top
---

Deskew controller
~~~~~~~~~~~~~~~~~

The controller keeps the set of lanes that are enabled (``CTRL.lane_en``), ready (``dsk_ready``) and aligned. Only
aligned lanes are summed.

- When a lane becomes enabled and ready, the controller clears every aligned bit and pulses ``dsk_centre`` to all four
  lanes in one cycle, so that every running lane is centred again in the same slot and earlier wander cannot add to the
  input skew. It then waits for a round.
- A lane that stops being enabled or ready leaves the aligned set at once. The others stay aligned.
- A round opens at the first ``dsk_marker`` of an enabled, ready lane after the centring, at slot count ``t0``. Every
  other enabled, ready lane must report by ``t0 + 31``. If one does not, the round is discarded (``ERR.round``) and the
  next report opens a new round, so markers of two rounds are never paired.
- When all have reported, with ``t_max`` the latest report, each lane ``i`` gets ``dsk_delay = (t_max - t_i + 1) mod
  32`` and ``dsk_go``. All reported lanes then join the aligned set in the same cycle. Their markers leave the deskew
  lines in the same slot.

Input skew of up to 30 words when the round is taken, wander included, plus one word from slot rounding and lane phase,
gives report spreads of up to 31 slots and delays of 1 to 32, which the line covers.

Combiner
~~~~~~~~

In each cycle, the samples of the aligned lanes whose ``smp_valid`` is high are added, and the sum is rounded to 16 bits:
``sat16((sum + 2) >>> 2)``, separately for I and Q. Serving cycles drive ``dmd_data`` with ``dmd_valid`` high while the
aligned set is not empty, and feed the serving tracker. Target cycles feed the target tracker. A beam sample with an
empty aligned set reaches its tracker as zero.

Trackers
~~~~~~~~

Both trackers are ``hos_tracker`` with ``NCORR`` lag correlators (set to 8 after the first synthesis, see the run
records). A refresh lasts ``R = ceil(128 / NCORR) * 128`` cycles (2,048 at ``NCORR = 8``, 1,408 at 12) and covers
``N = R / 2`` beam samples. ``NCORR`` must lie between 8 and 12, because a history bank holds 1,024 samples.

*Sample writer.* Each beam sample is cut to 8 bits, ``q = sat8((v + 128) >>> 8)`` for I and Q, and four samples are
packed into a 64-bit word, sample 0 in ``[15:0]`` with I in the upper byte. One word is written every 8 cycles into the
write bank, from address 0 at the start of every refresh. At the end of a refresh the two history banks swap.

*Pilot.* The pilot is a 128-chip complex code, restarted for each correlation pass. An 8-bit shift register starts at
``8'h5A``. In each chip ``k`` it gives ``cI[k] = 1 - 2*state[0]`` and ``cQ[k] = 1 - 2*state[1]``, and then steps to
``{state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]}``. The window is centred on the Doppler estimate, which the
lanes already remove, so the pilot is not rotated.

*Correlation.* With ``s[n]`` the ``n``-th sample of the read bank and ``W`` the window start, lag ``L`` (0 to 127) is

``lag[L] = sum over k = 0..127 of s[W + L + k] * conj(c[k])``,

that is ``sI*cI + sQ*cQ`` for I and ``sQ*cI - sI*cQ`` for Q, as 32-bit sums. Pass ``p`` works on lags ``p*NCORR`` to
``p*NCORR + NCORR - 1`` (those past 127 are not written), one chip per cycle. The history read bank is read once every
four cycles for the sample stream, and in the idle cycles the next pass's first ``NCORR - 1`` samples are read into a
shadow register, which loads the delay line in parallel at the pass boundary. Each pass's sums are written into the
lag write bank during the next pass. The lag banks swap one pipeline depth after the history banks, when the last pass's
writes are done.

*Window.* ``W = D_int - 64``, where ``D_int = D[15:6]`` is the integer part of the delay estimate ``D`` (unsigned, 6
fraction bits). ``D`` is held between ``64*64`` and ``(W_max + 64)*64``, ``W_max = N - 255``, and software must write
``TRK_DELAY`` within that range. ``W`` is taken at the start of the refresh in which the bank is correlated.

*Loops.* After each lag-bank swap, the loop engine reads the 128 lag words of the read bank. With the magnitude ``m[L] =
|lag_I[L]| + |lag_Q[L]|``, the peak ``P`` is the first lag of the largest ``m``, ``E = m[P-1]`` (0 at ``P = 0``) and
``Lt = m[P+1]`` (0 at ``P = 127``).

- Delay: ``e = ((W + P - D_int) << 6) + f``, with ``f = 8`` if ``Lt > E``, ``-8`` if ``E > Lt``, else 0, and
  ``D <= clamp(D + (e >>> KD))``.
- Doppler: the prompt is ``lag[64]``. With ``c`` and ``p`` the current and the previous prompt, each component cut to
  ``sat16``, ``x = cQ*pI - cI*pQ`` and ``dop <= dop + (x >>> KF)`` modulo 2^32. The current prompt then becomes the
  previous one. The first prompt after reset, or after a write of ``TRK_DOP``, only sets the previous prompt.

The loops update only while ``TRK_CTRL.loop_en`` is set. The previous prompt moves at every run whether it is set or
not, except at the first run after reset or a transfer, whose lags come from no whole refresh and which changes no loop
state. A new ``dop`` is sent to the lanes with ``nco_load``, the serving tracker's on ``nco_dop_srv`` and the target's
on ``nco_dop_tgt``. A write of ``TRK_DELAY`` or ``TRK_DOP`` sets the value directly.

The Doppler word is a phase step per beam sample. If the beam turns by ``f`` cycles per sample, the prompt turns by
``2*pi*f*N`` per refresh, so the loop can pull in Doppler offsets up to ``1/(2N)`` cycles per sample.

Handover
~~~~~~~~

The handover controller counts frames (16 bits) at each ``dmd_frame_start`` and holds one armed frame ``F``. A write of
``HO_ARM`` is checked at once against the count ``n`` as it stands after any frame start of the same edge: it is accepted
if ``(F - n) mod 2^16`` lies between 1 and 2^15, and otherwise discarded with the sticky bit ``ERR.late``. An accepted arm
replaces an older one. The bit ``next`` ("the next frame is the armed one") is decided when the arm is accepted, directly
from the written frame, and again whenever the count changes, so an arm for the next frame is ready even when it lands in
the cycle before the frame start.

Counting the edge that registers ``dmd_frame_start`` as edge 0:

==== ===============================================================================================================
Edge Event
==== ===============================================================================================================
0    frame start in the east-edge input flop
1    frame count advances, the swap flop is set from the input flop and ``next``, the armed bit is cleared
2    the serving tracker takes the target tracker's state (one enable from the swap flop), ``nco_swap`` is registered
     inside each partition
3, 4 ``sel`` flips at the first serving slot, in all four lanes in the same cycle
==== ===============================================================================================================

The bank select flips at edge 3 or 4, at most 5 cycles after the frame start was at the pin. A product leaves
``smp_data`` 8 edges after the flip and ``dmd_data`` 3 edges later, so the first serving sample on the new phasors
leaves ``dmd_data`` at edge 14 or 15, which the testbench checks at the ports.

The transferred state is ``D``, ``dop``, the loop settings, and the previous prompt. The transfer also cancels any
pending loop write-back and restarts the serving tracker's refresh and history writer. The serving loops then hold their
transferred values (the lane NCOs keep running) until the first lag results computed from samples taken after the swap.
``nco_load`` is held off from the swap pulse until ``sel`` has flipped, so the lanes never load one bank with the other
beam's word. The transfer itself sends the Doppler words to the lanes with ``nco_load`` once ``sel`` has flipped, so
that the target bank carries the target tracker's word.

Cancel
^^^^^^

A write of ``HO_ARM`` with bit 31 set is a cancel (from release 1.1). It clears the armed bit and ``next``, sets no
error, and changes neither the frame count nor ``HO_COUNT``. Bits 30:0 of a cancel are ignored. ``HO_ARM`` then reads
bit 16 clear and, in bits 15:0, the frame of the last accepted arm, which a cancel leaves as it was (0 after reset). A
cancel with nothing armed changes nothing. The next arm is checked as any other.

A cancel takes effect at the edge at which the handover controller takes the write, the same edge at which an arm
written in its place would be checked. Counted as in the table above, for an arm of the frame that starts at edge 0:

=============== ==================================================================================================
Cancel at edge  Effect
=============== ==================================================================================================
-1 or earlier   The arm is gone before the frame start: no swap, ``HO_COUNT`` unchanged.
0               ``next`` is cleared in the edge that registers the frame start, so edge 1 sets no swap: the
                handover does not happen. The frame count advances at edge 1 as always.
1               Too late: edge 1 takes the swap from the old ``next``, as it does for a replacing arm. The handover
                happens and ``HO_COUNT`` counts it; the armed bit is clear after the edge either way, and no error is
                set.
2 or later      Nothing is armed any more; the cancel changes nothing.
=============== ==================================================================================================

An arm for a later frame is cleared by a cancel at any edge before its own edge 1 in the same way.

Register port
~~~~~~~~~~~~~

The CPU raises ``reg_req`` with ``reg_addr``, ``reg_we`` and ``reg_wdata`` stable. The request is registered on
``reg_clk`` and synchronized into ``core_clk``, where the access is made. A done flag is synchronized back, and
``reg_ack`` rises with ``reg_rdata`` valid. When the CPU drops ``reg_req``, the block drops ``reg_ack``. The address,
data and read data are held stable while the synchronized flags move, so they cross as qualified data. A round trip
takes about 3 ``reg_clk`` cycles plus the lane bus's few core cycles.

Resets
------

Each clock domain has its own active-low reset port, asserted asynchronously and released through a two-flop
synchronizer. Every other flop takes a synchronous reset from the synchronizer output.

=================== ===============================================================================================
Reset alone         Effect
=================== ===============================================================================================
``core_rst_n``      The top and all four partitions' core logic: slot counters, buffers' read side, deskew, NCOs,
                    trackers, handover, register file. If ``core_rst_n`` is low for at least 8 ``core_clk`` cycles
                    (two ``lane_rclk`` periods), every lane's write side sees the core stop and stops accepting
                    words. ``dmd_valid`` is low from the third ``core_clk`` edge after ``core_rst_n`` falls, or the
                    fourth if the fall comes too late for the first, and ``dmd_frame_start`` is ignored. The core
                    keeps its done flag through the reset while the request stands, so an access that it has
                    finished is not made again and its read data stays held until the front end has taken it. A
                    request that waits during the reset, or whose access the reset cut off, is made once the reset
                    has ended.
``lane_rst_nN``     Lane ``N``'s ``lane_rclk`` logic. The lane stops accepting words, its buffer goes to ``STOP``, and
                    it leaves the combiner. The other lanes keep running. After the reset, the lane fills, centres,
                    locks and rejoins through a new deskew round, in which all enabled lanes are centred again.
``reg_rst_n``       The ``reg_clk`` front end. ``reg_ack`` stays low and requests are ignored until the reset ends.
                    A request in flight in the core finishes there, and its result is not returned.
=================== ===============================================================================================

Floorplan and clocking
----------------------

The floorplan and the clock structure follow the data flow. Sizes are first estimates from the plan and are replaced by
the measured ones at RTL freeze.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every core-side pin of the partition is registered inside it and driven from, or read by, a flop of the top, so a
budget is a split of one 1,000 ps period between the two levels. The top's share covers the flop's clock-to-output
(about 60 ps at SS), a buffered wire of up to 40 um from the south band to the partition's south edge (about 120 ps),
the 15 ps of nominal skew between partition pins and the OCV on the unshared clock paths (about 40 ps). That is rounded
up, and the partition gets the rest:

================================= ========== ========== =========================================================
Partition pins                    Max (ps)   Min (ps)   Reason
================================= ========== ========== =========================================================
core-side inputs                  400        0          top flop and wire, 235 ps, plus margin
core-side outputs                 450        0          wire and top flop setup, plus margin
``lane_data``, ``lane_valid``     1,650      0          the top's 1,600 ps plus its port buffer (about 30 ps)
scan ports (shift only)           2,000      2,000      of a 10 ns shift period
================================= ========== ========== =========================================================

The lane inputs count from the ``lane_rclk`` pin. Capture on the falling edge leaves ``2,000 - 1,650 - setup -
120`` ps, about 200 ps plus the lane clock's insertion, for the wire from the pin to the capture flop, and the hold
check has half a period of margin.

Clock budgets
~~~~~~~~~~~~~

======================= ================ ====================================================================
Item                    Limit            Split
======================= ================ ====================================================================
core_clk insertion      600 ps at SS     300 ps trunk and H-tree to each partition pin, 250 ps inside a
                                         partition, top sinks balanced to the partitions' mean, 50 ps margin
core_clk skew           100 ps with OCV  25 ps nominal inside a partition, 15 ps between partition pins, top
                                         sinks within 15 ps of the partitions' mean, about 43 ps of OCV on the
                                         unshared paths (5% of about 860 ps)
lane_rclk               350 ps, 80 ps    insertion from the partition pin and skew, all inside the partition
Gray pointer bits       800 ps, 150 ps   to the first synchronizer flop, spread over a bus; the elastic buffer
                                         and its synchronizers are placed as one compact group
======================= ================ ====================================================================

Floorplan
~~~~~~~~~

The partitions sit in a row along the north edge, lane 0 in the west, so each lane's pins are directly above its
partition and the PHYs abut them. Their core-side pins are on the south edge, facing the top's logic. The top's logic
and the eight SRAMs fill the south band. From west to east: the PLL keep-out in the south-west corner (a square of one
sixth of the die width, with no rows, no cells and no M1 to M7 wires or straps), the serving tracker with its four SRAMs
on the south edge, the handover controller with both trackers' state registers face to face, the target tracker with
its SRAMs, and the register port and demodulator interface against the east edge. The combiner sits in the middle of
the band, just below the partitions' south edges. SRAMs stay in R0 or MY, because their pins are on one long side, and
face the tracker logic. Each 128x64 pair is stacked in one column.

.. image:: hos_top.png
   :alt: routed top: four lane partitions along the north edge, SRAMs and top logic in the south band, PLL keep-out
         in the south-west corner

.. image:: hos_lane.png
   :alt: routed lane partition: lane pins on the north edge, core-side pins and core_clk on the south edge, M5 and M6
         straps

The pictures show the routed layouts of both levels (``make hos_top-picture`` with ``PICTURE_WIDTH=520`` and ``make
hos_lane-picture`` with ``PICTURE_WIDTH=300``).

Free area in the channels between partitions counts towards the top's 52% but holds almost no logic, so the channels
are 2.16 um wide and the south band holds the top's logic at about 60% local density. ``core_clk`` enters on the west edge
just north of the keep-out, runs on a planned trunk to the centre below the partition row, and an H-tree takes it to the
four partitions' ``core_clk`` pins. The top's sinks are tapped from the centre of the H-tree, so that most of their path
is shared with the partitions'.

Outline
~~~~~~~

The plan's estimates (about 2,600 um2 of cells per partition, 2,700 um2 for the top, 4,250 um2 of SRAM) gave a die of
about 198 x 152 um. At RTL freeze the floorplan scripts derive the outline from the measured cell areas, as below.

Scan twins, port buffers, timing repair, the clock tree and the hold buffers of routing and of the post-route ECO
make the routed cell area larger than the synthesized one. The scan twins' extra width is counted exactly, with a
growth factor measured on the last routed run of each level (1.143 for the partition, 1.130 for the top) and the
spare cells added. The outline aims 0.7 points under each utilization limit (57.3% and 51.3%), since the row grid
moves the result by up to 0.3 points. The project's floorplan check holds the routed layout between 1.5 points under each limit and the
limit.

Partition:

- cells: 1,748.3 um2 synthesized, plus 218.1 um2 of scan twins, times 1.143, plus 17.3 um2 of spare cells, gives
  2,264.9 um2
- core: 2,264.9 / 0.573 = 3,953 um2, at an aspect (height over width) of 1.7, with the width on a 0.432 um grid (so
  that the pins stay on the top's M5 tracks) and the height on two rows: 48.384 x 81.540 um (3,945.2 um2)
- die: 0.432 um on each side and 0.54 um at top and bottom, 49.248 x 82.620 um (4,068.9 um2)

The aspect is chosen for the top: four partitions and three 2.16 um channels set the top's width, and 1.7 gives the
top about 1.36:1.

Top:

- width: 4 x 49.248 + 3 x 2.16 = 203.472 um of core, 206.064 um of die
- keep-out: 206.064 / 6 = 34.344 um square in the south-west corner
- cells: 3,054.7 um2 synthesized, plus 381.3 um2 of scan twins, times 1.130, plus 32.3 um2 of spare cells, gives
  3,914.8 um2, which need 3,914.8 / 0.513 = 7,631 um2 of free area
- south band: the free area that the partitions' row, its channels and the 3.24 um strip of rows for the lane port
  buffers leave to be found below them, plus the SRAMs with their 2 um halos (5,559.6 um2) and the keep-out, over the
  core width, gives 64.26 um on the row grid. The tallest SRAM column needs 48.2 um with its halos.
- die: two rows of margin above and below the core, 206.064 x 151.200 um (31,157 um2, 1.36:1)

On the routed layout the top's cells take 51.5% of the free area and 60.9% of the south band's free area, and a
partition's cells take 56.8% of its core (run records, "Closure at the specification's outline").

=========== =================== ============== ==============
Level       Die (um)            Area (um2)     Keep-out (um)
=========== =================== ============== ==============
hos_lane    49.248 x 82.620     4,068.9        -
hos_top     206.064 x 151.200   31,157         34.344 square
=========== =================== ============== ==============

Spare cells
~~~~~~~~~~~

Each level carries spare cells for metal-only changes after release. They come in clusters of eleven RVT cells:

============== ===== ===========================================================
Cell           Count Use
============== ===== ===========================================================
``NAND2x1``    2     gates
``NOR2x1``     2     gates
``INVx2``      2     inversion, and the select of a mux
``BUFx4``      1     a repeater or a delay
``AO22x1``     1     with one ``INVx2``, a 2:1 mux (the library has no mux cell)
``AOI21x1``    1     AND-OR logic
``DFFHQNx1``   1     a plain flop, not on any scan chain
``TIELOx1``    1     holds every input of the cluster low
============== ===== ===========================================================

The cluster count is 1.5% of the level's synthesized cells over eleven: 15 clusters (165 cells) in the partition and
28 (308 cells) in the top. Their area is counted in the outline above and in the utilization.

The clusters are placed after global placement on an even grid, over the partition's core and over the top's south
band below the partitions' halo. The grid has ``round(sqrt(N * height / width))`` rows, the clusters are shared out
evenly between them, and each cluster goes to the row segment nearest its grid point that holds it whole. Rows are
already cut under the SRAMs and the keep-out, so no cluster lands there. Every input, the flop's clock too, is tied
to the cluster's ``TIELOx1``, and the outputs stay open. The cells and the tie nets are ``dont_touch``, so timing
repair and the clock tree builder leave them alone, and the legalizer only moves them as far as it moves any cell.

Release 1.1 used five cells of one top cluster for the handover cancel (integration notes, "Release 1.1 change").
A metal-only change takes a spare by query: a cell of the cluster's mix under ``dont_touch``, every input on a net
that only a tie-low cell drives, and no output connected. The flow refuses any other cell.

Post-route ECO
~~~~~~~~~~~~~~

Every build runs an ECO stage on the routed database before the final views are written. It extracts the wires and
reads the extraction back at both corners, then repairs slew, capacitance and fanout where a limit is missed, setup
where the slack is under 0 ps and hold where it is under 10 ps, routes only the nets whose cells changed or moved, and
logs the cells added, removed, resized and moved, the nets routed again and the worst slacks before and after. The
hold margin covers the few picoseconds of hold that the flat timing of the whole block reads below a partition's own
run. Hand-off views and sign-off read the stage's output.

1.2 GHz grade
-------------

The 1.2 GHz grade is release 1.1 with every clock of the core and the lane array 1.2 times faster. It is a drop-in
for release 1.1. The RTL is release 1.1's and works the same cycle for cycle, so every rate and latency that this
specification gives in cycles holds as written: a lane word every four core cycles, a serving sample every two, a
refresh every 2,048 cycles and the first sample of a new beam at ``dmd_data`` by edge 15. The top keeps release 1.0's
ports, pins, pin order and outline (206.064 x 151.200 um), and the partition keeps its ports and its outline (49.248
x 82.620 um). The outline is therefore taken over from release 1.0 and is not derived again from the grade's cell
areas. Corners and OCV derates are those of release 1.x. What changes is the time that a cycle is worth, and with it
the budgets below.

Clocks
~~~~~~

===================== =========== ========= ================= ====== ==============================================
Clock                 Release 1.x Grade     Setup uncertainty Hold   Note
===================== =========== ========= ================= ====== ==============================================
``core_clk``          1,000 ps    833 ps    25 ps             10 ps  1.2 GHz
``lane_rclk0`` to 3   4,000 ps    3,333 ps  100 ps            10 ps  300 MHz, 600 Msample/s a lane
``reg_clk``           10 ns       8.33 ns   300 ps            10 ps  10 ns in the limits, 8.33 ns in the constraints
scan shift            10 ns       10 ns     300 ps            10 ps  on every clock pin
===================== =========== ========= ================= ====== ==============================================

Setup uncertainty is 3% of each period in the limits, and ``reg_clk`` keeps its 300 ps.

The control CPU's port does not get faster, and the limits still allow ``reg_clk`` a 10 ns period. The grade's
constraints time it at 8.33 ns all the same. The testbenches, which the grade shares with release 1.1, run the
register clock at ten core periods, which is 8.32 ns at the grade's bench period (below), and the sign-off power run
does not accept a workload clock faster than the constraints give. Ten periods of the grade's core clock, 8.33 ns,
cover the benches and are tighter than the limit. A chip that runs the port at 10 ns has 1.67 ns more margin
than the grade's timing shows.

The testbenches run the grade with ``+period_ns=0.832``, a picosecond under the core period. At 0.833 ns the core half
period (416.5 ps) is off the benches' 1 ps grid and gets rounded, while the top bench makes its lane clock four core
periods in whole picoseconds, 4 x 833 = 3,332 ps. The two clocks then drift apart by about a word in every 830 lane
words. Run at 0.833 ns, six of the top bench's twelve runs and two of the partition bench's five failed, the first at
cycle 7,951 with a buffer occupancy out of range (Testbench README, "Runs at the 1.2 GHz grade"). At 0.832 ns the
core, lane and register clocks (832, 3,328 and 8,320 ps) are on the grid and keep their ratios. The grade's design
files give 0.832 ns as the benches' period and 0.833 ns as the target.

Port budgets
~~~~~~~~~~~~

A budget that the chip counts in ns stays in ns, so the block's share of the path shrinks with the period. The table
gives what is left inside the block in the grade, with release 1.x's figure beside it. For an input it runs from the
pin to the capturing flop, setup included, and for an output from the launching clock edge to the pin. Minimum delays
are those of release 1.x.

=================================== ========= ================ ============================== ==========
Ports                               Max (ps)  Counted from     Left in the grade (ps)         1.x (ps)
=================================== ========= ================ ============================== ==========
lane inputs, at the top             1,600     lane clock pin   1,667 - 1,600 - 100 = -33      280
lane inputs, at the partition       1,650     lane clock pin   1,667 - 1,650 - 100 = -83      230
``dmd_frame_start``,                550       mean arrival     833 - 550 - 25 = 258           420
``dmd_symcount`` (in)
``dmd_data``, ``dmd_valid`` (out)   500       mean arrival     833 - 500 - 25 = 308           470
register port, each way             4,500     mean arrival     8,330 - 4,500 - 300 = 3,530    5,200
partition core-side inputs          400       mean arrival     833 - 400 - 25 = 408           570
partition core-side outputs         450       mean arrival     833 - 450 - 25 = 358           520
scan ports, shift only              2,000     as in 1.x        unchanged                      -
=================================== ========= ================ ============================== ==========

The lane figures are before the capture flop's clock insertion, which the next section deals with. The top's shares
of the core-side budgets are wire and flop delays, which do not scale with the clock, so the partition takes the
whole cut.

The demodulator's interface paths are those of release 1.x, so its budgets stay at 550 ps in and 500 ps out. Scaled
with the clock (about 458 and 417 ps), they would give the block time that the chip does not have. Kept in ns, they
leave 258 ps from pin to flop and 308 ps from flop to pin, so the flops of ``dmd_frame_start``, ``dmd_symcount``,
``dmd_data`` and ``dmd_valid`` sit at the east edge with nothing but the port buffers between them and their pins.

Lane capture
~~~~~~~~~~~~

The PHYs are those of release 1.x, so a lane word still reaches the top's pin up to 1.6 ns after the rising edge of
``lane_rclk`` that launched it. The partition captures it on the falling edge, which at 300 MHz comes at 1,667 ps,
only 67 ps after the PHY's 1,600 ps. After 100 ps of setup uncertainty the word is 33 ps late at the top pin, and
83 ps late at the partition pin with the partition's 1,650 ps share, before the capture flop's clock insertion is
counted. The insertion has to make up the difference and pay for the wire from the pin and the flop's setup time. In
release 1.1's layout the lane clock reaches its sinks about 161 ps after the partition pin (run R3). Timed at the
grade's clocks, that layout misses the lane input paths by 12.0 ps at SS, 32.0 ps at TT and 42.2 ps at FF, on all 41
capture flops (run F1). The miss grows at the fast corners: the PHY's 1.6 ns is fixed, while the clock's insertion
shrinks with the corner.

The grade therefore delays the clock of the 41 falling-edge capture flops of each lane (the 40 bits of
``lane_data`` and ``lane_valid``, in ``hos_lane_input``) with a delay line inserted between the clock tree and those
flops: a BUFx4 and an HB4 delay cell after each leaf net that reaches them. The RTL is unchanged. The capture moves
later into the data window, by about 114 ps at SS and 63 ps at FF, and the insertion delay of these flops, tree and
line together, stays within the 350 ps target from the partition pin (267 ps at most in the grade's layout, run R6).
Capture on the rising edge with delay cells on the inputs was the other choice; it would change the RTL, and the
line closes the path without it. Two other paths of these flops see the line:

- The capture's hold check is against the previous falling edge, half a period before the launching edge. Even at
  350 ps of insertion it keeps well over a nanosecond of margin.
- The capture flops feed the rising-edge retime flops half a period later. Those are on the tree without the line,
  so the path gets 1,667 ps less the line's delay and the 100 ps of uncertainty, which is still most of the half
  period.

The lane clock's skew target, 80 ps, is held within each of the two groups of its sinks: the tree's own sinks, and
the capture flops behind the line. The offset between the two groups is planned and is reported beside the skews
(113.8 ps in run R6). The project's flat timing check measures both groups and the offset.

The partition keeps 1,650 ps of the lane budget, counted from its own ``lane_rclk`` pin. Since the lane clock runs
through the top as well, what the partition sees of the top is the data's delay less the clock's, and the top's share
is set on that difference. The top's path from a lane pin to the partition's data pin, less its ``lane_rclk``
insertion from the lane clock pin to the partition's clock pin, must stay under 50 ps.

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Each crossing between clocks, and the wire from each asynchronous reset pin to its synchronizer, is bounded by one
core period, 833 ps, in place of 1,000 ps. The Gray pointer bits keep their 800 ps bound, which is still under a core
period, so the bits of one pointer step still land within a core cycle of each other.

Targets
~~~~~~~

The grade's other targets are release 1.x's, with new power goals and a new SRAM power behind the IR drop.

=============================== =======================================================================
Item                            Target
=============================== =======================================================================
Gray pointer bits               under 800 ps to the first synchronizer flop, spread within 150 ps
``lane_rclk`` insertion, skew   at most 350 ps from the partition pin, 80 ps for each lane clock and group
``core_clk`` insertion, skew    at most 600 ps, 100 ps across the top and the partitions
SLVT share                      under 32% of cells, with the LVT share recorded beside it
hold                            met at FF at both levels and flat
flat timing                     met in both modes
static IR drop                  1% for a partition, 2% for the top, at the power that sign-off counts
power                           at most 6.07 mW for a partition and 96.6 mW for the top
die                             release 1.0's outline at both levels
=============================== =======================================================================

The power goals are release 1.0's figures (4.602 mW for a partition and 73.15 mW for the top, run R1) scaled by 1.2,
with 10% added. Sign-off counts each SRAM at the power of its Liberty view plus a figure that the limits add: 2.5 mW
at 1.0 GHz and 3.0 mW at 1.2 GHz. The Liberty view charges clock energy on every clock edge, whether or not the
macro is accessed, so with a free-running clock each SRAM counts about 2.8 + 2.5 = 5.3 mW at 1.0 GHz and
3.37 + 3.0 = 6.4 mW at 1.2 GHz. In release 2.0 the eight SRAMs are 50.9 of the top's 88.4 mW (run B1).

Power recovery
~~~~~~~~~~~~~~

Release 2.1 is release 2.0 at lower power, with the same clocks, outline, pins and function cycle for cycle. Its
targets are sign-off goals of the grade's configurations, beside the grade's own:

=================================================== ============= ===========
Item                                                Release 2.0   Target
=================================================== ============= ===========
partition, ``power_mw`` of ``hos_lane_1g2``         5.66 mW       5.1 mW
top's own logic, ``power_mw - macro_power_mw``      14.84 mW      12.0 mW
=================================================== ============= ===========

The SRAMs' Liberty power, and the figure that the limits add to each SRAM, are in ``macro_power_mw`` and count
toward neither target.

Register banks are clock gated where synthesis finds their whole next-state condition to be an enable, with the
synchronous reset and the handover's clears inside it, so the RTL does not change for them. The gates are the kit's
ICGx1 cell, a gate drives 8 to 32 flops, and its test enable is ``scan_en``, so that shift clocks every flop. No
gate goes on a synchronizer, a reset synchronizer, a Gray pointer register or the lane capture flops. A bank of
fewer than 8 bits stays on the free clock, since a gate's clock pin draws about what one or two flops' pins do.

Each SRAM wrapper clocks its macro through an ``hos_clock_gate`` enabled by the macro's ``ce_in`` (``ce`` and not
``scan_en``), and keeps its read data register on the free clock. The macro therefore sees a rising edge in exactly
the cycles that access it, and its read data comes two edges after the address as before. The gate's test enable is
low, since the macro is in no scan chain and is idle in shift.

The gated branches are balanced against the rest of the tree, within the ``core_clk`` targets above. A gate's enable
is timed to the gate's clock pin, which is earlier than its flops' by the gated branch's insertion.

Release 2.2
~~~~~~~~~~~

Release 2.2 is release 2.1 with the partition's power target met, and it is a drop-in for release 2.1. Clocks,
limits, outline, ports, pins, pin order, targets and the function at the ports are unchanged. The changes are the
1.2 GHz grade's alone: release 1.1 builds its partition from its own copies of ``hos_lane.sv`` and
``hos_elastic_buffer.sv`` (``rtl/release_1.1``) and rebuilds to release 1.0's sums.

In release 2.1 synthesis gated only the deskew line's read word and marker in the partition. Every other core-side
bank resets through ``srst_n``, and the ``srst_n`` flop was also the start of the core-run crossing into the lane
clock, which the constraints bound with a maximum delay and a hold false path. Synthesis keeps the enable multiplexer
of a bank whose enable lies on a path with a constraint exception, so those banks stayed on the free clock. In
release 2.2 the crossing starts at a flop of its own, ``core_run``, which is loaded from ``core_srst_n`` in every
cycle exactly like ``srst_n``. The grade's constraints and the sign-off configuration's crossing entry name
``core_run`` exactly, and no exception starts at ``srst_n``.

The partition's operand registers now load only with their qualifier, since each is read only in the cycle after it:

================================================ ============ ======================================================
Registers                                        Load with    Read through
================================================ ============ ======================================================
``dop_srv_in``, ``dop_tgt_in`` (64 bits)         ``nco_load`` ``load``, in the NCO's Doppler word write
``reg_we``, ``reg_addr``, ``reg_wdata`` (41)     ``cfg_sel``  ``reg_sel``, in the register bank's read and write
``go_delay`` (5)                                 ``dsk_go``   ``go``, in the deskew delay and read index
================================================ ============ ======================================================

``load``, ``reg_sel`` and ``go`` are cleared by the core reset, so a stale operand is never read. ``go_delay`` is
below the least bank width and keeps its enable multiplexer. The others are clock gated. The multiplier and the NCO's
pipeline load in every cycle and stay on the free clock, and there is no operand isolation.

The new partition RTL is held to release 2.1's at the partition's ports by the side-by-side bench in
``tests/lane_equiv``, which compiles both, drives them from the same random pins with core and lane resets in
mid-traffic, and compares every output in every core cycle (``make lane-rtl-equiv``, in CI, with three broken copies
that must fail it). It stands in for a sequential equivalence proof: the equivalence checker, run on the two RTLs
with free registers after a reset of both, gave no answer within its budget, because the relation between the two
designs' operand registers holds only while their qualifiers are high and is no pairing of registers. Sign-off's
``rtl`` check proves each gated netlist against the new RTL, and the locked benches run on it.

The top's trees behind the clock gates are built from LVT BUFx6f cells towards a 60 ps slew, and no clock tree holds
an SLVT cell. The tree builder sizes tree cells from every library it has read unless they are barred, which is how
release 2.1's top came to hold 197 SLVT BUFx12f cells.

The grade's hand-off abstract of ``hos_top`` leaves the PLL corner free: its obstructions cover the die less the
keep-out, and its ``OVERLAP`` footprint is the die less the keep-out (integration notes, "Keep-out").

Release 1.2
~~~~~~~~~~~

Release 1.2 brings the 1.0 GHz grade onto release 2.2's RTL and power settings. It is a drop-in for release 1.1:
clocks, limits, outline, ports, pins, pin order and the function at the ports, cycle for cycle, are release 1.1's.
Both grades now build from one RTL, the head's, and release 1.1 alone keeps its partition RTL and SRAM wrappers in
``rtl/release_1.1``. Its targets are sign-off goals of the configurations ``hos_lane_1g0`` and ``hos_top_1g0``,
which include the 1.0 GHz grade's limits unchanged:

=================================================== ============= ===========
Item                                                Release 1.1   Target
=================================================== ============= ===========
partition, ``power_mw`` of ``hos_lane_1g0``         4.60 mW       4.2 mW
top's own logic, ``power_mw - macro_power_mw``      12.16 mW      9.5 mW
=================================================== ============= ===========

The targets follow from release 2.2's figures. Dynamic power scales with the clock and leakage does not, so the
partition comes to about (4.79 - 0.01) / 1.2 + 0.01 = 4.0 mW and the top's own logic to about (10.26 - 0.02) / 1.2
+ 0.02 = 8.55 mW. The top's 1.06 mW of leakage is the SRAMs' and lies in ``macro_power_mw``. As in release 2.1, the
SRAMs' Liberty power and the figure that the limits add to each SRAM count toward neither target.

The core-run crossing starts where the RTL in use has it, whatever the clock: at ``core_run`` with the head's RTL and
at ``srst_n`` with release 1.1's. Each mode's constraint file names its RTL (``hos_rtl``) beside its grade
(``hos_grade``), and the sign-off configuration's crossing entry names the same flop.

The power settings are kept once for each level and read by both grades: the clock gate cell, 8 to 32 bits a gate and
the registers without one (specification, "Power recovery"), the partition's tree of LVT BUFx6f cells over clusters
of 30 sinks, the top's trees behind the gates built first from LVT BUFx6f cells towards a 60 ps slew and held while
the tap's tree is built, no SLVT cell in the top's trees, and RVT first. Everything else is the 1.0 GHz grade's own:
synthesis at 1.0 ns, the lane capture on the falling edge of ``lane_rclk`` with no delay line as in release 1.1, the
tree targets, and hold repair with buffers. Release 2.2's values are unchanged, so its layouts rebuild bit for
bit, and release 1.1 uses none of them.

The hand-off set of release 1.2 is written as release 2.2's is: the SPEF and timing views come from the sign-off
tools' extractor, and the top's abstract leaves the PLL corner to the chip (integration notes, "Keep-out").

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2 with less cell area, and it is a drop-in for release 1.2: the same RTL (the head's),
clocks, limits, outline, ports, pins, pin order, function at the ports and power goals, and scan chains of the same
count, clocks, lengths and falling-edge counts. Only the order of the flops on each chain changes (integration
notes, "Release 1.3 scan chains").

Most of the area that clock gating added went into hold cells. Release 1.2's top held 2,500 of them (205.90 um2), and
half sat on scan inputs. The chains were stitched after the first global placement, in columns that knew nothing
of the clock gates, so two flops next to each other on a chain often hung from different leaves behind different
gates, and the SI path between them took the skew and the derate of every clock cell that they did not share.

Release 1.3 takes the area back at its cause, with settings of the clock-tree stage of the 1.0 GHz grade alone:

- the scan chains are stitched again once the trees are built and before hold repair. Each chain takes whole
  leaves (the clock buffer or gate that drives its flops), leaves in tree order with each node's children nearest
  first, and each flop of a leaf followed by the nearest one left. Every chain keeps release 1.2's clock, length and
  falling-edge count, so a leaf is split where a chain ends. Falling-edge flops still lead the lane chains, and no
  chain ends on a synchronizer's first stage. The stage writes the chain report that the checks read, and repairs
  the slews of the new chain wires;
- hold repair may take HB1 delay cells at both levels, for hold repair alone, as at the 1.2 GHz grade's top;
- hold repair pads only the ends that miss its margin. Left to itself, the tool set's repair also padded ends that
  met the margin by a few ps, up to 40 ps past it, which cost the top about 1,270 cells in the routing stage.

The margins do not move: 10 ps of hold uncertainty, 5% derate, and hold repair to 10 ps in the clock-tree stage and
the ECO. The goals were fixed from a count of release 1.2's hold cells by cause, before any change
(``runs/area_1.3.rst``):

=================================================== ============= ==============
Item                                                Release 1.2   Target
=================================================== ============= ==============
``cell_area_um2`` of ``hos_lane_1g0``               2,188.74 um2  2,137 um2
``cell_area_um2`` of ``hos_top_1g0``                3,717.17 um2  3,620 um2
scan-input hold cells, each level                   836 / 1,258   at most 20% of release 1.2's
power, partition / top's own logic                  3.99 / 8.35   at most 4.2 / 9.5 mW
=================================================== ============= ==============

Each area goal is release 1.2's cell area less 80% of the scan-input class's area and 80% of HB1's saving of
0.0146 um2 on every other hold buffer, rounded down to 1 um2. Release 2.2's and release 1.1's settings keep the
re-stitch and the new hold repair off, so their layouts rebuild bit for bit.

Releases 1.4 and 2.3
~~~~~~~~~~~~~~~~~~~~

Releases 1.4 and 2.3 are releases 1.3 and 2.2, each laid out again once on RTL with three repairs. Each grade keeps
its clocks, limits, goals, outline, ports, pins, pin order and settings, and at the ports each release behaves as
the one before it except in the three cases below, where it follows the rules of this specification:

- two centrings before a lane's next read add up their steps ("Marker search and lock"). Before, the second dropped
  the first one's step, and the locked lane unlocked four marker periods later;
- a locked lane reports a marker to the deskew round only at the place where its count expects one ("Deskew line").
  Before, a data word equal to the marker was reported too, and the round could pair it with the other lanes'
  markers and sum misaligned words;
- a core reset keeps the done flag of a finished register access ("Resets"). Before, a reset while the CPU still
  held ``reg_req`` after ``reg_ack`` made the access again once it ended (a write landed a second time, after the
  reset), and the read data could be loaded again while the front end took it.

Releases 1.0 to 1.3 and 2.0 to 2.2 carry all three faults. The 1.2 GHz grade's top also keeps 15 ps of setup slack
in its hold repair, because the flow times the demodulator inputs from one reference flop for both corners, while
sign-off takes one at each corner's mean clock arrival (``runs/repairs_1.4.rst``).
