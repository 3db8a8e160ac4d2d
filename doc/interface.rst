Interface
=========

This page lists what can be seen at the ports of ``hos_top`` and of the lane partition ``hos_lane``, and every register.
Behaviour behind the ports is in the Gordes-HOS specification.

Top ports
---------

Every input is driven through a ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.

===================================== ===== ============== ===================================================================
Port                                  Dir   Clock          Meaning
===================================== ===== ============== ===================================================================
``core_clk``                          in    -              core clock, 1.0 GHz
``core_rst_n``                        in    async          core reset, active low
``lane_rclk0`` .. ``lane_rclk3``      in    -              lane recovered clocks, 250 MHz
``lane_rst_n0`` .. ``lane_rst_n3``    in    async          lane resets, active low
``lane0_data[39:0]`` .. ``lane3_...`` in    ``lane_rclkN`` two complex 10-bit samples, captured on the falling edge
``lane0_valid`` .. ``lane3_valid``    in    ``lane_rclkN`` word valid
``dmd_data[31:0]``                    out   ``core_clk``   serving beam sample, I ``[31:16]``, Q ``[15:0]``
``dmd_valid``                         out   ``core_clk``   ``dmd_data`` holds a sample
``dmd_frame_start``                   in    ``core_clk``   one-cycle pulse at each frame start
``dmd_symcount[15:0]``                in    ``core_clk``   demodulator symbol count
``reg_clk``                           in    -              register port clock, 100 MHz
``reg_rst_n``                         in    async          register port reset, active low
``reg_req``                           in    ``reg_clk``    request, four-phase
``reg_we``                            in    ``reg_clk``    1 write, 0 read
``reg_addr[11:0]``                    in    ``reg_clk``    word address
``reg_wdata[31:0]``                   in    ``reg_clk``    write data
``reg_ack``                           out   ``reg_clk``    acknowledge, four-phase
``reg_rdata[31:0]``                   out   ``reg_clk``    read data, valid while ``reg_ack`` is high after a read
``scan_en``                           in    -              scan shift enable
``scan_in[43:0]``                     in    see below      scan chain inputs
``scan_out[43:0]``                    out   see below      scan chain outputs
===================================== ===== ============== ===================================================================

Scan chains ``8*N`` to ``8*N + 7`` are lane ``N``'s own chains (below). Chain 32 is the top's ``reg_clk`` chain, chains
33 to 43 are the top's ``core_clk`` chains.

Partition ports
---------------

All core-side inputs are driven from flops in the top and registered inside the partition.

============================ ===== ============= ==================================================================
Port                         Dir   Clock         Meaning
============================ ===== ============= ==================================================================
``lane_rclk``                in    -             lane clock
``lane_rst_n``               in    async         lane reset, synchronized inside
``lane_data[39:0]``          in    ``lane_rclk`` lane word
``lane_valid``               in    ``lane_rclk`` word valid
``core_clk``                 in    -             core clock
``core_srst_n``              in    ``core_clk``  synchronous core reset, from the top's reset synchronizer
``smp_data[31:0]``           out   ``core_clk``  derotated sample, serving in even cycles, target in odd cycles
``smp_valid``                out   ``core_clk``  the sample comes from a valid deskew entry
``smp_marker``               out   ``core_clk``  the sample belongs to a marker word (and is zero)
``dsk_marker``               out   ``core_clk``  a marker word entered the deskew line where the locked lane's
                                                 count expects it (pulse)
``dsk_ready``                out   ``core_clk``  buffer running and lane locked
``dsk_go``                   in    ``core_clk``  load ``dsk_delay``
``dsk_delay[4:0]``           in    ``core_clk``  deskew delay in words, 1 to 32, 32 coded 0
``dsk_centre``               in    ``core_clk``  centre the elastic buffer now (pulse)
``nco_dop_srv[31:0]``        in    ``core_clk``  serving Doppler word
``nco_dop_tgt[31:0]``        in    ``core_clk``  target Doppler word
``nco_load``                 in    ``core_clk``  load both Doppler words (pulse)
``nco_swap``                 in    ``core_clk``  swap the phasor banks at the next serving slot (pulse)
``cfg_sel``                  in    ``core_clk``  lane register access (one-cycle pulse)
``cfg_we``                   in    ``core_clk``  1 write, 0 read
``cfg_addr[7:0]``            in    ``core_clk``  lane register address
``cfg_wdata[31:0]``          in    ``core_clk``  write data
``cfg_rdata[31:0]``          out   ``core_clk``  data of the last read from ``cfg_ack`` on, unchanged by writes
``cfg_ack``                  out   ``core_clk``  access done (pulse, two cycles after ``cfg_sel``)
``st_lock``                  out   ``core_clk``  lane locked
``st_err``                   out   ``core_clk``  a sticky error bit of ``LANE_ERR`` is set
``scan_en``                  in    -             scan shift enable
``scan_in[7:0]``             in    see below     chains 0 and 1 on ``lane_rclk``, chains 2 to 7 on ``core_clk``
``scan_out[7:0]``            out   see below     chain outputs
============================ ===== ============= ==================================================================

Register map
------------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read 0 and ignore writes. RW1C bits clear where a
1 is written. Reset values are 0 unless stated.

Top registers
~~~~~~~~~~~~~

========= =============== ===== ==================================================================================
Address   Name            Type  Fields
========= =============== ===== ==================================================================================
``0x000`` ``ID``          RO    ``0x484F5301``
``0x001`` ``CTRL``        RW    ``[3:0]`` lane_en
``0x002`` ``STATUS``      RO    ``[3:0]`` locked, ``[7:4]`` ready, ``[11:8]`` aligned, ``[12]`` round open,
                                ``[13]`` armed, ``[14]`` next frame armed
``0x003`` ``ERR``         RW1C  ``[0]`` late arm, ``[1]`` round discarded, ``[7:4]`` lane error (``st_err``, read only)
``0x004`` ``FRAME``       RO    ``[15:0]`` frame count
``0x005`` ``SYMCOUNT``    RO    ``[15:0]`` ``dmd_symcount`` at the last frame start
``0x006`` ``HO_ARM``      RW    write ``[15:0]``: arm a handover at that frame; write ``[31]`` set: cancel the
                                armed handover (``[15:0]`` ignored; release 1.1); read ``[15:0]`` frame of the last
                                accepted arm, ``[16]`` armed
``0x007`` ``HO_COUNT``    RO    ``[15:0]`` handovers done modulo 2^16
========= =============== ===== ==================================================================================

Tracker registers, at ``0x010`` for the serving tracker and ``0x020`` for the target tracker:

========== ================= ===== ===============================================================================
Offset     Name              Type  Fields
========== ================= ===== ===============================================================================
``+0x0``   ``TRK_CTRL``      RW    ``[0]`` loop_en
``+0x1``   ``TRK_GAIN``      RW    ``[3:0]`` KD, ``[12:8]`` KF
``+0x2``   ``TRK_DELAY``     RW    ``[15:0]`` delay estimate ``D``, reset ``0x1000`` (64 samples)
``+0x3``   ``TRK_DOP``       RW    ``[31:0]`` Doppler word; a write loads the lanes
``+0x4``   ``TRK_PEAK``      RO    ``[6:0]`` peak lag of the last loop run, ``[31:16]`` refreshes done
                                   modulo 2^16
``+0x5``   ``TRK_PROMPT_I``  RO    I sum of lag 64 at the last loop run, before ``sat16``
``+0x6``   ``TRK_PROMPT_Q``  RO    Q sum of lag 64 at the last loop run, before ``sat16``
``+0x7``   ``TRK_LAG_Q``     RO    Q half latched by the last lag read
========== ================= ===== ===============================================================================

Lag words: a read of ``0x100 + L`` (serving) or ``0x180 + L`` (target) returns I of lag ``L`` from the lag read bank, and
latches Q of the same word into ``TRK_LAG_Q``. Reading I then Q therefore gives one refresh's word even across a bank
swap. A lag read waits while the loop engine reads the bank.

Lane registers: lane ``N``'s register ``A`` is at ``0x400 + 0x100*N + A``.

======== ==================== ===== ====================================================================================
Address  Name                 Type  Fields
======== ==================== ===== ====================================================================================
``0x00`` ``LANE_STATUS``      RO    ``[0]`` locked, ``[1]`` running, ``[2]`` sel, ``[12:8]`` observed occupancy (a
                                    cycle behind ``running``, without meaning outside ``RUN``), ``[20:16]`` deskew
                                    delay
``0x01`` ``LANE_ERR``         RW1C  ``[0]`` overflow, ``[1]`` underflow
``0x02`` ``MARKER_LO``        RW    ``[31:0]`` marker bits 31 to 0
``0x03`` ``MARKER_HI``        RW    ``[7:0]`` marker bits 39 to 32
``0x04`` ``MARKER_SPACING``   RW    ``[15:0]`` words from one marker to the next, reset 63
``0x05`` ``STEER_SRV``        RW    ``[15:0]`` steering phase of the serving bank
``0x06`` ``STEER_TGT``        RW    ``[15:0]`` steering phase of the target bank
``0x07`` ``DOP_SRV``          RO    Doppler word of the serving bank
``0x08`` ``DOP_TGT``          RO    Doppler word of the target bank
======== ==================== ===== ====================================================================================

Where requests meet
-------------------

- A register write and a loop update of ``TRK_DELAY`` or ``TRK_DOP`` in the same cycle: the register write wins, and the
  loop's result is dropped.
- A ``HO_ARM`` write in a frame-start cycle is checked against the count after that frame start.
- A new accepted arm replaces a pending one. If it lands in the cycle in which the old one fires, the old one fires and
  the new one stays armed.
- A cancel (``HO_ARM`` with bit 31 set) stops a pending handover if it lands before the firing edge; in the firing edge
  the old arm fires, as it does for a replacing arm. A cancel sets no error, and with nothing armed it changes nothing.
- ``STEER_SRV`` or ``STEER_TGT`` in the cycles between ``nco_swap`` and the bank flip writes the bank named by the select
  as it stands in that cycle. Software should not write steering phases in the five cycles after a frame start that
  fires a handover.
- A register write to a tracker in the cycle of a handover transfer: the serving tracker takes the target's state, and the
  write to either tracker lands after it. The target tracker's loop write-back in that cycle also lands after the
  transfer, so the serving tracker takes the target's state from before it.
