r17: clean make signoff and release 2.0.1 (signal pins as drawn metal)
=======================================================================

Release 2.0.1 corrects the hand-off GDS of release 2.0 and changes no function, target or constraint. Run r16 was its development run on release 2.0's database, and this run is the one clean ``make signoff`` of the release commit.

The defect
----------

The finish stage streams the final DEF with the kit's layer map, which writes each DEF pin only on its layer's pin datatype (251) with a label (datatype 2). The block's routed wire ends inside the pin, so the pin's outer part, out to the outline, existed only on datatype 251. Mask data and the kit's deck read only the drawn datatype (0), so a top wire that ends on the outer part of a pin is open in the merged mask layers. All 281 signal pins were exposed. Release 2.0's trial did not show it, because its DRC copied pin shapes to the drawn datatype before the deck ran, and it checked spacing only.

The fix
-------

The finish stage now streams to an intermediate file and ``scripts/pin_metal.py`` copies every pin shape of the block to the drawn datatype of its layer, with the layer numbers read from the kit's KLayout technology at run time. ``scripts/check_pin_metal.py`` then reads the final DEF with net names and stops the stage unless every DEF pin is drawn over its whole shape and, on a net with a load, its drawn metal reaches into that net's own wire beyond the pin. The same script holds the abstract's pin shapes equal to the GDS's drawn pin metal (``abstract_metal``, part of ``make check-views-abstract``). The trial's DRC reads the merged layout as it stands, and ``scripts/trial_connect.py`` extracts the merged layout's drawn metal and vias around the outline and follows each top net to the block's wire behind its pin.

The route was not changed. On the trial's block band, 5 um deep inside each edge in 40 tiles, the kit's deck gave no new marker with the drawn pin metal (``scripts/trial_pin_metal.sh`` on run r16's trial):

::

   block band: 15570 markers before, 15482 after, 0 new (none), 88 gone (M4.W.5 86, M4.S.5 2)

Before and after, in the checks' own lines:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0's GDS (run r15)
     - With the drawn pin metal (run r16)
   * - finish stage, ``pin_metal``
     - ``FAIL pin_metal: m_axis_tdata[100] on M4 at (181.776, 124.320) is not drawn over its whole shape; ... and 308 more`` (314 of 314 pin shapes)
     - ``PASS pin_metal: 272 signal pins of the DEF drawn in the GDS and joined to their nets' wires, 9 pins of nets without a load drawn (s_axis_tdata[115], ..., s_axis_tdata[123]), 33 supply pin shapes drawn``
   * - abstract, ``abstract_metal``
     - ``FAIL abstract_metal: clk on M5 at (51.840, 0.000) is not drawn metal in the GDS; ...``
     - ``PASS abstract_metal: 314 pin shapes of the abstract equal the GDS's pin shapes and are drawn metal (M4 262, M5 19, M9 33)``
   * - trial DRC on the drawn layers
     - ``FAIL trial_drc: 2 new markers in the merged frame (21106 merged, 15570 block only, 5640 top only), 40 tiles of 25 um, block cut 5 um inside its outline, 2870 s: M4.S.5 2``
     - ``PASS trial_drc: 0 new markers in the merged frame (21016 merged, 15482 block only, 5640 top only), 40 tiles of 25 um, block cut 5 um inside its outline, 2065 s``
   * - trial connection
     - ``FAIL trial_connect: 281 of 281 pins: 9 pins not drawn metal in the block (...); 272 top nets that do not reach the block's wire behind their pin (...)``
     - ``PASS trial_connect: 281 of 281 top nets joined to the block on the drawn metal and vias: 272 to the block's wire behind their pin, 9 to the drawn metal of a pin that has no further wire in the block, 95 s``

The release 2.0 column's check lines come from release 2.0's own final GDS for the first two rows, and from run r16's merged trial layout with every drawn pin copy taken off again (``tests/faults/pin_metal_strip.py``, as release 2.0's stream wrote it) for the last two. The two ``M4.S.5`` markers lie where the top wire of ``m_axis_tdata[9]`` ends on the outer part of its pin, beside the block's own wire of that net on the next track, which runs to 15 nm from the outline. They are the markers that run r14's trial gave.

The nine reserved inputs ``s_axis_tdata[123:115]`` have no load in the block and so no wire behind their pins. Both checks hold them to drawn metal over the whole pin and count them apart.

Run r16, development
--------------------

In the main checkout, on a copy of run r15's build: ``make flow-finish THREADS=8`` reran only the finish stage (225 s) and the final clock report (101 s). The final database, DEF and netlist and the clock report are byte for byte those of r15, and the SPEF differs only in its date. ``make views check-views THREADS=4`` (38 min 41 s) passed every check, ``abstract_metal`` among them. ``make fault-pin-metal``, ``fault-views-abstract-metal``, ``fault-trial-connect``, ``fault-trial-drc`` and ``fault-trial-outline`` each failed their check on the damaged copy and passed on the clean one. ``make trial-top THREADS=4`` took 2,248 s, of which 2,065 s was the DRC. ``scripts/trial_pin_metal.sh build/dclf 3`` first stopped at its last step on a marker with a blank rule name, which ``scripts/compare_markers.py`` could not parse; the parser was corrected and that step was run again on the same listings.

The testbench
-------------

The testbench is no longer locked. Its ``resets`` run adds 24 resets that each start while a beat is refused, with ``m_axis_tready`` held low, toggling or random through the reset, half of them minimum resets, all under the reset section's edge checks at every edge and with the stream compared after each. The run fails unless all 24 start with a beat refused. The stall copies' reset mutant is not caught by it: it keeps one stall copy high for one cycle between reset edges 2 and 3, every control register's clock gate is enabled by the reset too, and the only change at the ports is ``m_axis_tdata`` while ``m_axis_tvalid`` is low after the reset, which the specification leaves undefined. A comparison of the design against the mutant on the same stimulus (outside the project) showed no other difference at the ports. The mutant stays listed in the README.

The clean run
-------------

A fresh clone of commit e3f9eb5, beside the locked limits, with ``build/`` a link to a new empty folder, started ``make signoff THREADS=8`` at 22:31:35 and stayed at that commit for the whole run. The run ended in one launch with exit status 0 at 03:31:15: 17,980 s (4 h 59 min 40 s).

::

   synth 81 s, floorplan 14 s, scan 11 s, pdn 118 s, global_place 380 s, place 257 s, image 3 s
   clock_tree 338 s, cts 588 s, cts_clock 87 s
   route 11444 s
   eco 170 s, eco_hold 92 s, finish 298 s, final_clock 148 s

The stages from synthesis to the final clock report took 14,029 s (3 h 53 min 49 s; run r15, 3 h 15 min 43 s). The route stage took 11,444 s against 9,308 s in r15, with the same violation counts at every step of the detailed router, because ``.ci/run``, a trial DRC and a sign-off ``drc`` and ``lvs`` run of r16 shared the machine with it for about an hour and a half. Every stage repeated r15: the synthesized netlist, the placed, routed and ECO databases, the final database, DEF and netlist and the clock report are byte for byte those of r15, the SPEF differs only in its date, and the final GDS holds the same shapes as run r16's (KLayout's layout comparison).

Sign-off
--------

``signoff run signoff/dclf.toml --out build/signoff/dclf -j 6`` from 02:25 to 03:13 (``runs/reports/r17_signoff.txt``): SIGNOFF PASS, 29 passed, not applicable ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``, in about 2,870 s, with the views, their checks and the release run beside it. Among them ``lock`` 2 of 2, ``bench`` 14 of 14, ``gatesim`` 22 of 22, ``coverage`` 3 of 3, ``mutants`` 2 of 2 (29 of 30 and 20 of 20, the survivor being the stall copies' reset term), ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``slack`` 36 of 36, ``clocks`` 10 of 10, ``electrical`` 13 of 13, ``power`` 3 of 3, ``ir`` 2 of 2, ``drc`` 3 of 3 (on the GDS with the drawn pin metal, 79,338 markers in the 19 rules that stock blocks break too, as in r15), ``lvs`` 7 of 7, ``routing`` 6 of 6, and ``record`` 17 of 17 against the figures of run r14, which were not renewed.

``signoff run signoff/dclf.toml --release --out build/signoff/release -j 3`` in the same clone at commit e3f9eb5, started at 02:25:37 once the final clock report was written, beside the sign-off run, the views and the trial. When this record was written (03:40), 25 of its checks had passed and none had failed (``lock``, ``bench``, ``gatesim`` 22 of 22, ``slack``, ``clocks``, ``lvs``, ``routing`` and ``ir`` among them, ``runs/reports/r17_release.txt``), and ``drc`` and ``mutants`` were still running at three jobs. Its verdict is not part of this record, so release 2.0.1's ``--release`` result is still open.

Views and trial
---------------

``make views`` and ``make check-views`` beside the sign-off run: every view built and every check passed (SDC 6 of 6, Liberty 8 of 8, abstract 10 of 10 and ``abstract_metal``). The abstract, timing models, SDC files, scan description and netlist are byte for byte those of r15. ``make fault-pin-metal`` and ``make fault-views-abstract-metal`` on this run's build and views: each bad input failed its check as written, and each check passed on the clean copy.

``make trial-top THREADS=6`` on this run's views in the clean clone, from 02:57 beside the end of the sign-off run, the release run and the own checks: the top built and routed with 0 router markers (2,272 um of wire, 1,768 vias, 562 nets), no top wire, via or cell inside the outline at a keep-out of 0, 0 new DRC markers in the merged frame on the drawn layers alone (21,016 merged, 15,482 block only, 5,640 top only, in 40 tiles of 25 um), and 281 of 281 top nets joined to the block (272 to the block's wire behind their pin, 9 to the drawn metal of a reserved input's pin), in 1,913 s, of which 1,675 s was the DRC (``runs/reports/r17_trial.txt``). ``make fault-trial-connect fault-trial-drc fault-trial-outline THREADS=2`` on the trial: release 2.0's pins in the merged layout left 281 of 281 pins open, a top wire inside the outline beside block metal gave 2 new ``M4.S.1`` markers, and a supply shape inside the outline failed the outline and route checks, each after the clean copy had passed.

Figures
-------

The final database is r15's, so every figure of release 2.0 stands for release 2.0.1 (``runs/r15_release.rst``, Figures): setup +8.9 ps at SS in ``func`` (+5.54 ns in ``shift``), hold +0.9 ps at FF, loop slack +21.7 ps (lane 2's head), SLVT 782 of 72,779 cells (1.1%), hold buffers 4,176 (297.4 um2, 2.83% of cell area), cell area 10,516.1 um2, cell and clock power 9.97 mW at TT (clock network 3.37, sequential 2.94, combinational 3.65), static IR drop 2.69 mV on VDD and 2.83 mV on VSS (0.40%), clock skew at SS 95.7 ps, port offset 32.2 ps at SS, SRAM lead 60.7 ps least at FF and 257.9 ps most at SS, eight chains of 1,336. The own checks on the final database passed: floorplan and scan 11 of 11, final 7 of 7 (``runs/reports/r17_check_final.txt``), shift simulation 10 of 10, four-state 2 of 2 on the RTL and 2 of 2 on the synthesized netlist, and the loop slack read +21.7 ps. ``scripts/integration_figures.py`` on this run's build, sign-off folder, views log and trial found the notes' figures as the notes give them (``runs/reports/r17_figures.txt``), except the two that come from run r16's trial, which this run's build does not hold.

Not run or not met
------------------

- The route was not run again, since the drawn pin metal gave the block no new marker, so the flow's hold target was not raised to cover the 2.7 ps between the flow's hold figure and sign-off's. Hold stays at +0.9 ps in sign-off.
- The views' bad inputs of the checks that did not change (hand-off SDC, timing models, the abstract's other items) were not run again on this run's views, whose abstract, timing models, SDC files and scan description are byte for byte r15's, where they failed as written. ``make fault-views-abstract-metal`` and ``make fault-pin-metal`` were run on this run's build.
- The stall copies' reset mutant survives (see The testbench).
- The sign-off run's ``drc`` draws a sample of the block's windows, as in every release.
- ``scripts/check_pin_metal.py`` and ``scripts/trial_connect.py`` share the reading of a DEF with net names, and ``scripts/pin_metal.py`` and ``scripts/trial_connect.py`` the reading of the kit's layer map. They were left apart because the finish stage reads the first of each pair.
