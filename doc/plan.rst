Plan
====

``dclf`` is the DC reconstruction and low-frequency coefficient stage of one JPEG XL decode pipe. It receives quantized DC residuals on a 128-bit AXI4-Stream, rebuilds the quantized DC of the X, Y and B channels, dequantizes it, applies chroma-from-luma and adaptive DC smoothing, transforms the DC samples of every large varblock into its low-frequency coefficients (LLF), and sends DC values and coefficients on a second 128-bit AXI4-Stream to AC reconstruction. The accelerator holds eight decode pipes with one ``dclf`` in each. The block is a flat ASAP7 macro with nine SRAM macros, closed at 1 GHz at SS (0.63 V, 100 C) from release 2.0 on (800 MHz up to release 1.2), with hold met at FF, full scan and clock gating throughout. The ports, beat formats and arithmetic are specified in the Interface document. The reference model is ``model/dclf_model.py``.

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

``m_axis_tready OR NOT m_axis_tvalid`` is captured in four copies, one for each region, each an instance of its own register wrapper placed in its region. A refused beat stops every segment in the next cycle. The beat made in that cycle waits in the output slice's second entry. Since only a refused valid beat stops the block, a sink that waits for ``m_axis_tvalid`` before raising ``m_axis_tready`` sees the first beat.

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

There is one clock, ``clk``, 1.0 ns in the ``func`` mode and 10 ns in the ``shift`` mode, with both streams synchronous to it. ``rst_n`` is registered at the south edge and copied once for each of the four regions. The pin register holds ``s_axis_tready`` and ``m_axis_tvalid`` low, and the regional copy releases them, so no port accepts a transfer while the logic behind it is in reset. While the reset is active the stall is forced off, the clock gates of the control registers are enabled, and every SRAM enable is low. Datapath registers have no reset.

Every group of registers is clocked through a ``clock_gate`` (an ICG cell whose test enable is ``scan_en``), and every SRAM enable is low while ``scan_en`` is high. After the floorplan a script replaces every flip-flop with SDFHx1, and after global placement it stitches eight chains by location. Once the clock tree is built, and before any hold repair, each chain is reordered so that its links join flops whose clock paths part late. A chain keeps its flops, its ends and the location order, and each step may only take a flop up to 40 places ahead or one on the same leaf net within 15 um. SDFHx1 has only an inverted output, so the shifted data inverts at every stage of a chain.

The clock enters at the south pin and feeds one tree with two branches. The register branch is built by OpenROAD's tree builder over every flip-flop and clock gate, without its dummy loads and with BUFx6f driving the sink clusters. Behind each clock gate the builder balances coarsely, so a gated subtree whose registers arrive more than 10 ps before the mean at FF gets buffers in series behind its gate, and registers far from their leaf buffer get a leaf of their own. Each lane's three head-row clock gates are moved onto the leaf net of its q gate, and the four gates are balanced as one unit, so that the reconstruction loop from q to q and from q to the head rows sees no launch-late skew from the gates' depth.

The port budgets count from the registers' mean clock arrival, and sign-off holds the registers on port paths within 5% of the period of the mean at every corner, 50 ps at 1 GHz. After the scan chain reorder, which picks each chain's last flop and so the register behind ``scan_out``, the tree stage measures those registers at SS and FF. A clock gate or ungated leaf whose port registers arrive late moves up its clock path past one buffer, one that arrives early gets a buffer of its own, and a move that does not bring the worst register nearer the mean is undone. The aim is 35 ps, 15 ps inside the limit.

The tree stage and the route stage repair hold with the kit's delay cells (HB1xp67 to HB4xp67) at margins of 5 and 16 ps, and then resize each hold buffer to the smallest of them that still meets its margin. The route stage's margin covers the worst error of its estimate against extraction on register paths (15.2 ps in run r07).

After routing, the ECO round gives a clock gate whose clock pin is slower than 50 ps at TT a clock buffer halfway along its leaf wire, repairs slew and hold on extracted parasitics, and routes the design again. Hold misses that this leaves are met by moving clock buffers of the launch side to RVT or of the capture side to LVT. The two flavours share footprint and pins, so no wire changes. The register that the port delays count from keeps its clock buffers, because a swap there would move every port budget, and the SDC picks the register nearest the mean arrival again whenever it is read. A hold miss from an input port is met by giving the port's buffer a hold buffer of the same size (HB2xp67 for BUFx2), where every M1 end of the routed wires stays on the same pin and clears the cell's other metal by the M1 spacing.

The SRAM clock pins are taken off before the tree is built and hang on the second branch, which starts at the pin so that its long wires load no register trunk. Macros whose clock pins face one channel share a group buffer (BUFx16f), and each group's wire runs north from the pin, across the logic band and into its channel with a repeater every 70 um. The ring banks' clock pins lie at the north ends of their channels, about 315 um of wire from the pin, so even this branch is slower at FF than the register branch would be. Delay stages (BUFx12) are therefore put in front of the register branch at the pin until every group leads the registers that drive it by 75 ps at FF, and each group that then leads by more than 110 ps gets delay stages (BUFx2) of its own. The lower bound of 60 ps meets the macros' 50 ps input hold and the 10 ps hold uncertainty by skew, and the upper bound keeps the read data, 218 ps after the macro clock, clear of the hold time of the registers that capture it. Both are judged at FF, where buffer delay shrinks most. At SS the lead is two to three times larger, which the setup repair of the register-to-macro paths has to absorb. At 1 GHz a path into a macro pin has 1,000 - 35 - 50 ps less the lead, so the lead at SS is bounded at 350 ps, which leaves about 525 ps of path after the derates on both clock paths. A group over the bound gets delay stages of its own as far as its lead at FF stays at 75 ps.

The ECO rounds leave setup misses down to -50 ps, hold misses down to -10 ps and slew misses to threshold-voltage swaps, since any added cell costs a full reroute. The slowest data cell of each of the worst setup paths goes one flavour faster in its own footprint (RVT to LVT, LVT to SLVT, buffers to LVT at most), and a swap that takes hold under its floor is undone.

Floorplan
---------

The outline follows from the first synthesis. The nine macros take 14,683 um2 (four ``fakeram7_256x256`` of 33.25 x 84.0 um and five ``fakeram_256x64`` of 16.72 x 42.0 um), and the synthesized cells 8,748 um2, so a core of 41,923 um2 gives the starting utilization of 56%. At the ratio of 1.3 the core is 179.7 x 233.3 um and the die 181.9 x 237.6 um (about 43,210 um2), with core margins of 1.08 um at the sides and 2.16 um at the top and bottom. The floorplan script computes these figures from the netlist and prints them. The outline is fixed at RTL freeze, with a die of 181.872 x 237.600 um (43,213 um2) and a core of 179.712 x 233.280 um, and the project's floorplan check fails if the floorplan leaves these figures.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - C0, C1, C2, C3
     - north edge, as two facing pairs C0 and C1, C2 and C3, each pair around a pin channel of (179.7 - 4 x 33.25) / 2 = 23.4 um
     - C0 and C2 mirrored (MY) with pins east, C1 and C3 as drawn with pins west
   * - Q0, Q1
     - south edge at the south-west corner, 12 um apart
     - Q0 mirrored, Q1 as drawn, pins facing
   * - D0, D1, D2
     - south edge in the middle, 12 um apart
     - D0 mirrored, D1 and D2 as drawn

Every macro is flush with the core edge, on the placement grid with its pins on the M4 tracks, and keeps a 2 um halo free of cells. The band between the macro rows is 233.3 - 84.0 - 42.0 = 107 um high and carries the data from west to east: the parser and lanes at the west edge under the ring, dequantization and smoothing in the middle over the D macros, and the scheduler, transform and output slice in the east. The input stream's 131 pins are spread over the band on the west edge, the output stream's on the east edge, both on M4. ``clk``, ``rst_n`` and the scan pins are on M5 on the south edge between the Q pair and the D group, where the clock enters the middle of the band. Signals route on M2 to M7. Tap cells stand 25 um apart, inside the 30 um that the kit allows.

Power grid
----------

The grid has M1 and M2 rails along the rows, M5 straps 0.12 um wide at a 2.7 um pitch for each net (which also cross the macros' M4 supply pins), M6 straps 0.288 um at 5.4 um, M7 straps 0.544 um at 10.8 um, and an M8 and M9 mesh of 1.6 um straps at 10.8 um. The M9 straps are the block's supply pins. The cut pitches of the M6 to M7 and M7 to M8 connections (0.078 um) and of the M8 to M9 connection (0.114 um) keep the via arrays at the spacing of the layout deck.

The drop budget is 3% of 0.7 V, 21 mV on each rail. The load is about 50.6 mW of macros (the stated 2 mW and 5 mW added to about 2.3 mW of Liberty power each) and the cells' power at TT. Each level of the grid drops about the distributed current times the strap resistance times the square of its pitch over 8. At the block's mean density of about 2 uA/um2 (the workload's, macros included) the chain from the rails to M8 drops under 2 mV. Under default activity the Booth multiplier rows of dequantization and smoothing draw about 20 times the mean, and there the M1 rails and their V1 cuts to the M5 straps carry most of the drop; under the workload they draw about three times the cells' mean. The M5 and M6 pitches were therefore halved twice from the first grid. With OpenROAD's ``analyze_power_grid`` on one placement, using the sign-off command's sheet and via resistances and the M9 straps as sources:

.. list-table::
   :header-rows: 1

   * - M5 and M6 pitch (um)
     - Worst drop, VDD and VSS (mV)
   * - 5.4 and 10.8
     - 26.4 and 25.9
   * - 2.7 and 10.8
     - 17.1 and 16.1
   * - 2.7 and 5.4
     - 11.8 and 10.8

On the placed database with the scan-enable buffer tree, the same analysis gave 15.5 and 18.4 mV. These figures use default activity and typical-only macro views, so they are estimates. The figure that counts is the sign-off ``ir`` check on the routed layout with the workload's power.

The sign-off ``ir`` check of run r05 reads 2.39 mV on VDD and 2.51 mV on VSS (0.34% and 0.36%) at 58.8 mW, six to seven times less than the 15.5 and 18.4 mV of run r02's placed database. The grid, the resistances and the sources are not the cause. Both analyses use the sheet and via resistances of the kit's RC table, with M7's sheet resistance on M8 and M9, and both feed each net over its own M9 pins, 16 straps for VDD and 17 for VSS over the full core height. The difference is the current. The default activity is propagated gate by gate, and along the XOR chains of the smoothing's weighted-sum adders it adds up to about 70 transitions per cycle, where the workload gives about 0.1. With it the cells draw 95.9 mW instead of 8.2 mW. The middle of the band between the macro rows draws 56.9 mW instead of 2.6 mW, and a 20 um square around the adders 7.5 mW (27 uA/um2) instead of 0.25 mW (0.9 uA/um2). So the worst node lies in those adders at (79.5, 77.5) um. At the workload's power the macros carry 50.6 of the 58.8 mW, and the worst node moves to the supply pin of Q0 at (9.4, 23.3) um.

An analysis of the r05 final database with ``analyze_power_grid`` changed one setting at a time, from those of the plan's analysis (default activity, TT Liberty power with the macros at their Liberty power of 2.3 mW each, the kit's RC table, the database's M9 pins) to those of the sign-off check:

.. list-table::
   :header-rows: 1

   * - Settings
     - Power (mW)
     - Worst drop, VDD and VSS (mV)
     - Worst node
   * - as the plan's analysis
     - 116.5
     - 16.7 and 18.0
     - smoothing adders
   * - with the sign-off check's resistance table
     - 116.5
     - 16.7 and 18.0
     - smoothing adders
   * - also with its sources and 2 mW and 5 mW added to the macros
     - 146.5
     - 16.7 and 18.0
     - smoothing adders
   * - also with the workload's power of each instance
     - 58.8
     - 2.39 and 2.51
     - Q0 supply pin

The last row repeats the sign-off figure, and at the smoothing adders it gives 0.21 and 0.23 mV. The routed database reads within about 1 mV of run r02's placed database at default activity, so the clock tree and the repair buffers do not explain the difference either. Note that ``analyze_power_grid`` adds a power set for an instance to that instance's Liberty power, while its report shows only the set value, so the workload's power was set in a session without Liberty, as the sign-off check does.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - period at SS
     - 1,000 ps, less 35 ps setup uncertainty, with a 5% derate on cells and nets, early and late, and 10% on the macros, which have typical views only
   * - input stream
     - 440 ps outside (44% of the period), counted from the registers' mean clock arrival, so about 1,000 - 440 - 35 = 525 ps from the pin to the first register, which is the input slice's register at the west edge
   * - output stream and ``m_axis_tready``
     - 480 ps outside (48%), counted from the mean arrival, so about 485 ps from a port register at the mean to the pin; the output registers stand at the east edge, and the four registers that capture the ready each stand in their region
   * - port registers
     - clock within 50 ps (5% of the period) of the mean at every corner, aimed at 35 ps
   * - stall
     - the ready copies drive every clock-gate enable and SRAM enable of their region in one cycle, about 280 um across the block at most
   * - SRAM
     - clock to output 218 ps, 240 ps derated, so each read port ends in a register before any arithmetic; setup and hold 50 ps
   * - hold
     - 10 ps uncertainty at FF; SRAM inputs met by the early branch of the tree, and hold buffers under 8% of cell area
   * - threshold voltage
     - synthesis maps to RVT and LVT, and repair may use SLVT, at most 32% of cells (the specification's limit); the power budget fits about 20%
   * - hold buffers
     - at most 5% of cell area
   * - cell area
     - at most 11,000 um2
   * - cell and clock power at TT on the workload
     - at most 10.7 mW: 7.89 mW of release 1.2 scaled to 1 GHz is 9.86 mW, SLVT on about 20% of cells adds about 0.35 mW, LVT tree buffers about 0.15 mW, and hold buffers and upsizing about 0.3 mW

The budgets of the 1 GHz grade cover every timing target of the 800 MHz grade. The neighbours of a faster part run on the same faster clock, so the port budgets keep their share of the period. Each setup check is then stricter than at 1,250 ps with 550 and 600 ps outside: pin to register 525 ps against 665 ps, register to pin 485 ps against 615 ps, and register to register 965 ps against 1,215 ps. The hold checks do not depend on the period. A database that meets the 1 GHz constraints therefore meets those of 800 MHz. The ``shift`` mode keeps its 10 ns period and 4 ns tester budgets.

Register moves
--------------

Neither synthesis nor the flow moves a register, so setup and hold at SS and FF are timed on the registers of the RTL. The synthesis script maps combinational logic only (ABC runs without ``-dff``, and no retiming pass runs), and each flip-flop is named after its register bit before mapping. Yosys's generic optimization inside each module can still drop a register bit that is constant or unread, or share two bits with the same inputs, which is not a timing move. The module hierarchy is flattened only after mapping, so no register is merged across units. In the flow, OpenROAD's repairs size, buffer, swap pins and clone combinational gates, and size a flip-flop or change its threshold voltage in place (146 of them in run r05), while the scan stitch only exchanges each flip-flop for its scan twin. The final database of run r05 holds the 10,675 flip-flops of synthesis, every one of them on a scan chain, and the sign-off ``equiv`` check matched the netlist against the RTL.

Size
----

The required size is about 50,000 cells, and the sign-off size check holds the synthesized netlist to 1.5 times that, 75,000 cells. The synthesized netlist of run r20 has 62,802 cells by the size check's count (66,419 with buffers and ties). The difference is in the registers: the side registers of the nine SRAM read ports, the transform's 8x8 intermediate, and the two-stage multipliers of dequantization and smoothing. ``MAC_LANES`` stays at 4, since the lane count is set by the 12-cycle worst case. The table per unit is in the run record of the first synthesis.

RTL freeze
----------

The RTL is frozen with the outline above, at the state of the RTL files in commit af9c302, after the first clock-tree, routing and sign-off runs called for no change to them. A later RTL change needs a reason from a timing or sign-off report, a review finding or a failing test, and is recorded in runs/ with that reason.

Release 1.2
-----------

Release 1.2 added predictor selections 6 and 7 (see the interface specification, Quantized DC) as a functional ECO on the database of release 1.1. Its patches, netlist delta, held-wire route step and sign-off configuration stay at its release commit, which rebuilds both databases with the limits file that it holds. From release 2.0 on the change is part of the RTL, the model, the case generator and the testbench. In each lane, stage a decodes every selection from 1 to 7, and stage b holds two more flags, one for NW and one for the average of W and NW. NW + residual comes from stage-b registers, off the loop. The selection-7 sum holds W, so it is on the loop beside the selection-3 sum. Both averages round toward zero. Each is formed twice, once with a carry-in of one below the doubled residual, and the sign of its pair sum, a 16-bit compare of W against the inverted N or NW that runs beside the adders, picks the second sum when the pair sum is negative.

Release 2.0
-----------

Release 2.0 is the 1 GHz grade of the same block, with the function of release 1.2, implemented again from the RTL in the frozen outline with the same pin plan, macros, power grid, modes and uncertainties. Its budgets are in the timing budgets above.

The first step is a table of the worst setup slack and the failing endpoints by path class at 1,000 ps (``make slack-table``), from release 1.2's routed database timed with the 1 GHz constraints and its own parasitics. Every change for the new period names the row that calls for it:

- Logic written as a chain is rebalanced in the RTL where its path report shows the depth, such as the transform's result saturation.
- A register moves across logic only off the reconstruction loop, which keeps one register per position, and only where throughput and the behaviour at the ports stay as specified. A move changes the setup bound of the paths on both sides of the register and their hold bound (Asymptotically Efficient Retiming under Setup and Hold Constraints, problem statement), so each moved register's new short paths are timed at FF before it is kept.
- The SRAM branch leads the registers by about 180 to 290 ps at SS, so a path into an SRAM pin has about 1,000 - 35 - 50 - 290 = 625 ps. The address selects of the ring banks and of the quantized row store leave out the stall and the grants, because an address counts only while its macro is enabled. The quantized row store's enable takes the run from its own three registers (the stall copy, the ring's full flag and the smoothing flush) through a gate of its own, and the top-left flag of the scheduler's next scan row is registered. The ring banks' enables, whose worst paths start in the transform's fetch control, and the dequantized rows' enables are left to the repair after the tree. Registering them a cycle early beside the macro pins would need the transform's fetch control and the smoothing flush in next-state form.
- Each copy of the stall and of the reset is an instance of its own register wrapper, placed in its region, because synthesis merges copies written as one vector register into a single flip-flop. The synthesis script counts the copies and stops if any is merged.
- The loop and other register-to-register paths take SLVT cells where the path report shows the need. Synthesis maps to RVT and LVT for a delay target derived from the period, and repair may use SLVT. Flip-flops and the clock tree stay RVT or LVT unless a report shows the need.
- The clock tree holds the port registers within about 35 ps of the mean at every corner, puts each lane's q and head clock gates on one leaf net with equal gated depth, keeps the SRAM lead of at least 60 ps at FF and bounds it at SS.
