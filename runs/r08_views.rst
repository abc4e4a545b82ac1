r08: hand-off views of release 1.0.1
====================================

Release 1.0 handed over timing models that a top could not close with. ``write_timing_model`` leaves the derates out and writes one late clock-to-output table, so the models were up to 25.0 ps optimistic on output hold at SS and, once a top derated them, up to 38.9 ps optimistic on inputs. ``VDD`` and ``VSS`` were plain input pins. The abstract left a strip of 0.877 um open along the north edge, covered the M4 and M5 pins with its obstructions and gave ``clk`` USE SIGNAL. This run builds the new views from run r07's database, which is unchanged, and runs their checks, every bad input of those checks and a trial integration.

Changes
-------

``scripts/views_model.tcl`` writes a late (``max``) and an early (``min``) model at each corner from flat timing of the final database with sign-off's derates. It sweeps the clock slew, the data pins' slew and the output load on ideal ramps and reads every port's slack for each edge. Two hazards of OpenSTA showed up on the way. The first port slacks of a session ignored the case analysis on ``scan_en`` (a setup slack of -1,018 ps on that port at the first point only), so one round is read and dropped. A ``set_load`` on an output port dropped the SPEF network of its net, so the loads below 10 fF read the same delays as 10 fF. The writer reads the SPEF again after each load, which costs about 50 s a load.

Without a guard the models came within 1.5 ps of flat timing on either side, optimistic by up to 1.05 ps on input hold and 0.26 ps on output hold. Every arc is therefore moved 2 ps toward pessimism. These unguarded figures come from a trial of the writer with the guard at 0 on a copy of r07's database, which is not part of this run. A second trial of the check without the rule that takes the ``dclf`` instance out of the top's derates left the outputs up to 43.1 ps pessimistic at SS, so that rule is part of how the notes tell a top to read the models.

``scripts/views_abstract.tcl`` writes the abstract from the database. Its obstructions cover the whole outline on M1 to M9, V1 to V8 and the implant layers, and each signal pin is cut out of its own layer by a notch 0.072 um wider than the pin on its three inner sides. ``make trial-top`` places the abstract in a small top, routes every pin and runs the kit's DRC deck on the merged layout.

The run
-------

The run was started at 04:15:02 from a fresh clone of commit 5b6e9eb, with ``build/`` a copy of run r07's build folder (``cp -a``, so that the content stamps kept every stage) from which the views and their checks were removed. No flow stage ran again. ``make views`` (4 threads, two jobs) took 14 min 13 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make views``
     - 14 min 13 s
     - passed
   * - ``make check-views``
     - 19 min 32 s
     - SDC 6 of 6 (largest difference 0.40 ps), Liberty 8 of 8 (at most 3.5 ps pessimistic, never optimistic), abstract 10 of 10
   * - ``make fault-views``
     - 15 min 29 s
     - each of the seven bad inputs failed its item as expected
   * - ``make trial-top``
     - 31 min 40 s
     - 0 router markers, no top shape inside the outline, 0 new DRC markers
   * - ``make fault-trial-outline fault-trial-drc``
     - 6 min 0 s
     - both failed as expected
   * - own checks on the final database
     - 11 min 3 s
     - floorplan 11 of 11, final 5 of 5, scan shift 10 of 10, four-state 2 of 2 on each run
   * - ``make worst-paths``
     - 5 min 23 s
     - setup +26.2 ps at SS in ``func``, +5,462.0 ps in ``shift``, hold +7.2 ps at FF

Every model written in this run is byte for byte the one of the trial on the copy. ``scripts/integration_figures.py`` found every one of the 151 figures that the integration notes quote in this run's files, with the same values (``runs/reports/r08_figures.txt``). The run ended at 05:06:59, 51 min 57 s after its start.

Timing models against flat timing
---------------------------------

``make check-views-liberty`` read both models of each corner into the wrapper as the integration notes tell a top to, and compared them with flat timing of ``final.v`` and ``final.spef`` under ``dclf_func.sdc`` (``check_views_liberty.tcl``, model less flat, negative is pessimistic):

::

   PASS liberty_slow: 500 port slacks between 0 and 20.0 ps below flat timing with sign-off's derates, insertion 472.5708 late and 409.5576 early,
     model less flat: output setup -2.3 to -2.3 ps, output hold -1.8 to -1.8 ps, input setup -3.5 to -2.0 ps, input hold -2.3 to -0.9 ps, largest pessimism 3.5 ps
   PASS liberty_fast: 500 port slacks between 0 and 20.0 ps below flat timing with sign-off's derates, insertion 284.9940 late and 248.8924 early,
     model less flat: output setup -2.4 to -2.4 ps, output hold -1.7 to -1.7 ps, input setup -3.5 to -1.7 ps, input hold -2.3 to -1.0 ps, largest pessimism 3.5 ps

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run r07's views)
     - Release 1.0.1 (this run)
   * - output hold, model less flat, SS
     - +10.8 to +25.0 ps (optimistic, nominal model, late table)
     - -1.8 ps
   * - inputs with the top's derate, model less flat, SS
     - up to +38.9 ps (optimistic)
     - -3.5 to -0.9 ps
   * - largest pessimism, SS and FF
     - not bounded
     - 3.5 and 3.5 ps
   * - ``VDD`` and ``VSS`` in the models
     - plain input pins
     - ``pg_pin`` groups with ``voltage_map``

Abstract and trial
------------------

::

   PASS abstract_clock: clk USE CLOCK
   PASS abstract_edges: M1 to M9 reach the west, east, south and north edges, open only at the pin cuts
   PASS abstract_cuts: 281 pin shapes with no obstruction within their cut (M4 0.072 um, M5 0.072 um) but over other nets' metal in 1 of them
   PASS abstract_exposed: 285 open parts on M1 to M9 and V1 to V8, each in a pin cut, hold only the pin's own net among 1398380 wire and strap shapes and every cell
   PASS trial_route: 0 markers in route_drc.rpt, 2272 um of wire and 1768 vias on 562 nets
   PASS trial_outline: no top wire, via or cell inside the outline, 281 wire shapes end on the 281 pin shapes, nearest top cell 0.000 um from the outline (keep-out 0.000 by 0.000 um)
   PASS trial_drc: 0 new markers in the merged frame (20795 merged, 15261 block only, 5640 top only), 40 tiles of 25 um, block cut 5 um inside its outline, 1780 s

The one pin notch over another net's metal is that of ``m_axis_tdata[124]``, where the tie-low net's M4 wire stays under an obstruction. The trial top is 198.288 x 254.880 um with the block at (8.208, 8.640) um and one buffer a pin against the outline. The DRC counts a marker against the trial only when it appears in a merged tile and in neither the block band nor the top alone, because the kit's own cells give thousands of markers with this deck.

Bad inputs
----------

Each view check was run on a damaged copy of a view that this run built, and each failed on the damaged item (``make fault-views`` and the trial faults):

::

   FAIL sdc_func_slow: 1 figures beyond 2.0 ps: setup:s_axis_tvalid 62.10 against 161.97 ps
   FAIL liberty_slow: 1 of 500 port slacks outside 0 to 20.0 ps below flat timing with sign-off's derates: m_axis_tvalid hold: model 148.636, flat 145.448 ps, optimistic by 3.188 ps
   FAIL abstract_pins: 2 problems: s_axis_tvalid on the east edge, plan west; ...
   FAIL abstract_clock: clk is USE SIGNAL
   FAIL abstract_edges: M6 leaves 0.877 um of the west edge open; M6 leaves 0.877 um of the east edge open; M6 leaves 181.872 um of the north edge open
   FAIL abstract_cuts: 1 pins: s_axis_tvalid on M4: 0.00288 um2 of obstruction within 0.072 um
   FAIL abstract_exposed: 112 problems: M2 of VDD at 1.080 119.061 open in a hole; ...
   FAIL trial_route: 1 markers in route_drc.rpt, 2272 um of wire and 1768 vias on 562 nets
   FAIL trial_outline: 1 problems: VSS special shape at 6.208 127.44
   FAIL trial_drc: 2 new markers in the merged frame (1651 merged, 1478 block only, 189 top only), 1 tiles of 25 um, block cut 5 um inside its outline, 174 s: M4.S.1 2

The Liberty fault moves the early clock-to-output arc of ``m_axis_tvalid`` in ``dclf_slow_min.lib`` 5 ps toward optimism, and the check sees 3.2 ps of it, since the 2 ps guard takes the rest.

Not run or not checked
----------------------

- The models were compared with flat timing only at the hand-off SDC's port conditions. Their tables away from those conditions were not compared.
- The trial top does not connect the block's supply straps, and it places the block in orientation N only.
- The DRC of the trial matches markers by their exact geometry, so a marker of the integration that repeats one of the block or top alone would go unseen, and markers that vanish in the merged tiles are not counted.
- The sign-off command was not run on this database again, since the design is unchanged from run r07.
