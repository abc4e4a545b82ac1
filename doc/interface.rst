Interface
=========

The ``dclf`` block takes one decode pipe's quantized DC residuals on an AXI4-Stream input, rebuilds the quantized DC of three channels, dequantizes it, applies chroma-from-luma and adaptive DC smoothing, computes the low-frequency coefficients of every large varblock, and sends the results on an AXI4-Stream output. Both streams are synchronous to ``clk``. Every rule that the testbench and the reference model in ``model/`` check is given on this page.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - south
     - core clock, 1 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - south
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - 128
     - in
     - west
     - configuration or position beat
   * - ``s_axis_tvalid``
     - 1
     - in
     - west
     - input beat valid
   * - ``s_axis_tlast``
     - 1
     - in
     - west
     - last position of a group
   * - ``s_axis_tready``
     - 1
     - out
     - west
     - input beat accepted, driven by a register
   * - ``m_axis_tdata``
     - 128
     - out
     - east
     - output beat, driven by a register
   * - ``m_axis_tvalid``
     - 1
     - out
     - east
     - output beat valid, driven by a register
   * - ``m_axis_tlast``
     - 1
     - out
     - east
     - last beat of a group, driven by a register
   * - ``m_axis_tready``
     - 1
     - in
     - east
     - output beat accepted
   * - ``scan_en``
     - 1
     - in
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 8
     - in
     - south
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - south
     - scan chain outputs, tied low in the RTL and connected by scan insertion

A transfer takes place at a rising edge of ``clk`` where both valid and ready are high. Both streams follow AXI4-Stream: the block never waits for ``m_axis_tready`` before it raises ``m_axis_tvalid``, and it holds ``m_axis_tdata`` and ``m_axis_tlast`` while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low. ``s_axis_tready`` may fall in any cycle. ``scan_en`` must be low in functional mode.

Reset
-----

``rst_n`` is sampled by a register at the south edge and distributed through one registered copy for each region of the block. The minimum reset is ``rst_n`` low at two consecutive rising edges of ``clk``. A reset clears every beat in flight, the configuration banks, the error state and the output stream. Datapath registers and memory contents are not cleared, and no output depends on them before they are written again.

.. list-table::
   :header-rows: 1

   * - Edge (counted from the first edge that samples ``rst_n`` low)
     - Effect
   * - 1
     - the pin register is set
   * - 2
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from this edge on, and the regional copies are set
   * - 3
     - every control register of the block is in its reset state

After the reset, counting the first edge that samples ``rst_n`` high as edge 1, ``s_axis_tready`` rises at edge 3, and a beat offered then is accepted at edge 4. No beat is accepted or sent while any part of the block is in reset. While the reset is active every control register's clock gate is enabled, the stall is off and every SRAM enable is low, so ``m_axis_tready`` has no effect on the reset.

Input beats
-----------

The beat type is ``s_axis_tdata[127:124]``. Fields marked reserved are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Beat
   * - 1
     - first configuration beat
   * - 2
     - second configuration beat
   * - 4
     - position beat
   * - any other
     - unknown, dropped with an error

A configuration packet is a first configuration beat followed directly by a second one. Its fields are:

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Format
   * - 1
     - 15:0, 31:16, 47:32
     - dequantization multipliers of X, Y and B
     - unsigned, 14 fraction bits
   * - 1
     - 63:48, 79:64
     - chroma-from-luma factors of X and B
     - signed, 14 fraction bits
   * - 1
     - 95:80
     - frame width in DC positions, minus 1
     - unsigned
   * - 1
     - 111:96
     - frame height in DC positions, minus 1
     - unsigned
   * - 1
     - 113:112
     - group size code: the group is 32, 64, 128 or 256 positions square for codes 0 to 3
     - unsigned
   * - 1
     - 114
     - smoothing enable
     -
   * - 1
     - 123:115
     - reserved
     -
   * - 2
     - 15:0, 36:21, 57:42
     - reciprocal mantissas of the X, Y and B multipliers
     - unsigned, 14 fraction bits
   * - 2
     - 20:16, 41:37, 62:58
     - reciprocal shifts of X, Y and B
     - unsigned
   * - 2
     - 123:63
     - reserved
     -

A reciprocal stands for mantissa x 2^shift / 2^14, which reaches 16,384 and so covers the reciprocal of the smallest multiplier. The block uses the reciprocals as given and does not check them against the multipliers.

A position beat carries one DC position:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0, 31:16, 47:32
     - residuals of X, Y and B
     - signed 16-bit
   * - 50:48, 53:51, 56:54
     - predictor selections of X, Y and B
     - 0 to 7
   * - 58:57
     - varblock strategy
     - 0 for 8x8, 1 for 16x16, 2 for 32x32, 3 for 64x64
   * - 123:59
     - reserved
     -

``s_axis_tlast`` marks the last position of a group and is ignored on other beat types.

Frames and groups
-----------------

A configuration packet starts a frame. The frame is cut into groups of the configured size, in raster order, and the groups at the right and bottom edges are narrower or shorter. A group is 1 to 256 positions wide and high. Its positions arrive in raster order, and the last one carries ``s_axis_tlast``. Prediction, smoothing and the transform treat the edges of a group as image edges. Positions are numbered (x, y) from the group's top-left corner, and W and H are the group's width and height.

The frame ends after its last group. The block holds two configurations. A new configuration packet can arrive while the groups of the previous frame are still in the block, and it is held, with ``s_axis_tready`` low, until the frame of one of the two stored configurations has ended and the last beat of its last group has been passed to the output buffer.

Quantized DC
------------

Each channel's quantized DC q(x, y) is a signed 16-bit integer. From the neighbours of the same group:

- W = q(x-1, y) if x > 0, else q(x, y-1) if y > 0, else 0
- N = q(x, y-1) if y > 0, else W
- NW = q(x-1, y-1) if x > 0 and y > 0, else W

.. list-table::
   :header-rows: 1

   * - Selection
     - Prediction
   * - 0
     - 0
   * - 1
     - W
   * - 2
     - N
   * - 3
     - (W + N) / 2, rounded toward zero
   * - 4
     - W if \|N - NW\| < \|W - NW\|, else N
   * - 5
     - W + N - NW, clamped to the range from min(W, N) to max(W, N)
   * - 6
     - NW
   * - 7
     - (W + NW) / 2, rounded toward zero

The quantized DC is the prediction plus the residual, modulo 2^16, taken as signed. The sums of selections 3 and 7 are formed in full before the division and never wrap, so the quantized DC of selection 7 is bits 16:1 of W + NW + 2 x residual + s, where s is 1 when W + NW is negative and 0 otherwise, and selection 3 is formed the same way from W + N. At the interior position (1, 1) with W = 0 and N = NW = -3, both selections predict -1. Because W, N and NW keep the edge definitions above, every selection predicts 0 at the top-left position, and selections 1 to 7 all predict W elsewhere on the first row and the first column. Selections 6 and 7 predict as given here from release 1.2 on, and release 1.1 predicts 0 for both.

Arithmetic
----------

Dequantized, chroma-from-luma and smoothed DC and the coefficients are signed 20-bit values with 8 fraction bits. Multipliers, factors, smoothing weights and cosines have 14 fraction bits. Two operations are used throughout:

- round(v, k) divides an integer v by 2^k and rounds to nearest, with ties away from zero: sign(v) x floor((\|v\| + 2^(k-1)) / 2^k).
- sat(v) limits v to the signed 20-bit range, -524,288 to 524,287.

Every sum of products is formed exactly, rounded once and then saturated. No sum wraps.

Dequantization and chroma-from-luma
-----------------------------------

For each channel c with multiplier m_c, the dequantized DC is d_c = sat(round(q_c x m_c, 6)). Chroma-from-luma then gives

- X = sat(d_X + sat(round(d_Y x f_X, 14)))
- Y = d_Y
- B = sat(d_B + sat(round(d_Y x f_B, 14)))

with the factors f_X and f_B of the position's frame.

Adaptive DC smoothing
---------------------

A position is smoothed when its frame's smoothing enable is set and 1 <= x <= W-2 and 1 <= y <= H-2. Every other position passes unchanged. For each channel, with the centre value m, the sum E of its four edge neighbours and the sum D of its four diagonal neighbours:

- a = sat(round(856 x m + 3333 x E + 549 x D, 14)), the weighted average
- g = min(16384, floor((\|a - m\| x r_mant x 2^r_shift + 128) / 256)), the gap normalized by the channel's reciprocal, with 14 fraction bits

The gap of the position is G = max(8192, g_X, g_Y, g_B), and the blend factor is F = max(0, 49152 - 4 x G). Each channel's output is sat(m + round((a - m) x F, 14)). All neighbours are the chroma-from-luma values of the same group. JPEG XL smooths across the edges of the groups inside a frame, and the block does not, so at a position on such an edge its output differs from a JPEG XL decoder's.

Varblocks
---------

A position whose strategy is not 0 declares a varblock of n x n positions, with n = 2, 4 or 8 for strategies 1, 2 and 3, whose top-left position it is. The declaration is checked when the position arrives:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the position lies inside an accepted varblock
     - the strategy is ignored and the group's error bit is set
   * - x or y is not a multiple of n
     - the position is an 8x8 varblock and the group's error bit is set
   * - x + n > W or y + n > H
     - the position is an 8x8 varblock and the group's error bit is set
   * - otherwise
     - the varblock is accepted and covers positions x to x+n-1 of rows y to y+n-1

A position with strategy 0 that no accepted varblock covers is an 8x8 varblock. Every position is part of exactly one varblock.

Low-frequency coefficients
--------------------------

For a varblock of n x n at (x0, y0), each channel's smoothed samples s(r, j) = value at (x0+j, y0+r) are transformed by two passes with the cosine table

C(k, j) = 16,384 x a_k / n x cos((2j+1) k pi / (2n)), rounded to the nearest integer with ties away from zero, where a_0 = 1 and a_k = sqrt(2) for k > 0.

- Row pass: t(r, k) = sat(round(sum over j of s(r, j) x C(k, j), 14))
- Column pass: c(ky, kx) = sat(round(sum over r of t(r, kx) x C(ky, r), 14))

c(0, 0) is the mean of the samples.

Output beats
------------

``m_axis_tdata[127:124]`` gives the beat type: 1 for a DC beat, 2 for a coefficient beat. The other header fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 123
     - error bit of the group, on its last beat only
   * - 122
     - last beat of the group, equal to ``m_axis_tlast``
   * - 121:114
     - x of the varblock's top-left position
   * - 113:106
     - y of the varblock's top-left position
   * - 105:104
     - varblock strategy, 0 for a DC beat
   * - 103:102
     - channel of a coefficient beat: 0 X, 1 Y, 2 B; 0 for a DC beat
   * - 101:99
     - kx of a coefficient beat, 0 for a DC beat
   * - 98:96
     - first ky of a coefficient beat, 0 for a DC beat
   * - 95:80
     - zero

A DC beat carries an 8x8 varblock's smoothed X, Y and B in bits 19:0, 39:20 and 59:40, and bits 79:60 are zero. A coefficient beat carries c(ky0, kx) to c(ky0+3, kx) of one channel in bits 19:0, 39:20, 59:40 and 79:60, and the entries with ky0 + i >= n are zero.

Each group's varblocks leave in raster order of their top-left positions. An 8x8 varblock leaves as one DC beat. A larger varblock leaves as the beats of channel X, then Y, then B, and within a channel in order of kx and then ky0, which is 2, 4 or 16 beats a channel for n = 2, 4 and 8. The groups leave in the order in which they arrived. The last beat of a group carries ``m_axis_tlast``, bit 122 and the group's error bit.

Frames are not marked on the output. The receiver takes each frame's size, and any frame that the entropy decoder ends early, from the entropy decoder.

Errors
------

Each of these events sets the error bit of a group. An event inside a group belongs to that group, and one between two groups belongs to the next group that arrives.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - a beat of unknown type
     - the beat is dropped
   * - a second configuration beat that does not follow a first one
     - the beat is dropped
   * - a first configuration beat that is not followed by a second one
     - the first beat is dropped, and the next beat is taken as it is
   * - a position beat while no frame is open
     - the beat is dropped
   * - ``s_axis_tlast`` on a position before the group's last
     - the group is completed with padding positions
   * - no ``s_axis_tlast`` on the group's last position
     - the group is closed at its last position, and the next position starts the next group
   * - a varblock declaration that is ignored or demoted
     - as under Varblocks
   * - a first configuration beat while a group is open
     - the group is completed with padding positions, and the frame ends

A first configuration beat completes an open group and ends the frame when it arrives, whether or not a second beat follows it.

A padding position has zero residuals, selection 0 and strategy 0, and is inserted at one position per cycle while ``s_axis_tready`` is low. The accepted varblocks of a padded group are completed as usual. A first configuration beat between the groups of a frame ends the frame without an error, and its remaining groups are not sent. No input sequence can leave the block waiting: every group that starts is completed and sent.

Flow control and shared resources
---------------------------------

The registered copies of ``m_axis_tready OR NOT m_axis_tvalid`` stop the block one cycle after a valid output beat is refused, so the block keeps working while the output is empty, whatever ``m_axis_tready`` does. The output is a two-entry buffer: the beat made in the cycle in which the output is refused is held in the second entry, and beats leave in order. The parser takes no beat while padding positions are inserted, while the last row of a group is written out at the end of the group, while the smoothed DC store has no free row, and while a configuration waits for a free bank. The input buffer then fills, and ``s_axis_tready`` falls once it holds two beats.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - smoothed DC store bank
     - a write and a read in the same cycle
     - the write is done, and the read is done in a later cycle; outputs are unchanged
   * - quantized row store
     - the write of row y and the read of row y for row y+1 within three positions of the row start
     - the first three positions of each row are taken from registers, and the macro is never read and written in one cycle
   * - dequantized row store
     - the write of row y+1 and the reads of rows y and y-1 for the smoothing window
     - the three rows are in three macros, so each macro has at most one access in a cycle
   * - configuration banks
     - a third configuration while both banks are in use
     - the configuration is held until a bank is free, and earlier groups use their own bank
   * - output buffer
     - a new beat in the cycle in which the output is refused
     - the beat waits in the second entry
   * - reset and a transfer at the same edge
     - the reset wins: at an edge that samples ``rst_n`` low no beat is transferred on either stream, and a beat that the handshake shows there is discarded with the beats in flight

Throughput
----------

With ``m_axis_tready`` high and the input offered in every cycle, a group of 8x8 varblocks moves one position per cycle through whole rows, and a group of 64x64 varblocks takes twelve cycles per position once the smoothed DC store has filled. At the end of each group the input is held for W + 1 cycles while its last row is written out. The hold can begin after beats of the next group have been taken, and the cycle in which it begins is free.
