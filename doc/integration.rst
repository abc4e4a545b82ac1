Integration
===========

``dclf`` is the DC reconstruction and LLF stage of one JPEG XL decode pipe, and the accelerator places one copy in each of its eight pipes. The block is a hard ASAP7 macro with one clock, a synchronous reset, a 128-bit AXI4-Stream input on the west edge, a 128-bit AXI4-Stream output on the east edge, and eight scan chains whose pins sit with the clock and reset on the south edge. Inside it holds about 73,000 cells and nine SRAM macros.

The figures on this page are those of run r07, from its final database, the flow's reports on it, the views that ``make signoff`` built from it with their checks, and the whole sign-off run on it, unless the text names another source. ``scripts/integration_figures.py`` prints each of them with the file that it was read from.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run r07)
   * - outline
     - 181.872 x 237.600 um (43,213 um2), width by height, origin at the south-west corner
   * - core
     - 179.712 x 233.280 um, 1.080 um in from the west and east edges and 2.160 um from the south and north edges
   * - placement grid
     - the outline is 3,368 sites of 0.054 um wide and 880 rows of 0.270 um high
   * - orientation
     - built and checked as drawn (N)
   * - placed cells, cell area, utilization
     - 73,437 cells, 10,760 um2, 61.0% of the core with taps and macros
   * - macros
     - four ``fakeram7_256x256`` along the north edge and five ``fakeram_256x64`` along the south edge, each with a 2 um halo free of cells

Every cell, wire and strap of the block lies inside the outline. The cells and rails stop at the core, 1.080 um inside the west and east edges and 2.160 um inside the south and north edges, and only the pins reach the outline. The chip must leave room for its wires to reach the pins on the west, east and south edges. The north edge has no pins. No spacing to neighbouring layout was derived, since the block was checked for DRC on its own only.

ASAP7 layers have fixed directions, so the block can only be placed N, FN, FS or S. A mirrored copy moves its pins to other edges (FN swaps the west and east edges), and only N was built and checked.

Pins
----

Every signal pin is a rectangle on the outline. The west and east pins are 0.096 um deep and 0.024 um wide on M4, and the south pins are 0.024 um wide and 0.096 um deep on M5. Pin centres lie on the block's M4 and M5 tracks, at 0.012 um plus a multiple of 0.048 um from the origin. Each bus runs from bit 0 at its south or west end.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Edge
     - Layer
     - Centres along the edge (um, run r07)
   * - ``s_axis_tdata[0]`` to ``[127]``
     - in
     - west
     - M4
     - y = 48.540 to 144.780, 0.720 or 0.768 apart
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - west
     - M4
     - y = 145.548, 146.316
   * - ``s_axis_tready``
     - out
     - west
     - M4
     - y = 147.084
   * - ``m_axis_tdata[0]`` to ``[127]``
     - out
     - east
     - M4
     - y = 48.540 to 144.780, 0.720 or 0.768 apart
   * - ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - east
     - M4
     - y = 145.548, 146.316
   * - ``m_axis_tready``
     - in
     - east
     - M4
     - y = 147.084
   * - ``scan_in[0]`` to ``[7]``
     - in
     - south
     - M5
     - x = 48.684 to 50.892, 0.288 or 0.336 apart
   * - ``scan_en``
     - in
     - south
     - M5
     - x = 51.228
   * - ``rst_n``
     - in
     - south
     - M5
     - x = 51.516
   * - ``clk``
     - in
     - south
     - M5
     - x = 51.852
   * - ``scan_out[0]`` to ``[7]``
     - out
     - south
     - M5
     - x = 52.188 to 54.396, 0.288 or 0.336 apart

Each input pin drives one buffer next to it and each output pin is driven by one, with three exceptions. ``clk`` drives two buffers, the roots of the SRAM branch and of the register branch. Bits 115 to 123 of ``s_axis_tdata`` are reserved and connect to nothing. Bits 80 to 97, 126 and 127 of ``m_axis_tdata`` are constant and tied low by one tie cell.

Supplies and power grid
-----------------------

The supply pins are the block's M9 straps, which run north to south over the whole core. The chip's grid must connect to every one of them.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centres (x, um)
     - Extent (y, um)
   * - ``VDD``
     - 16 on M9
     - 1.6 um
     - 8.48 to 170.48, every 10.8
     - 2.151 to 235.449
   * - ``VSS``
     - 17 on M9
     - 1.6 um
     - 6.48 to 179.28, every 10.8
     - 2.151 to 235.449

The supply is 0.63 V at SS, 0.70 V at TT and 0.77 V at FF. Inside the block the grid descends from the M9 straps through an M8 mesh to the rails.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each net (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.540 (two rows)
   * - M5
     - vertical
     - 0.120
     - 2.7
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 10.8
   * - M9
     - vertical, the pins
     - 1.6
     - 10.8

The M5 straps also cross the macros and connect to their M4 supply pins.

Layers
------

Signals route on M2 to M7 and clocks on M4 to M7, and M1 carries only the cells' pins and the rails. The block's grid takes M1, M2 and M5 to M9. In run r07 the signal wire was 81,948 um on M2, 165,191 um on M3, 74,718 um on M4, 36,712 um on M5, 48,019 um on M6 and 5,410 um on M7, with none on M8 or M9. The abstract covers M1 to M9 over the whole outline, so the chip routes nothing across the block below the Pad layer, which the block does not use.

Clock
-----

``clk`` enters at the south pin and feeds one tree. The SRAM clock pins hang on a branch of their own from the pin and lead the registers that drive them, at least 72.9 ps at FF in run r07. The tree was timed with a ``BUFx2_ASAP7_75t_R`` driving the pin. To the chip's clock tree the pin is a single sink whose insertion delay is the block's own, so the chip must deliver the edge that much earlier than at its own registers that exchange data with the block, or count the difference in its own budgets.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Latest register (ps)
     - Mean (ps)
     - Skew (ps)
     - Port registers off the mean (ps)
   * - SS, 0.63 V, 100 C
     - 387.7
     - 496.3
     - 450.3
     - 108.6
     - 49.0
   * - TT, 0.70 V, 25 C
     - 289.3
     - 366.2
     - 332.3
     - 76.9
     - 33.6
   * - FF, 0.77 V, 0 C
     - 231.5
     - 290.3
     - 264.1
     - 58.9
     - 25.5

These are the arrivals of the rising edge at the 10,675 register clock pins, from the flow's clock report of run r07 on its final parasitics. The last column is the largest offset from the mean among the registers on port paths, which the sign-off check holds to 62.5 ps (5% of the period). The port budgets below count from the mean arrival, which the sign-off run of r07 measured on its own extraction as 450.3 ps at SS, 336.4 ps at TT and 271.5 ps at FF. The flow's report takes its mean from its own session with all three corners loaded, which puts it up to 7 ps lower at FF. The worst clock-pin slew at TT was 35.2 ps at a register, 21.1 ps at a clock gate and 38.3 ps at a macro.

Constraints and timing views
----------------------------

The hand-off constraints are one stand-alone SDC file for each mode, ``dclf_func.sdc`` and ``dclf_shift.sdc``, written by ``write_sdc`` from the final database's timing session with the clock tree built. They source no script and use no variable, and their first line sets the units to ps and fF. Both define ``clk`` on the ``clk`` port with 35 ps setup and 10 ps hold uncertainty, derate cells and nets by 5% early and late and the SRAM macros by 10%, drive every input with a ``BUFx2_ASAP7_75t_R`` and load every output with 10 fF.

Every port delay is referenced to the registers' mean clock arrival, as in sign-off. In the files this is a ``-reference_pin`` on the clock pin of the register whose arrival, midway between early and late, lies nearest the mean of all registers at SS and FF together (``u_smoothing.u_rows.g_macro[0].u_row.side_data[37]_reg/CLK`` in run r07). OpenSTA counts a ``-max`` delay from that pin's late arrival and a ``-min`` delay from its early arrival.

.. list-table::
   :header-rows: 1

   * - Corner (run r07)
     - Mean register arrival
     - Reference pin, early and late
     - Midway less mean
   * - SS
     - 450.33 ps
     - 417.01 and 483.12 ps
     - -0.27 ps
   * - FF
     - 271.48 ps
     - 252.98 and 290.51 ps
     - +0.26 ps

The budgets of each mode are these.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``, 1,250 ps period, ``scan_en`` held at 0
     - ``shift``, 10,000 ps period, ``scan_en`` held at 1
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - input delay 550 ps max, 0 min
     - input delay 4,000 ps max, 0 min
   * - ``s_axis_tready``
     - output delay 600 ps max, 0 min
     - output delay 4,000 ps max, 0 min
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - output delay 600 ps max, 0 min
     - output delay 4,000 ps max, 0 min
   * - ``m_axis_tready``
     - input delay 600 ps max, 0 min
     - input delay 4,000 ps max, 0 min
   * - ``rst_n``, ``scan_in``
     - input delay 550 ps max, 0 min
     - input delay 4,000 ps max, 0 min
   * - ``scan_out``
     - output delay 600 ps max, 0 min
     - output delay 4,000 ps max, 0 min

In the ``func`` mode the chip's logic therefore has 550 ps from the clock edge at the block's registers to an input pin, and 600 ps from an output pin to its own capture edge. The block keeps the rest of the period, less the setup uncertainty, for itself, which is 665 ps from an input pin to its first register and 615 ps from its last register to an output pin. In the ``shift`` mode the tester has 4 ns on every port.

In the whole sign-off run of r07 setup slack was +26.2 ps at SS in ``func`` and +5.46 ns in ``shift``, and hold slack +7.2 ps at FF in both modes, the least of all corners. Every output met its budget with at least 275.2 ps of setup slack at SS and 41.1 ps of hold slack at FF.

A top that reads the Liberty models instead of the netlist has no reference pin. The same budgets then count from the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Ports (run r07)
     - Delay
     - SS
     - FF
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``rst_n``, ``scan_en``, ``scan_in``
     - input, max
     - 1,033.12 ps
     - 840.51 ps
   * - ``m_axis_tready``
     - input, max
     - 1,083.12 ps
     - 890.51 ps
   * - every input
     - input, min
     - 417.01 ps
     - 252.99 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``s_axis_tready``, ``scan_out``
     - output, max
     - 116.88 ps
     - 309.49 ps
   * - every output
     - output, min
     - -417.01 ps
     - -252.99 ps

The ``shift`` mode holds ``scan_en`` at 1. With the kit's sequential Liberty, OpenSTA then passes no clock edge through the ICG cells, and all but 21 registers are unclocked (counted by hand on run r05's database). ``dclf_shift.sdc`` must therefore be read with a copy of the sequential libraries whose ICG clock arcs have no ``when`` condition, which ``make views`` writes to ``build/dclf/views_lib/``. The ``func`` mode reads the kit's libraries unchanged.

``make check-views-sdc`` reads each file into a plain OpenROAD session with the kit's Liberty, ``final.v`` and ``final.spef``, and compares the worst setup and hold slack and every port's slack with the project's own constraints, one corner at a time. In run r07 the largest difference was 0.40 ps against a tolerance of 2 ps, which covers the choice of one reference register for both corners. With the hand-off files, setup was +26.22 ps at SS and hold +7.16 ps at FF in ``func``, and setup +5,462.10 ps at SS in ``shift``.

Timing models
~~~~~~~~~~~~~

``dclf_slow.lib`` (SS) and ``dclf_fast.lib`` (FF) were written by ``write_timing_model`` from the final database with its SPEF, one corner in each session, in the ``func`` mode. They were written without ``set_driving_cell``, because the tool counts the ports' driving cell, that of ``clk`` included, into every arc. Delay arcs are tables of output load, and setup and hold arcs are single values. The tool leaves out ``set_timing_derate``, so every arc is nominal, and the top must derate the model by 5% as it derates its own cells. Each delay arc has one table, from the late path, which also serves hold.

``scan_in`` has setup and hold arcs to ``clk`` through the first flip-flop of each chain, and ``scan_out`` has clock-to-output arcs. ``scan_en`` has no arc, because it is a constant in ``func`` mode, so shift timing is given only by ``dclf_shift.sdc`` on the netlist. The unread reserved inputs ``s_axis_tdata[115:123]`` and the constant outputs ``m_axis_tdata[80:97]``, ``m_axis_tdata[126]`` and ``m_axis_tdata[127]`` have no arc either, and ``VDD`` and ``VSS`` appear as plain input pins.

``make check-views-liberty`` reads each model and the abstract into a wrapper that instantiates ``dclf`` once, connected by pin name, and compares every port's worst setup and hold slack with flat timing of ``final.v`` and ``final.spef``, both without derates and under the same port conditions (``BUFx2_ASAP7_75t_R`` driver, 10 fF load, the ``func`` port delays). The tolerance is 15 ps, because the model was written with ideal slews at the inputs and at the clock pin, while flat timing sees the driver's slew and a clock root 3 to 12 ps slower (run r05). Hold at the outputs is listed but not held to it.

.. list-table::
   :header-rows: 1

   * - Ports (run r07)
     - Check
     - SS, model less flat
     - FF, model less flat
   * - 131 timed inputs
     - setup
     - -1.3 to +6.7 ps
     - -0.2 to +1.9 ps
   * - 131 timed inputs
     - hold
     - -5.5 to +4.9 ps
     - -0.5 to +2.0 ps
   * - 119 timed outputs
     - setup
     - +7.7 to +12.2 ps
     - +3.1 to +7.3 ps
   * - 119 timed outputs
     - hold
     - +10.8 to +25.0 ps
     - +3.2 to +12.3 ps

A positive figure means that the model is optimistic. Outside the tolerance are the outputs' hold (up to 25.0 ps at SS and 12.3 ps at FF), because one late clock-to-output table serves hold, and, once the top's 5% derate is applied to the model and sign-off's to the flat layout, every input (up to 38.9 ps at SS and 21.6 ps at FF), because the derate does not reach the clock tree and input paths inside the block's setup and hold values. A top that closes a ``dclf`` port with less margin than these figures must be checked with the netlist, the SPEF and the hand-off SDC.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, timed like the other south inputs. The minimum reset is ``rst_n`` low at two consecutive rising edges. At the ports, counted from the first edge that samples it low:

.. list-table::
   :header-rows: 1

   * - Edge
     - At the ports
   * - 1
     - no change yet, but no beat is transferred on either stream at this edge or at any later edge that samples ``rst_n`` low
   * - 2
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from this edge on
   * - 3
     - every control register is in its reset state

Counting the first edge that samples ``rst_n`` high as edge 1, ``s_axis_tready`` rises at edge 3, and a beat offered then is accepted at edge 4. A reset discards every beat in flight, both stored configurations, the error state and the output stream, and ``m_axis_tready`` has no effect on it. Datapath registers and SRAM contents are not cleared. The Interface document, section Reset, gives the full rules.

Streams
-------

Both streams are AXI4-Stream and synchronous to ``clk``, and a beat is transferred at a rising edge where valid and ready are both high.

.. list-table::
   :header-rows: 1

   * - Stream
     - Edge
     - Carries
   * - ``s_axis`` (input, from the entropy decoder)
     - west
     - a two-beat configuration packet at the start of each frame, then one DC position per beat (three 16-bit residuals, three predictor selections and the varblock strategy), with ``s_axis_tlast`` on the last position of each group
   * - ``m_axis`` (output, to AC reconstruction)
     - east
     - one DC beat for each 8x8 varblock, with its smoothed X, Y and B, and coefficient beats of one channel for each larger varblock, with ``m_axis_tlast`` and the group's error bit on the last beat of each group

The beat type is in bits 127 to 124 of ``tdata`` on both streams. ``s_axis_tready`` may fall in any cycle, and the block never waits for ``m_axis_tready`` before it raises ``m_axis_tvalid``. The bench of the sign-off run of r07 measured 1.0 cycle per position on 8x8 varblocks and 12.0 cycles per position on 64x64 varblocks. The Interface document gives the beat formats (sections Input beats and Output beats), the grouping and the order of the output (Frames and groups, Varblocks), the errors, and the flow control (Flow control and shared resources).

Reference model
---------------

The reference model is ``model/dclf_model.py``, which needs Python 3 and its standard library only. It reads one case file and writes the output beats that the block sends for it:

::

   python3 model/dclf_model.py tests/cases/workload.in > workload.out
   python3 model/dclf_model.py tests/cases/workload.in --dump workload.dump > workload.out

A case file is text with one beat a line. A line holds 33 hexadecimal digits, of which the first is ``tlast`` (0 or 1) and the other 32 are ``tdata`` with bit 127 first. The file ends with a line of 33 ``f`` digits, and anything after it is ignored. The model reads an input case (``NAME.in``) and writes an output case in the same format to standard output, with each output beat and its ``m_axis_tlast`` in the order in which the block sends them, then the terminator line. A line of any other length, or a file without the terminator, stops the model with an error.

The model is untimed. It gives the content and order of the output beats, not the cycle in which each leaves, and the input file holds no valid or ready timing. A case that ends inside a group gives a warning on standard error, and that group's beats are left out, since the block would wait for the rest of the group.

With ``--dump FILE`` the model also writes one line for each position, in decimal, under a header line:

::

   # frame group x y width height padding strategy top_left group_last frame_last error qX qY qB dX dY dB sX sY sB

Here ``q`` is the quantized DC, ``d`` the dequantized value after chroma-from-luma and ``s`` the smoothed value, each for the X, Y and B channels. ``tests/cases`` holds pairs of ``NAME.in`` and ``NAME.out`` written by ``model/gen_cases.py``, and ``make cases-check`` writes them again and compares. The same files are read by the top-level testbench.

Scan
----

Every flip-flop of the block is a rising-edge scan cell of the kit's SDFH family on ``clk``, and all 10,675 are on eight chains. In run r07, 10,529 are ``SDFHx1_ASAP7_75t_R``, and repair resized or swapped to LVT the other 146. The chains were stitched by placement and have no lockup latches. SDFH cells have only an inverted output (``QN``), so the data inverts at every stage, and a chain of odd length returns its input inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Length (run r07)
     - At ``scan_out``
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,334
     - upright
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,334
     - upright
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,335
     - inverted
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,334
     - upright
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,334
     - upright
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,335
     - inverted
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,334
     - upright
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,335
     - inverted

To shift, ``scan_en`` is held at 1 and ``clk`` runs at 100 MHz. Every flip-flop's ``SE`` and the test enable of every one of the 137 clock gates (``ICGx1_ASAP7_75t_R``) come from ``scan_en`` through buffers only, so in shift every gate passes the clock and no other input takes part. Each SRAM enable is held low while ``scan_en`` is 1, so the macros keep their contents. A load or unload of every chain takes 1,335 shifts. For capture ``scan_en`` is 0, the clock gates follow their functional enables, and the capture edges are timed by the ``func`` mode at 1.25 ns. The macros are not on the chains and have no test mode of their own, so their read data are unknown to an ATPG tool that does not model them.

Note that both modes hold ``scan_en`` constant, so the sign-off run does not time a change of ``scan_en``. Its buffer tree reaches 10,675 ``SE`` pins, 137 clock gates and the nine SRAM enables across the block. ``make scan-enable-timing`` times a change of ``scan_en`` on the final database with its parasitics and the ``func`` constraints, without the case analysis on ``scan_en``, one corner in each session, with the change launched at the mean clock arrival like a port delay of 0. In run r07 the path from the pin to the farthest clock-gate test enable took 2,503.2 ps at SS and missed setup by 1,525.0 ps, and the nearest ``SE`` pin missed hold by 21.9 ps at FF. A change of ``scan_en`` must therefore reach the pin at least 22 ps after one edge and at least 2.8 ns before the next, so the cycle in which it changes must be at least 2.8 ns long, and a change between two cycles of 1.25 ns fails. In a 10 ns shift cycle the ``shift`` budget of 4 ns leaves 3.2 ns. The shift paths themselves are timed in the ``shift`` mode, and the least hold slack at FF (+7.2 ps, run r07) is on a chain link.

Scan description
~~~~~~~~~~~~~~~~

``dclf_scan.json`` in the views folder describes the chains for ATPG. ``scripts/scan_description.tcl`` writes it from the final database, tracing each chain from its ``scan_in`` port through the ``SI`` and ``QN`` pins and through any buffers, inverters and latches of the links, and it fails if a link is broken or reaches more than one scan input, if a flip-flop is off the chains, or if an ``SE`` pin or clock-gate test enable does not come from ``scan_en``. Instance names are spelled as in the netlist, without Verilog escapes.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``format``
     - ``dclf scan description 1``
   * - ``design``, ``source``
     - the top module and the file that the description was written from
   * - ``flops``
     - flip-flops in the design, all on the chains
   * - ``shift.clock``
     - the shift clock port, its active edge and its period in ns
   * - ``shift.hold``
     - the inputs held during shift and their values (``scan_en`` at 1)
   * - ``shift.clock_gates``
     - the number of clock gates and the input that opens them
   * - ``shift.macro_enables``
     - for each macro its instance, cell, enable pin and the value that the pin keeps during shift
   * - ``chains[].chain``, ``scan_in``, ``scan_out``, ``length``
     - the chain's number, ports and number of cells
   * - ``chains[].scan_out_inverted``
     - true when ``scan_out`` returns the bit applied at ``scan_in`` inverted, ``length`` shifts later
   * - ``chains[].lockup_latches``
     - the lockup latches on the chain, in order (none in this block)
   * - ``chains[].cells[]``
     - the cells in order from the ``scan_in`` side, each with its ``position`` (1 next to ``scan_in``), ``instance`` and ``cell``
   * - ``chains[].cells[].si_inverted``
     - true when the bit at the cell's ``SI`` pin, which it stores, is the complement of the bit applied at ``scan_in``

A cell's ``QN`` is the complement of the bit that it stores. The stored bit reaches ``scan_out`` inverted when ``si_inverted`` and ``scan_out_inverted`` differ.

``scripts/scan_shift_sim.tcl`` reads the description and checks the netlist against it in Icarus. It shifts a random pattern into all eight chains with ``scan_en`` at 1 and the other inputs still, reads every cell's ``QN`` in 64 snapshots once the chains are full, and passes a chain only when every cell holds the bit that its position and ``si_inverted`` give and ``scan_out`` returns ``scan_in`` after ``length`` shifts with the given polarity. It also checks that every flip-flop of the netlist is on a chain and that each macro enable keeps its value. Given a netlist or database without a description, it first writes one from the same input. On the netlist of the final database of run r07, against the description written from that database, all eight chains, the flip-flop count and the macro enables passed (10 of 10 items). ``make fault-scan-description`` shows the check failing on a description with two cells swapped and one polarity turned.

Power
-----

The sign-off run of r07 computed the power at TT from the activity of its workload (44.7 us of the bench's ``workload`` test at 800 MHz, 2,633 nJ).

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW, run r07)
   * - clock network
     - 3.12
   * - sequential cells
     - 2.33
   * - combinational cells
     - 2.82
   * - cells, the sum of the three rows above (internal 5.17, switching 3.08, leakage 0.02)
     - 8.27
   * - SRAM macros, Liberty power (about 2.29 each)
     - 20.58
   * - SRAM macros, the specification's stated power (2 mW for each 256x64 and 5 mW for each 256x256 macro)
     - 30.00
   * - total
     - 58.85

Leakage is 1.18 mW in all, of which 1.16 mW is the macros'. The specification's stated macro power is added to the macros' own Liberty power, so the total and the drop below are pessimistic by up to the 20.58 mW of Liberty power.

The static IR drop of run r07 was 2.39 mV (0.34%) on ``VDD`` and 2.52 mV (0.36%) on ``VSS``, both worst at ``u_rows.g_macro[0].u_row.u_macro`` near the south-west corner, against the specification's 3% of 0.7 V (21 mV) on each rail. The analysis took the supplies as ideal at all 16 ``VDD`` and 17 ``VSS`` M9 straps, so the drop of the chip's grid to those straps adds to these figures and must fit, with them, in whatever the chip allows for both levels.

Estimates
---------

The SRAM macros have typical-only timing and power views, so the figures that rest on them are estimates:

- setup and hold slack on every path that starts or ends at a macro, at SS and FF, which timing derates by 10% for that reason (the least hold slack at SS on a path from a macro in run r07 is +10.8 ps, among the worst path of each endpoint)
- the SRAM clock lead and the 50 ps macro input hold that it covers
- the macros' Liberty power, and therefore the total power and the IR drop

Views
-----

``make views`` builds the hand-off views from the final database into ``build/dclf/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
   * - abstract
     - ``dclf.lef``
     - none
   * - timing model
     - ``dclf_slow.lib``
     - SS, ``func`` mode
   * - timing model
     - ``dclf_fast.lib``
     - FF, ``func`` mode
   * - scan-inserted netlist
     - ``final.v``
     - none
   * - parasitics
     - ``final.spef``
     - one extraction, since ASAP7 has one set of extraction rules
   * - layout
     - ``final.gds``
     - none
   * - constraints
     - ``dclf_func.sdc``, ``dclf_shift.sdc``
     - ``func`` and ``shift``
   * - scan description
     - ``dclf_scan.json``
     - ``shift``

Abstract
--------

``dclf.lef`` holds one macro ``dclf`` of class ``BLOCK``, 181.872 by 237.6 um with its origin at (0, 0), written by OpenROAD's abstract writer from the final database. It has 283 pins, the 281 signal pins of the table above and ``VDD`` and ``VSS`` as their M9 straps. Its obstructions cover M1 to M9 and the threshold-voltage implant layers from (0, 0) to (181.872, 236.723), so a strip of 0.877 um along the north edge is left open on every layer. The obstructions on M4 and M5 also cover the signal pins. ``clk`` has USE SIGNAL.

``make check-views-abstract`` holds the abstract to the final database and the floorplan settings: its size equals the frozen die, every signal pin lies on the side, layer and place of the floorplan, ``VDD`` (16 shapes) and ``VSS`` (17 shapes) lie on the M9 straps with USE POWER and GROUND, and the obstructions cover the core on M1 to M7 and all 76 straps of the M8 and M9 mesh. It passed on run r07.

Known limitations
-----------------

- The block is signed off by one ``make signoff`` from a clean checkout (run r07), and release 1.0 is that run's database. The limitations below stay open.
- The figures listed under Estimates rest on typical-only SRAM models.
- The SRAM macros have no memory test of their own and are not on the scan chains.
- A change of ``scan_en`` is timed in neither mode. It needs about 2.8 ns before the next edge and 22 ps after the last (see Scan).
- The power and IR drop come from one workload at TT.
- Only orientation N was built and checked, and no layout around the block was checked for DRC. The sign-off ``drc`` check of run r07 drew 92 of the block's 456 windows.
