Kilifi-PFE interface
====================

This document states what is seen at the ports of ``kilifi_pfe`` and of its partition ``pfe_sector``, and what the configuration words do. It is written to verify from. Every number that a testbench needs is given here once. The plan, floorplan and clocking are in the Kilifi-PFE specification beside this file.

Ports of ``kilifi_pfe``
-----------------------

=============  =====  ======  ===========================================================
port           dir    width   meaning
=============  =====  ======  ===========================================================
``clk``        in     1       the only clock, 940 ps in function mode
``rst_n``      in     1       synchronous reset, active low
``dsp_valid``  in     1       a DSP beat is offered
``dsp_data``   in     64      the DSP beat (see `DSP packets`_)
``dsp_ready``  out    1       the encoder takes the beat offered in this cycle
``npu_valid``  out    1       a grid beat is offered
``npu_data``   out    144     the grid beat (see `Grid beats`_)
``npu_ready``  in     1       the NPU takes the beat offered in this cycle
``test_mode``  in     1       held at 0 in function mode, 1 in scan modes
``scan_en``    in     1       scan shift enable
``scan_in``    in     72      scan chain inputs
``scan_out``   out    72      scan chain outputs
=============  =====  ======  ===========================================================

Both streams follow the usual valid/ready rules. A beat is transferred on a rising edge of ``clk`` at which valid and ready are both high. Once valid is raised, the sender holds valid and data unchanged until the beat is transferred. ``dsp_ready`` and ``npu_valid`` come straight from registers. ``dsp_ready`` may be high while ``dsp_valid`` is low, and the encoder never waits for ``dsp_valid`` before raising ``dsp_ready``.

Scan chains 0 to 7 (``scan_in[7:0]``, ``scan_out[7:0]``) are the top's own. Bits 8+16n to 23+16n belong to partition ``u_sector_n``. In the RTL, every ``scan_out`` bit is 0 until scan is inserted.

DSP packets
-----------

Every packet starts with a beat whose bits [63:62] give its kind. Reserved bits are sent as 0 and ignored.

=====  ===============  =====================================================
kind   packet           beats
=====  ===============  =====================================================
00     detection        1
01     frame start      2 (START header and its pose beat)
10     frame end        1 (END header)
11     configuration    1
=====  ===============  =====================================================

Detection beat:

=========  ========================  ==========================================
bits       field                     format
=========  ========================  ==========================================
[63:62]    kind                      00
[61:56]    range bin                 unsigned, 0 to 63
[55:48]    azimuth bin               unsigned, 0 to 255, sector in [55:54]
[47:40]    fine x                    signed 8 bits
[39:32]    fine y                    signed 8 bits
[31:24]    fine z                    signed 8 bits
[23:12]    Doppler                   signed 12 bits
[11:4]     RCS                       unsigned 8 bits
[3:0]      reserved
=========  ========================  ==========================================

The detection belongs to sector ``s = azimuth[7:6]`` and to cell ``c = {range[5:0], azimuth[5:0]}`` of that sector (12 bits, 0 to 4095).

Frame start, first beat: bits [63:62] are 01 and bits [15:0] hold the ego velocity ``v`` (signed 16 bits, in Doppler units). Its second beat is the pose delta from the previous frame to this one, and is taken as such whatever its bits [63:62] hold:

=========  ==================  ===================================================
bits       field               format
=========  ==================  ===================================================
[7:0]      yaw delta           signed 8 bits, in units of 2\ :sup:`-7` rad
[15:8]     x translation       signed 8 bits, in fine units
[23:16]    y translation       signed 8 bits
[31:24]    z translation       signed 8 bits
[63:32]    reserved
=========  ==================  ===================================================

Frame end: bits [63:62] are 10. Configuration: bits [63:62] are 11, bits [61:54] hold the address and bits [47:0] the data (see `Configuration`_).

Frames
------

The encoder keeps one frame number, counted modulo 4, and a flag that says whether a frame is open. Both are 0 after reset. Packets are handled in the order in which they are transferred at ``dsp_*``:

===========================  ====================================================================
packet, state                outcome
===========================  ====================================================================
START, no frame open         the frame number advances by one and a frame opens
START, a frame open          the open frame is first ended as by END, then the START acts as above
END, a frame open            the frame closes, and every sector encodes and sends its grid
END, no frame open           dropped, with no effect
detection, a frame open      scattered into its sector (see `Scatter`_)
detection, no frame open     dropped, with no effect
configuration                applied in every sector, open frame or not
===========================  ====================================================================

Every step of the frame number is therefore followed by exactly one grid, and a grid always belongs to the frame number that was current when its frame was ended.

Each sector applies its packets strictly in the DSP order. From the moment END reaches a sector until that sector has produced the beat of its last cell (4095), the sector takes nothing further from its input. START, configuration and detections that follow an END therefore act only after that frame's encode, in order. A configuration word sent at any time before an END is used by that frame's whole encode, and never by part of it.

Scatter
-------

A sector holds at most 256 pillars, one per occupied cell, and eight point slots per pillar. Each slot holds one detection and the frame number at which it was scattered (its tag). Slots are numbered 0 to 7. A detection for cell ``c`` of the sector is handled as follows, each detection seeing every earlier detection's result:

1. If cell ``c`` has no pillar and a pillar is free, the free pillar with the lowest index is taken for ``c``, and the detection goes to slot 0.
2. If cell ``c`` has no pillar and none is free, the detection is dropped.
3. If the pillar of ``c`` has a free slot, the detection goes to the free slot with the lowest number.
4. If all eight slots are in use, the detection replaces the oldest point. Age is ``(frame number - tag) mod 4``. Among slots of equal greatest age, the lowest-numbered slot is replaced.

The point is stored with the corrected Doppler (see `Doppler correction`_). Back-to-back detections to one cell, or to cells that share one word of the cell map (cells ``8k`` to ``8k+7``), are handled exactly as if they had arrived far apart. A sector takes a detection every second cycle when its detections arrive back to back, at ``dsp_*`` as at the partition's ``in_*``, including such hits.

Doppler correction
------------------

The Doppler of each detection is corrected by the ego velocity ``v`` of the last START before it:

``D' = sat12(D + floor(v * COS[a] / 2^14))``

where ``a`` is the azimuth bin and ``COS[a] = floor(16384 * cos(pi * (a - 128) / 256) + 0.5)`` (16384 at ``a`` = 128, 0 to 16384 in all). ``sat12`` clamps to -2048 to 2047. Before the first START after reset, ``v`` is 0.

Encode
------

At END each sector visits its cells in ascending order and sends one beat per cell, an all-zero feature word for a cell with no pillar. For a cell with a pillar, every point of the pillar contributes. The point's age ``g = (frame number - tag) mod 4`` selects the cumulative pose ``P[g]`` (see `Cumulative pose`_), and the point gives six features:

==  =======  ====================================================================
i   feature  value
==  =======  ====================================================================
0   x        ``sat8(x - floor(Y * y / 2^7) + TX)``
1   y        ``sat8(y + floor(Y * x / 2^7) + TY)``
2   z        ``sat8(z + TZ)``
3   Doppler  ``sat8(floor(D' / 2^4))``
4   RCS      ``floor(RCS / 2)``
5   age      ``g``
==  =======  ====================================================================

Here ``(Y, TX, TY, TZ)`` is ``P[g]``, ``P[0]`` is all zero, and ``sat8`` clamps to -128 to 127. Each of the 16 channels ``n`` then gives

``q[n] = max(0, sat8(floor((B[n] + sum over i of W[n][i] * f[i]) / 2^S)))``

with weights ``W``, biases ``B`` and shift ``S`` from the configuration. The cell's feature byte ``n`` is the largest ``q[n]`` over the points of its pillar, so it lies in 0 to 127.

After a pillar is encoded, its points of age 3 are removed from it. A pillar left with no point is freed, and its cell has no pillar from then on. Points are therefore kept for four frames, the current one and three before it.

Cumulative pose
---------------

Each sector keeps ``P[1]``, ``P[2]`` and ``P[3]``, each a yaw and three translations of 10 bits, signed, all 0 after reset. When a sector takes a START with pose delta ``d``, it sets ``P[3] = P[2] + d``, then ``P[2] = P[1] + d``, then ``P[1] = d`` (all from the old values, component by component, wrapping modulo 2\ :sup:`10`). A point of age ``g`` is thus moved by the pose deltas of the last ``g`` frame starts.

Configuration
-------------

Configuration words go to all four sectors unchanged. Addresses that a sector does not hold are ignored.

==============  ==================================================================
address         data
==============  ==================================================================
0x00 to 0x0F    weights of channel ``n`` = address: ``W[n][i]`` in bits [8i+7:8i], i = 0 to 5, signed
0x10 to 0x1F    bias of channel ``n`` = address - 16: ``B[n]`` in bits [15:0], signed
0x20            shift ``S`` in bits [3:0]
==============  ==================================================================

Bits [53:48] of a configuration word, and the data bits that its address does not use, are reserved. All weights, biases and the shift are 0 after reset. Addresses 0x30 to 0x3F hold the RCS thresholds of the ECO partition (see `RCS gate (ECO partition only)`_), and the frozen partition ignores them.

Grid beats
----------

=========  ===================================================================
bits       field
=========  ===================================================================
[127:0]    16 features, channel ``n`` in bits [8n+7:8n], each 0 to 127
[139:128]  cell index in its sector
[141:140]  sector
[142]      first beat of a grid
[143]      last beat of a grid
=========  ===================================================================

A grid has 16,384 beats, one for each cell of each sector, each exactly once. Within a sector the cells come in ascending order. The interleaving of the four sectors is free, and is round-robin whenever more than one sector has a beat ready. Every beat of a grid is sent before any beat of the next grid. The first beat of each grid has bit 142 set and its last beat bit 143.

When the NPU is always ready and nothing else is queued, the last beat of a grid is transferred at most 40,000 cycles after the END that closed its frame was transferred at ``dsp_*``.

Reset
-----

``rst_n`` must stay low for at least 8 cycles. While it is low, and until the cell maps and pillar tables have been cleared after it rises, ``dsp_ready`` and ``npu_valid`` are low. ``dsp_ready`` rises at most 300 cycles after ``rst_n`` rises, and the encoder takes a beat in the first cycle in which ``dsp_ready`` is high. A reset loses every packet in flight and every stored point, closes any open frame, and returns the frame number, ego velocity, cumulative pose and configuration to 0. Inside, the reset reaches the partitions through a register pipeline, and every partition clock runs throughout reset and initialization. No port accepts a transfer while the logic behind it is in reset.

Ports of ``pfe_sector``
-----------------------

=================  =====  ======  ====================================================
port               dir    width   meaning
=================  =====  ======  ====================================================
``clk``            in     1       gated ``clk`` from the partition's tap
``rst_n``          in     1       synchronous reset from the spine's reset pipeline
``in_valid``       in     1       a sector word arrives
``in_data``        in     64      the sector word
``in_ready``       out    1       permission to send
``out_valid``      out    1       a grid beat leaves
``out_data``       out    141     the grid beat
``out_ready``      in     1       permission to send
``idle``           out    1       no work in flight
``test_mode``      in     1       as at the top
``scan_en``        in     1       as at the top
``scan_in``        in     16      scan chain inputs
``scan_out``       out    16      scan chain outputs, 0 until scan is inserted
=================  =====  ======  ====================================================

Every port is registered inside the partition, and the spine registers every signal on its side too. After its clock has stopped, the partition needs no clock edge before the one on which a word is transferred. On both links a beat is transferred in every cycle in which valid is high. Ready is a permission that the sender sees up to two cycles late, so a receiver lowers it while it still has room for at least four more beats, and never loses a beat. A sender sends only while its registered copy of ready is high.

Sector words have the layout of the DSP beats with these differences. A detection carries the corrected Doppler ``D'`` in bits [23:12]. A START is one word, bits [63:62] = 01, bits [61:32] reserved and bits [31:0] = the pose delta as in the DSP's second beat. END and configuration words are as the DSP sends them. The spine sends a sector only its own detections, and every START, END and configuration word, each in DSP order. It sends no START while a frame is open without an END ahead of it, and no END without an open frame.

Partition grid beats hold the 16 features in bits [127:0], the cell index in [139:128], and in bit 140 a flag that marks cell 4095. Beats come in ascending cell order, one per cell, 4,096 per END.

``idle`` is high when the partition has no word in its input, no scatter or encode under way, no beat in its output and no initialization left. It is registered and is 0 during and right after reset. A word transferred at ``in_*`` on one clock edge counts as work from the next, so ``idle`` is low after the second edge that follows every transfer.

Partition taps
--------------

Each partition's clock passes a clock gate (its tap) at the spine. A tap is on while any of these holds:

* reset, or the initialization after it, is not over, or ``in_ready`` of some partition has not yet been seen high since reset;
* a word for that partition is anywhere in the spine;
* fewer than 8 cycles have passed since the spine last sent that partition a word;
* the spine's copy of that partition's ``idle`` is low.

Eight cycles cover the word's trip into the partition's input FIFO and the return of ``idle`` low to the spine, so the tap cannot close on a word that the partition has not yet seen. A partition's grid beats never depend on its tap, since it keeps ``idle`` low until its output is empty.

Test modes
----------

``test_mode`` = 1 opens every clock gate through its test enable. With ``scan_en`` = 1 every chain shifts by one bit a cycle from ``scan_in`` to ``scan_out``. Function mode needs ``test_mode`` = 0 and ``scan_en`` = 0.

RCS gate (ECO partition only)
-----------------------------

This section belongs to the RCS-gate ECO. It holds only for the partition after that ECO, and for ``kilifi_pfe`` built with it. The frozen partition has no gate, and every section above holds for both.

Each sector keeps 16 RCS thresholds ``T[b]``, one for each range band ``b``. The band is the top four bits of the range bin, ``b = range[5:2]`` (detection bits [61:58]), so band ``b`` holds range bins ``4b`` to ``4b+3``. Each threshold is 8 bits, unsigned. A detection that is scattered (see `Frames`_) is first compared with the threshold of its band, using its RCS (bits [11:4], 8 bits, unsigned):

====================  ==============================================
condition             outcome
====================  ==============================================
``RCS >= T[b]``       kept, and scattered as in `Scatter`_
``RCS < T[b]``        gated: dropped before step 1 of `Scatter`_
====================  ==============================================

A gated detection leaves the sector exactly as if it had not been sent. It takes no map lane, pillar or slot, replaces no point, and changes no tag and no free pillar, so every later grid is that of the stream without it. It still takes the sector's turn for one detection, so the rate stated in `Scatter`_ holds for any mix of kept and gated detections.

==============  ==================================================================
address         data
==============  ==================================================================
0x30 to 0x3F    threshold of band ``b`` = address - 48: ``T[b]`` in bits [7:0], unsigned
==============  ==================================================================

Every threshold is 0 after reset, and a reset returns them to 0 with the rest of the configuration. Since no RCS is below 0, an ECO partition whose thresholds have not been written gives exactly the grids of the frozen partition. A threshold of 255 keeps only RCS 255, so no band can be closed completely.

A threshold word is a configuration word and follows the order of `Frames`_. It applies to every detection transferred after it at ``dsp_*`` and to none before it. A threshold word sent right after END takes effect after that frame's last cell, and so first acts on the detections of a later frame. Stored points are never compared again, so a raised threshold removes no point that is already held.

For example, a detection at range bin 13 (band 3), azimuth bin 4 and RCS 5 is the sector word ``0x0D04000000000050`` (cell 836). With ``T[3] = 5`` (configuration word ``0xCCC0000000000005``) it is kept. With ``T[3] = 6`` (``0xCCC0000000000006``) it is gated, and cell 836 stays empty unless another detection reaches it. The same detection at range bin 16 lies in band 4 and is judged against ``T[4]`` alone.

Doppler rounding (metal-ECO partition only)
-------------------------------------------

This section belongs to the metal-only ECO, which is made on the partition after the RCS-gate ECO. It holds only for that partition, and for ``kilifi_pfe`` built with it. There the row of feature 3 in `Encode`_ is replaced by the one below, and the RCS gate holds as stated in `RCS gate (ECO partition only)`_. One statement of that section changes: a metal-ECO partition whose thresholds have not been written gives the grids of the RCS-gate partition with this rounding, not those of the frozen partition. Every other section above holds unchanged.

Feature 3 rounds the corrected Doppler to the nearest multiple of 16 instead of rounding it down:

==  =======  ====================================================================
i   feature  value
==  =======  ====================================================================
3   Doppler  ``sat8(floor((D' + 8) / 2^4))``
==  =======  ====================================================================

A static detection whose corrected Doppler lies between -8 and +7 therefore gives 0, where the frozen and the RCS-gate partitions give -1 for -8 to -1 and 0 for 0 to 7. Ties at an odd multiple of 8 round up. At the top of the range the sum passes 127 from ``D' = 2040`` on, and ``sat8`` holds it at 127. Features 0 to 2, 4 and 5, the channel sums and the grid beats are those of `Encode`_.

=========  ============================  ======================
``D'``     frozen and RCS-gate feature   metal-ECO feature
=========  ============================  ======================
-2048      -128                          -128
-2041      -128                          -128
-2040      -128                          -127
-9         -1                            -1
-8         -1                            0
-1         -1                            0
0          0                             0
7          0                             0
8          0                             1
2039       127                           127
2040       127                           127
2047       127                           127
=========  ============================  ======================

The rule applies to every point of a pillar, whatever its age, and to every encode of that point until it ages out.
