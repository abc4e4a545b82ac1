Plan
====

``dclf`` is the DC reconstruction and low-frequency coefficient stage of one JPEG XL decode pipe. It receives quantized DC residuals on a 128-bit AXI4-Stream, rebuilds the quantized DC of the X, Y and B channels, dequantizes it, applies chroma-from-luma and adaptive DC smoothing, transforms the DC samples of every large varblock into its low-frequency coefficients (LLF), and sends DC values and coefficients on a second 128-bit AXI4-Stream to AC reconstruction. The accelerator holds eight decode pipes with one ``dclf`` in each. The block is a flat ASAP7 macro of about 50,000 cells and nine SRAM macros, closed at 800 MHz at SS (0.63 V, 100 C), with hold met at FF, full scan and clock gating throughout. The ports, beat formats and arithmetic are specified in the Interface document. The reference model is ``model/dclf_model.py``.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Memories
     - Region
   * - input slice, parser, configuration banks
     - ``axis_input``, ``packet_parser``, ``frame_config``
     -
     - west
   * - channel lanes and quantized row store
     - ``channel_lane`` x3, ``quant_rows``
     - Q0, Q1
     - west
   * - dequantization and chroma-from-luma
     - ``dequant``
     -
     - middle
   * - adaptive DC smoothing and dequantized row store
     - ``dc_smoothing``, ``dequant_rows``
     - D0, D1, D2
     - middle
   * - smoothed DC ring
     - ``dc_ring``
     - C0 to C3
     - north
   * - varblock scheduler and LLF transform
     - ``llf_scheduler``, ``llf_transform``, ``llf_mac_lane`` x4, ``llf_cosine_rom``
     -
     - east
   * - output slice and stall capture
     - ``axis_output``, ``stall_control``
     -
     - east
   * - wrappers
     - ``sram_256x64``, ``sram_256x256``, ``clock_gate``
     -
     -

The block runs as three pipeline segments, each advancing as a whole at an edge where its run signal is high:

.. list-table::
   :header-rows: 1

   * - Segment
     - Units
     - Run signal
   * - upstream
     - input slice to dequantization
     - no stall, ring not full, smoothing not flushing
   * - front
     - smoothing and the ring's write side
     - no stall, ring not full
   * - back
     - the ring's read side, scheduler, transform, output slice
     - no stall

Every run signal is an AND of registers, so that its fan-out to clock-gate enables and SRAM enables has most of a cycle.

The front moves one position per cycle. Each lane closes its reconstruction loop in one cycle: W and NW come from registers, N from the previous row in the quantized row store, and the six predictions, the selection and the residual add form one stage. Each multiplier of the dequantization and smoothing takes two stages, partial products and reduction in the first, and the carry-propagate add, rounding and saturation in the second. Smoothing emits each position W + 1 positions after it arrives, once its south-east neighbour is known. At the end of a group it writes out the last W + 1 positions while the upstream segment is held (``flushing``), so every group completes without waiting for the next one.

The ring holds 16 rows of smoothed DC. Each row, the last row of a group included, takes the next slot in order, so slot numbers continue across groups of any height. The ring is full when every slot holds a row that the back end still needs, and the front then waits before it starts a new row.

The back end walks the ring's rows in order and each row's top-left positions in raster order. An 8x8 varblock leaves as one DC beat. A larger varblock is handed to the transform once its last row is in the ring. The transform runs a row pass and a column pass for each channel. Each cycle one sample or intermediate value is broadcast to the four MAC lanes, and each lane accumulates one output coefficient against a 16-bit cosine, so a pass over an 8-sample line takes two sweeps of 8 cycles. One channel's 8x8 intermediate is held in flip-flops. The column pass reads intermediate row 7 last, so it starts before the row pass has drained, and varblocks follow one another without an idle lane.

Throughput
----------

An all-8x8 group moves one position per cycle, since every stage accepts one position per cycle and the row stores take the first positions of each row from registers. A 64x64 varblock takes 3 channels x 2 passes x 8 lines x 2 sweeps x 8 cycles = 768 cycles for 64 positions, 12 cycles per position. With 2, 3, 5 or 6 lanes the figure would be 24, 18, 12 and 12, so four lanes is the smallest count that meets the worst case with every lane busy. Each group end costs W + 1 cycles of flush, which whole-row measurements inside a group do not include.

Stalls and memories
-------------------

``m_axis_tready OR NOT m_axis_tvalid`` is captured at the east edge in four copies, one for each region. A refused beat stops every segment in the next cycle. The beat made in that cycle waits in the output slice's second entry. Since only a refused valid beat stops the block, a sink that waits for ``m_axis_tvalid`` before raising ``m_axis_tready`` sees the first beat.

.. list-table::
   :header-rows: 1

   * - Macros
     - Master
     - Words x bits
     - Contents
     - Access per cycle
   * - Q0, Q1
     - ``fakeram_256x64``
     - 256 x 64
     - quantized rows, three 16-bit channels, by row parity
     - read row y-1 in one, write row y in the other
   * - D0, D1, D2
     - ``fakeram_256x64``
     - 256 x 64
     - dequantized rows, three 20-bit channels and the varblock code, rotating
     - read rows y-1 and y, write row y+1
   * - C0 to C3
     - ``fakeram7_256x256``
     - 256 x 256
     - smoothed DC and varblock code, four positions of 64 bits a word
     - slot s in bank s mod 4 at word (s div 4) x 64 + x div 4; writes take priority

Each SRAM read port is followed by the consumer's stage register, which holds with the stall, and a side register in the wrapper, which catches the macro output at the first stalled edge and is selected until the stall ends. The lanes keep the first three quantized positions of each row in flip-flops, so a quantized row macro is never read and written in one cycle. Smoothing writes row y+1 and reads rows y and y-1 at the same address in three different macros, so the dequantized rows need no such registers at any group width. No macro word is read before it has been written in the current group, and rows and columns beyond a group edge come from the edge rules. The macros have typical-only timing views, so every figure that rests on their timing is an estimate, and timing derates them by 10%.

Clock, reset and scan
---------------------

There is one clock, ``clk``, 1.25 ns in the ``func`` mode and 10 ns in the ``shift`` mode, with both streams synchronous to it. ``rst_n`` is registered at the south edge and copied once for each of the four regions. The pin register holds ``s_axis_tready`` and ``m_axis_tvalid`` low, and the regional copy releases them, so no port accepts a transfer while the logic behind it is in reset. While the reset is active the stall is forced off, so every clock-gate enable is on, and every SRAM enable is low. Datapath registers have no reset.

Every group of registers is clocked through a ``clock_gate`` (an ICG cell whose test enable is ``scan_en``), and every SRAM enable is low while ``scan_en`` is high. After the floorplan a script replaces every flip-flop with SDFHx1, and after global placement it stitches eight chains by location. SDFHx1 has only an inverted output, so the shifted data inverts at every stage of a chain.

The SRAM clock pins hang on an early branch of the tree, at least 60 ps ahead of the registers that drive them at the fast corner, so that their 50 ps input hold is met by skew rather than by buffers. The branch is sized at the fast corner because skew made of buffer delay shrinks there.
