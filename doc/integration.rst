Integration
===========

``dclf`` is the DC reconstruction and LLF stage of one JPEG XL decode pipe, and the accelerator places one copy in each of its eight pipes. The block is a hard ASAP7 macro with one clock, a synchronous reset, a 128-bit AXI4-Stream input on the west edge, a 128-bit AXI4-Stream output on the east edge, and eight scan chains whose pins sit with the clock and reset on the south edge. Inside it holds about 74,000 cells and nine SRAM macros.

This page describes release 2.1 at 1 GHz (SS, 0.63 V, 100 C) and its views. The figures on this page are those of run r20, whose final database is release 2.1's: from that database, the flow's reports on it and the whole sign-off run of its ``make signoff``, and from the views, their checks, the trial integration and the own checks built and run on the same database, unless the text names another source. ``scripts/integration_figures.py`` prints each of them as this page gives it and as it was read, with the file that it was read from.

Release 2.1
-----------

Release 2.1 corrects the rounding of predictor selections 3 and 7. Both now round the average of their two neighbours toward zero, as JPEG XL does (the Interface document, section Quantized DC), where release 2.0.1 rounded it toward minus infinity. A negative odd pair sum therefore predicts one higher than in release 2.0.1.

The pins, pin order, outline, macro placement, power grid, modes, port budgets and drawn pin metal are those of release 2.0.1. The netlist, the placement, the clock tree and the wiring were built again from the RTL, so every cell, wire and timing figure below is new. The chip must read the new views, balance its tree to the new insertion delays of the timing models (see Constraints and timing views), and give ATPG the scan description of the new netlist. The chains keep their ports and lengths.

Release 2.0
-----------

Release 2.0 is the 1 GHz grade of the block. Its function is release 1.2's, with predictor selections 6 and 7 (the Interface document, section Input beats), and it keeps release 1.2's outline, pins, pin order, macro placement, power grid, modes and uncertainties. The RTL, the netlist, the placement, the clock tree and the wiring were built again for the shorter period.

For the chip, the changes against release 1.2 are these:

- ``func`` has a period of 1,000 ps instead of 1,250 ps, and the port budgets keep their share of the period: 440 ps outside the block on the input stream, ``rst_n`` and ``scan_in`` (550 ps in release 1.2), and 480 ps on the output stream, ``s_axis_tready``, ``m_axis_tready`` and ``scan_out`` (600 ps). ``shift`` is unchanged.
- The block's clock insertion delays changed (see Clock), so the top must balance its tree to the insertion delays of the timing models (see Constraints and timing views).
- The layout holds SLVT cells, so the abstract's obstructions also cover the ``SLVTN`` and ``SLVTP`` implant layers, and a top that reads the block's netlist needs the kit's SLVT Liberty as well.
- The chains have the same ports but new lengths, all equal (see Scan).

A block that meets the 1 GHz constraints also meets those of 800 MHz: pin to register has 525 ps against 665, register to pin 485 ps against 615, and register to register 965 ps against 1,215, while hold does not depend on the period. Release 1.2 stays buildable from its own commit (3b9e958), whose notes describe it.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (run r20)
   * - outline
     - 181.872 x 237.600 um (43,213 um2), width by height, origin at the south-west corner
   * - core
     - 179.712 x 233.280 um, 1.080 um in from the west and east edges and 2.160 um from the south and north edges
   * - placement grid
     - the outline is 3,368 sites of 0.054 um wide and 880 rows of 0.270 um high
   * - orientation
     - built and checked as drawn (N)
   * - placed cells, cell area, utilization
     - 74,043 cells, 10,659 um2, 60.8% of the core with taps and macros
   * - macros
     - four ``fakeram7_256x256`` along the north edge and five ``fakeram_256x64`` along the south edge, each with a 2 um halo free of cells

Every cell, wire and strap of the block lies inside the outline. The cells and rails stop at the core, 1.080 um inside the west and east edges and 2.160 um inside the south and north edges, and only the pins reach the outline. The chip must leave room for its wires to reach the pins on the west, east and south edges. The north edge has no pins. Top cells and wires may come up to the outline, a keep-out of 0 um, which the trial integration measured (see Keep-out and trial integration).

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
     - Centres along the edge (um, run r20)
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

Signals route on M2 to M7 and clocks on M4 to M7, and M1 carries only the cells' pins and the rails. The block's grid takes M1, M2 and M5 to M9. In run r20 the signal wire was 85,307 um on M2, 169,884 um on M3, 77,481 um on M4, 38,553 um on M5, 47,777 um on M6 and 6,311 um on M7, with none on M8 or M9. The abstract covers M1 to M9 over the whole outline, so the chip routes nothing across the block below the Pad layer, which the block does not use.

Clock
-----

``clk`` enters at the south pin and feeds one tree. The SRAM clock pins hang on a branch of their own from the pin and lead the registers that drive them, at least 72.9 ps at FF in run r20. The tree was timed with a ``BUFx2_ASAP7_75t_R`` driving the pin. To the chip's clock tree the pin is a single sink whose insertion delay is the block's own, so the chip must deliver the edge that much earlier than at its own registers that exchange data with the block, or count the difference in its own budgets.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Latest register (ps)
     - Mean (ps)
     - Skew (ps)
     - Port registers off the mean (ps)
   * - SS, 0.63 V, 100 C
     - 378.1
     - 502.9
     - 448.3
     - 124.8
     - 40.1
   * - TT, 0.70 V, 25 C
     - 283.8
     - 369.0
     - 329.9
     - 85.1
     - 30.0
   * - FF, 0.77 V, 0 C
     - 227.2
     - 291.8
     - 261.3
     - 64.6
     - 24.8

These are the arrivals of the rising edge at the 10,688 register clock pins, from the flow's clock report of run r20 on its final parasitics. The last column is the largest offset from the mean among the registers on port paths, which the sign-off check holds to 50.0 ps (5% of the period). The port budgets below count from the mean arrival, which the sign-off run of r20 measured on its own extraction as 448.3 ps at SS, 334.0 ps at TT and 268.8 ps at FF. The flow's report takes its mean from its own session with all three corners loaded, which puts it up to 7 ps lower at FF. The worst clock-pin slew at TT was 32.8 ps at a register, 30.9 ps at a clock gate and 36.9 ps at a macro.

Constraints and timing views
----------------------------

The hand-off constraints are one stand-alone SDC file for each mode, ``dclf_func.sdc`` and ``dclf_shift.sdc``, written by ``write_sdc`` from the final database's timing session with the clock tree built. They source no script and use no variable, and their first line sets the units to ps and fF. Both define ``clk`` on the ``clk`` port with 35 ps setup and 10 ps hold uncertainty, derate cells and nets by 5% early and late and the SRAM macros by 10%, drive every input with a ``BUFx2_ASAP7_75t_R`` and load every output with 10 fF.

Every port delay is referenced to the registers' mean clock arrival, as in sign-off. In the files this is a ``-reference_pin`` on the clock pin of the register whose arrival, midway between early and late, lies nearest the mean of all registers at SS and FF together (``u_smoothing.factor_centre[25]_reg/CLK`` in run r20). OpenSTA counts a ``-max`` delay from that pin's late arrival and a ``-min`` delay from its early arrival.

.. list-table::
   :header-rows: 1

   * - Corner (run r20)
     - Mean register arrival
     - Reference pin, early and late
     - Midway less mean
   * - SS
     - 448.32 ps
     - 415.38 and 481.20 ps
     - -0.03 ps
   * - FF
     - 268.78 ps
     - 250.13 and 287.58 ps
     - +0.08 ps

The budgets of each mode are these.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``, 1,000 ps period, ``scan_en`` held at 0
     - ``shift``, 10,000 ps period, ``scan_en`` held at 1
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - input delay 440 ps max, 0 min
     - input delay 4,000 ps max, 0 min
   * - ``s_axis_tready``
     - output delay 480 ps max, 0 min
     - output delay 4,000 ps max, 0 min
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - output delay 480 ps max, 0 min
     - output delay 4,000 ps max, 0 min
   * - ``m_axis_tready``
     - input delay 480 ps max, 0 min
     - input delay 4,000 ps max, 0 min
   * - ``rst_n``, ``scan_in``
     - input delay 440 ps max, 0 min
     - input delay 4,000 ps max, 0 min
   * - ``scan_out``
     - output delay 480 ps max, 0 min
     - output delay 4,000 ps max, 0 min

In the ``func`` mode the chip's logic therefore has 440 ps from the clock edge at the block's registers to an input pin, and 480 ps from an output pin to its own capture edge. The block keeps the rest of the period, less the setup uncertainty, for itself, which is 525 ps from an input pin to its first register and 485 ps from its last register to an output pin. In the ``shift`` mode the tester has 4 ns on every port.

In the whole sign-off run of r20 setup slack was +11.8 ps at SS in ``func`` and +5.53 ns in ``shift``, and hold slack +4.2 ps at FF in both modes. The least hold slack of all corners is at SS, on a path from an SRAM macro, and is an estimate (see Estimates). Every output met its budget with at least 78.0 ps of setup slack at SS and 51.0 ps of hold slack at FF.

A top that reads the Liberty models instead of the netlist has no reference pin. It counts the same budgets from the rising edge at the block's ``clk`` pin, moved by the block's insertion delay from that pin to the reference register, the late insertion for ``-max`` delays and the early one for ``-min``. In the top's SDC these are port delays with ``-reference_pin`` on the ``clk`` pin of the ``dclf`` instance. The insertion delays are those of the models' ``max_clock_tree_path`` and ``min_clock_tree_path`` arcs on ``clk``, with a ``BUFx2_ASAP7_75t_R`` driving the pin.

.. list-table::
   :header-rows: 1

   * - Corner (run r20)
     - Insertion to the reference register, late
     - Insertion, early
     - Clock slew at the pin
   * - SS
     - 470.49 ps
     - 407.80 ps
     - 25.83 ps
   * - FF
     - 281.99 ps
     - 245.99 ps
     - 12.87 ps

.. list-table::
   :header-rows: 1

   * - Ports (run r20)
     - Delay from the ``clk`` pin
     - SS
     - FF
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``rst_n``, ``scan_en``, ``scan_in``
     - input, max
     - 910.49 ps
     - 721.99 ps
   * - ``m_axis_tready``
     - input, max
     - 950.49 ps
     - 761.99 ps
   * - every input
     - input, min
     - 407.80 ps
     - 245.99 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``s_axis_tready``, ``scan_out``
     - output, max
     - 9.51 ps
     - 198.01 ps
   * - every output
     - output, min
     - -407.80 ps
     - -245.99 ps

The ``shift`` mode holds ``scan_en`` at 1. With the kit's sequential Liberty, OpenSTA then passes no clock edge through the ICG cells, so every register behind a clock gate is unclocked. ``dclf_shift.sdc`` must therefore be read with a copy of the sequential libraries whose ICG clock arcs have no ``when`` condition, which ``make views`` writes to ``build/dclf/views_lib/``. The ``func`` mode reads the kit's libraries unchanged.

``make check-views-sdc`` reads each file into a plain OpenROAD session with the kit's Liberty, ``final.v`` and ``final.spef``, and compares the worst setup and hold slack and every port's slack with the project's own constraints, one corner at a time. In run r20 the largest difference was 0.47 ps against a tolerance of 2 ps, which covers the choice of one reference register for both corners. With the hand-off files, setup was +11.83 ps at SS and hold +4.18 ps at FF in ``func``, and setup +5,525.05 ps at SS in ``shift``.

Timing models
~~~~~~~~~~~~~

Four Liberty models describe the block in the ``func`` mode, a late one (``max``) and an early one (``min``) at each corner: ``dclf_slow_max.lib`` and ``dclf_slow_min.lib`` at SS, ``dclf_fast_max.lib`` and ``dclf_fast_min.lib`` at FF. A top must read them as follows.

- Each corner reads its ``max`` model with ``read_liberty -max`` and its ``min`` model with ``read_liberty -min`` (in OpenSTA, ``read_liberty -corner slow -max dclf_slow_max.lib`` and ``read_liberty -corner slow -min dclf_slow_min.lib``). The late model gives setup and every late clock-to-output delay, and the early model gives hold and every early one.
- Sign-off's derates (5% on cells and nets, 10% on the SRAM macros) are already in every arc, so the top must not derate the block again. After its own derates it sets ``set_timing_derate -cell_delay`` and ``-cell_check``, ``-early`` and ``-late``, to 1.0 on the ``dclf`` instance. The top's derates on its own cells and on the nets to the pins stay. Without that line the top derates the block's clock-to-output arcs a second time, and the outputs come out more pessimistic than the check below allows.
- Port budgets count from the ``clk`` pin with the insertion delays above (see Constraints and timing views).

``scripts/views_model.tcl`` writes the models from the final database with its SPEF and the hand-off ``func`` constraints, one corner in each session. It drives ``clk`` and the data inputs with ideal ramps and loads the outputs, and reads every port's setup and hold slack for each rising and falling edge. Setup and hold arcs are tables of the clock slew at ``clk`` (10 to 80 ps) and the data pin's slew (5 to 320 ps). Clock-to-output arcs and output transitions are tables of the clock slew and the output load (1 to 80 fF), late in the ``max`` model and early in the ``min`` model. Every arc is moved 2 ps toward pessimism, because without that margin the models came within 0.8 ps of flat timing on either side (run r20; 1.5 ps in run r07, on which the margin was chosen). An input pin's capacitance is that of its net inside the block, the larger figure in the ``max`` model and the smaller in the ``min`` model, and an output pin has none.

``scan_in`` has setup and hold arcs to ``clk`` through the first flip-flop of each chain, and ``scan_out`` has clock-to-output arcs. ``scan_en`` has no arc, because it is a constant in ``func`` mode, so shift timing is given only by ``dclf_shift.sdc`` on the netlist. The unread reserved inputs ``s_axis_tdata[115:123]`` and the constant outputs ``m_axis_tdata[80:97]``, ``m_axis_tdata[126]`` and ``m_axis_tdata[127]`` have no arc either. ``VDD`` and ``VSS`` are ``pg_pin`` groups (primary power and primary ground) with a ``voltage_map`` of 0.63 V at SS and 0.77 V at FF, and every signal pin names them as its related power and ground pins.

``make check-views-liberty`` reads both models of each corner and the abstract into a wrapper that instantiates ``dclf`` once, connected by pin name, exactly as the three rules above say, with the hand-off SDC's clock, uncertainty, design-wide derates and port conditions (``BUFx2_ASAP7_75t_R`` on every input, ``clk`` included, and 10 fF on every output). It compares every timed port's worst setup and hold slack with flat timing of ``final.v`` and ``final.spef`` under ``dclf_func.sdc``, that is with sign-off's derates and the budgets counted from the reference register. A port fails when the model's slack is above the flat slack, or more than 20 ps below it.

.. list-table::
   :header-rows: 1

   * - Ports (run r20)
     - Check
     - SS, model less flat
     - FF, model less flat
   * - 131 timed inputs
     - setup
     - -2.8 to -1.6 ps
     - -2.8 to -1.7 ps
   * - 131 timed inputs
     - hold
     - -2.3 to -1.5 ps
     - -2.3 to -1.6 ps
   * - 119 timed outputs
     - setup
     - -2.3 to -2.3 ps
     - -2.4 to -2.4 ps
   * - 119 timed outputs
     - hold
     - -1.8 to -1.8 ps
     - -1.7 to -1.7 ps

A negative figure means that the model is pessimistic. The largest pessimism is 2.8 ps at SS and 2.8 ps at FF, so a top that closes a ``dclf`` port on the models loses at most that against flat timing. The check was run at the hand-off SDC's port conditions only, and away from them the models interpolate their tables, which no check compares with flat timing. ``make fault-views-liberty`` moves the early clock-to-output arc of ``m_axis_tvalid`` 5 ps later in ``dclf_slow_min.lib`` and expects the check to fail on that port's hold.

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

The beat type is in bits 127 to 124 of ``tdata`` on both streams. ``s_axis_tready`` may fall in any cycle, and the block never waits for ``m_axis_tready`` before it raises ``m_axis_tvalid``. The bench of the sign-off run of r20 measured 1.0 cycle per position on 8x8 varblocks and 12.0 cycles per position on 64x64 varblocks. The Interface document gives the beat formats (sections Input beats and Output beats), the grouping and the order of the output (Frames and groups, Varblocks), the errors, and the flow control (Flow control and shared resources).

Reference model
---------------

The reference model is ``model/dclf_model.py`` in the repository, and it is not one of the views. It needs Python 3 and its standard library only. It reads one case file and writes the output beats that the block sends for it:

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

Every flip-flop of the block is a rising-edge scan cell of the kit's SDFH family on ``clk``, and all 10,688 are on eight chains. In run r20, 10,286 are ``SDFHx1_ASAP7_75t_R``, and repair resized or swapped to LVT the other 402. The chains were stitched by placement and have no lockup latches. SDFH cells have only an inverted output (``QN``), so the data inverts at every stage, and a chain of odd length returns its input inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Length (run r20)
     - At ``scan_out``
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,336
     - upright
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,336
     - upright
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,336
     - upright
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,336
     - upright
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,336
     - upright
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,336
     - upright
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,336
     - upright
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,336
     - upright

To shift, ``scan_en`` is held at 1 and ``clk`` runs at 100 MHz. Every flip-flop's ``SE`` and the test enable of every one of the 137 clock gates (``ICGx1_ASAP7_75t_R``) come from ``scan_en`` through buffers only, so in shift every gate passes the clock and no other input takes part. Each SRAM enable is held low while ``scan_en`` is 1, so the macros keep their contents. A load or unload of every chain takes 1,336 shifts. For capture ``scan_en`` is 0, the clock gates follow their functional enables, and the capture edges are timed by the ``func`` mode at 1 ns. The macros are not on the chains and have no test mode of their own, so their read data are unknown to an ATPG tool that does not model them.

Note that both modes hold ``scan_en`` constant, so the sign-off run does not time a change of ``scan_en``. Its buffer tree reaches 10,688 ``SE`` pins, 137 clock gates and the nine SRAM enables across the block. ``make scan-enable-timing`` times a change of ``scan_en`` on the final database with its parasitics and the ``func`` constraints, without the case analysis on ``scan_en``, one corner in each session, with the change launched at the mean clock arrival like a port delay of 0. In run r20 the path from the pin to the farthest clock-gate test enable took 2,174.0 ps at SS and missed setup by 1,525.6 ps. The latest endpoint is an SRAM enable, ``ce_in`` of ``u_ring.g_bank[1].u_bank.u_macro``, which missed setup by 1,671.9 ps, a figure that rests on the macro's typical-only view (see Estimates). At FF every endpoint met hold, the nearest ``SE`` pin by 4.1 ps, so a change may reach the pin at the edge itself. A change of ``scan_en`` must reach the pin at least 2.7 ns before the next edge, so the cycle in which it changes must be at least 2.7 ns long, and a change between two cycles of 1 ns fails. In a 10 ns shift cycle the ``shift`` budget of 4 ns leaves 3.3 ns. The shift paths themselves are timed in the ``shift`` mode, and the least hold slack at FF (+4.2 ps, run r20) is on a chain link.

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

``scripts/scan_shift_sim.tcl`` reads the description and checks the netlist against it in Icarus. It shifts a random pattern into all eight chains with ``scan_en`` at 1 and the other inputs still, reads every cell's ``QN`` in 64 snapshots once the chains are full, and passes a chain only when every cell holds the bit that its position and ``si_inverted`` give and ``scan_out`` returns ``scan_in`` after ``length`` shifts with the given polarity. It also checks that every flip-flop of the netlist is on a chain and that each macro enable keeps its value. Given a netlist or database without a description, it first writes one from the same input. On the netlist of the final database of run r20, against the description written from that database, all eight chains, the flip-flop count and the macro enables passed (10 of 10 items). ``make fault-scan-description`` shows the check failing on a description with two cells swapped and one polarity turned.

Power
-----

The sign-off run of r20 computed the power at TT from the activity of its workload (35.8 us of the bench's ``workload`` test at 1000 MHz, 2,344 nJ).

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW, run r20)
   * - clock network
     - 3.38
   * - sequential cells
     - 2.94
   * - combinational cells
     - 3.73
   * - cells, the sum of the three rows above (internal 6.23, switching 3.78, leakage 0.03)
     - 10.05
   * - SRAM macros, Liberty power (about 2.83 each)
     - 25.43
   * - SRAM macros, the specification's stated power (2 mW for each 256x64 and 5 mW for each 256x256 macro)
     - 30.00
   * - total
     - 65.47

Leakage is 1.19 mW in all, of which 1.16 mW is the macros'. The specification's stated macro power is added to the macros' own Liberty power, so the total and the drop below are pessimistic by up to the 25.43 mW of Liberty power.

The static IR drop of run r20 was 2.69 mV (0.38%) on ``VDD`` and 2.83 mV (0.40%) on ``VSS``, both worst at ``u_rows.g_macro[0].u_row.u_macro`` near the south-west corner, against the specification's 3% of 0.7 V (21 mV) on each rail. The analysis took the supplies as ideal at all 16 ``VDD`` and 17 ``VSS`` M9 straps, so the drop of the chip's grid to those straps adds to these figures and must fit, with them, in whatever the chip allows for both levels.

Estimates
---------

The SRAM macros have typical-only timing and power views, so the figures that rest on them are estimates:

- setup and hold slack on every path that starts or ends at a macro, at SS and FF, which timing derates by 10% for that reason (the least hold slack at SS on a path from a macro in run r20 is +1.8 ps, among the worst path of each endpoint, from ``rd_out[65]`` of ``u_ring.g_bank[2].u_bank.u_macro`` to its bank's ``side_data[65]_reg``, and this is the least hold slack of the block at any corner)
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
   * - timing models, late and early
     - ``dclf_slow_max.lib``, ``dclf_slow_min.lib``
     - SS, ``func`` mode
   * - timing models, late and early
     - ``dclf_fast_max.lib``, ``dclf_fast_min.lib``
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

``dclf.lef`` holds one macro ``dclf`` of class ``BLOCK``, 181.872 by 237.6 um with its origin at (0, 0). ``scripts/views_abstract.tcl`` writes it from the final database. The abstract is written from the database rather than by OpenROAD's abstract writer, because that writer left a strip along the north edge open and drew its obstructions over the signal pins.

It has 283 pins, the 281 signal pins of the table under Pins, each with the shape that the final database gives it, and ``VDD`` and ``VSS`` as their M9 straps with USE POWER and GROUND. ``clk`` has USE CLOCK and every other signal pin USE SIGNAL.

The obstructions cover the whole outline, from (0, 0) to (181.872, 237.6), on M1 to M9, on V1 to V8 and on the implant layers of the cells in use (``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``, ``SLVTN``, ``SLVTP``). Each signal pin is cut out of the obstruction of its own layer only, by a notch that is the pin shape grown by 0.072 um on its three inner sides. The other layers stay covered over the pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pins
     - Pin shape (um)
     - Notch (um)
   * - M4
     - west and east
     - 0.096 deep, 0.024 wide
     - 0.168 deep, 0.168 wide
   * - M5
     - south
     - 0.024 wide, 0.096 deep
     - 0.168 wide, 0.168 deep

The notch is 0.072 um and not the minimum spacing of 0.024 um, because the kit's spacing table asks 0.072 um between a wide shape and any other metal on M4 and M5, and a router spaces its wires from an obstruction as from metal as wide as the obstruction. With the minimum spacing, the wire that enters a pin would be too close to the sides of its own notch. The notch is narrower than the pin pitch (0.288 um on the south edge, 0.720 um on the west and east edges), so no two notches meet.

A notch exposes only metal of the pin's own net. Where metal of another net lies inside a notch, ``scripts/views_abstract.tcl`` writes that metal as further obstructions inside the notch, so the abstract shows every metal of another net. In run r20 this is an M4 wire of the tie cell's net, the constant outputs' net, in the notch of ``m_axis_tdata[124]``.

``make check-views-abstract`` holds the abstract to the final database and the floorplan settings.

.. list-table::
   :header-rows: 1

   * - Item
     - Holds
   * - ``abstract_size``
     - the size equals the frozen die
   * - ``abstract_pins``
     - every signal pin lies on the side, layer and place of the floorplan
   * - ``abstract_supplies``
     - ``VDD`` (16 shapes) and ``VSS`` (17 shapes) lie on the M9 straps with USE POWER and GROUND
   * - ``abstract_obstructions``
     - the obstructions cover the core on M1 to M7 and all 76 straps of the M8 and M9 mesh
   * - ``abstract_clock``
     - every port on a clock net of the final database (``clk``) has USE CLOCK
   * - ``abstract_edges``
     - the obstructions reach the west, east, south and north edges on M1 to M9, open only in the pin notches
   * - ``abstract_cuts``
     - no obstruction lies within 0.072 um of a signal pin on the pin's layer, except over metal of another net
   * - ``abstract_exposed``
     - every open part of a layer lies in a pin notch and holds block metal of that pin's net only
   * - ``abstract_metal``
     - every pin shape of the abstract equals a pin shape of ``final.gds`` and is drawn metal there, and the GDS has no pin shape that the abstract lacks

All eleven items passed on the abstract written from the final database of run r20, with 285 open parts checked against 1,437,814 wire and strap shapes. The fault targets show each item failing on a damaged copy of the abstract.

Pin metal in the layout
-----------------------

The kit's stream-out writes a DEF pin only on its layer's pin datatype (251) with its label (datatype 2). The block's wire ends inside the pin, so without more the pin's outer part, out to the outline, would be absent from mask data, which reads only the drawn datatype (0), and a top wire that ends there would be open. The finish stage therefore copies every pin shape of the block to the drawn datatype of its layer, with the layer numbers taken from the kit's layer map at run time, so that ``final.gds`` holds each pin both as drawn metal and as a pin shape with its label. The stage stops unless every pin of the final DEF is drawn over its whole shape and, on a net with a load, joined to that net's own wire on the pin's layer.

.. list-table::
   :header-rows: 1

   * - Pins
     - Drawn (datatype 0) and pin shape (251)
     - Shape
   * - signal pins, west and east
     - M4, 40/0 and 40/251
     - 0.096 by 0.024 um, from the outline
   * - signal pins, south
     - M5, 50/0 and 50/251
     - 0.024 by 0.096 um, from the outline
   * - ``VDD`` and ``VSS``
     - M9, 90/0 and 90/251
     - equal to the straps

The finish stage of run r20 drew 262 pin shapes on M4, 19 on M5 and 33 on M9. Of the 281 signal pins, 272 are joined to their nets' wires. The other nine are the reserved inputs ``s_axis_tdata[123:115]``, whose nets have no load and no wire in the block. In run r16 the drawn pin metal added no marker of the kit's deck in the block's band of the trial (see Keep-out and trial integration).

Keep-out and trial integration
------------------------------

``make trial-top`` builds a small top in OpenROAD from the views folder and the kit alone, and never rebuilds a flow stage. The top places ``dclf`` at (8.208, 8.640) um in orientation N, on the row grid and on the M4 and M5 tracks. Every signal pin of the block, ``clk`` among them, connects through one ``BUFx2_ASAP7_75t_R`` to a top pin facing it on the same edge and layer, and each buffer is placed against the keep-out beside its pin. The rows around the block are filled with taps, endcaps and fillers up to the keep-out. Both passes of the router run on M2 to M7, and the block's own GDS is then merged into the top's layout with the kit's stream-out and checked with the kit's KLayout deck.

The DRC runs on a frame of the merged layout, which is the whole top and a band of the block 5 um deep inside each edge, in 40 tiles of 25 um. Each tile is also checked with the block band alone and with the top alone, and a marker counts against the trial only if it appears in the merged tile and in neither part. The kit's cells give thousands of markers of their own with this deck, and the cut edges of the tiles give more, so an absolute count would measure the kit rather than the integration. The deck reads only the drawn datatype of each metal layer, as mask data does, and the trial gives it the merged layout as it stands.

A connection check then extracts the merged layout's drawn metal and vias (M1 to M9, V1 to V8) in a ring from 5 um inside the outline to 10 um outside it, and probes each of the 281 top nets on its routed shape nearest to its pin. The net must be the one that holds the block's own wire behind the pin, on the pin's layer beyond the pin shape. The nine reserved inputs ``s_axis_tdata[123:115]`` have no wire in the block, so each of them must reach the drawn metal of its pin instead.

.. list-table::
   :header-rows: 1

   * - Figure (run r20, trial at a keep-out of 0)
     - Value
   * - top die
     - 198.288 x 254.880 um
   * - top instances
     - 250,981, buffers, taps, endcaps and fillers
   * - router markers after detailed routing
     - 0
   * - top wire, vias, nets
     - 2,272 um, 1,768 vias, 562 nets
   * - top wires, vias or cells inside the outline, beyond the 281 pin shapes
     - none
   * - DRC markers, merged frame, block band alone, top alone
     - 20,869, 15,335, 5,640
   * - DRC markers in the merged frame and in neither part
     - 0
   * - top nets joined to the block on the drawn metal and vias
     - 281 of 281: 272 to the block's wire behind their pin, 9 to the drawn metal of their pin

The connection check probes the block's wire on its part inside the extracted ring, 5 um deep, since a long wire behind a pin (10.4 and 14.2 um on ``m_axis_tdata[1]`` and ``m_axis_tdata[2]`` in run r20) has its middle beyond the ring.

The next two comparisons are run r16's and were not run again for release 2.1. The block's band alone gave 15,570 markers without the drawn pin metal and 15,482 with it, 0 new (88 fewer, 86 ``M4.W.5`` and 2 ``M4.S.5`` on the short wire ends inside the pins), as ``scripts/trial_pin_metal.sh`` compares them on the trial's layout of run r16. On release 2.0's GDS the DRC finds 2 new markers in the merged frame (M4.S.5 2) and the connection check finds 281 of 281 pins open. The two ``M4.S.5`` markers lie where the top wire of ``m_axis_tdata[9]`` ends on the outer part of the pin, beside the block's own wire of that net on the next track, which runs to 15 nm from the outline.

The smallest keep-out is therefore 0 um on every edge, so top cells can abut the outline, and top wires only need the spacing from the outline that the router keeps from the abstract's obstructions. No smaller keep-out exists for the abstract, since the obstructions cover M1 from edge to edge. The DRC detects a top wire drawn inside the outline next to block metal (see the fault target of ``trial_drc``).

The trial was run with six threads and took 1,163 s, of which 1,027 s was the DRC. The top's supply rails were not connected to the block's M9 straps, so the trial checks placement, routing, spacing at the outline and connection on the drawn layers, not the chip's grid.

Known limitations
-----------------

- Release 2.1 is commit 8292f7b, signed off by run r20: one ``make signoff`` from a fresh clone of that commit with an empty build folder gave SIGNOFF PASS, and the views' checks and the own checks passed. The limitations below stay open.
- The figures listed under Estimates rest on typical-only SRAM models.
- The SRAM macros have no memory test of their own and are not on the scan chains.
- A change of ``scan_en`` is timed in neither mode. It must reach the pin about 2.7 ns before the next edge (see Scan).
- The power and IR drop come from one workload at TT.
- Only orientation N was built and checked, and the trial top places the block in N only. The trial top does not connect the block's supply straps. The sign-off ``drc`` check of run r20 drew 92 of the block's 456 windows.
