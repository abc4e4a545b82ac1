r10: clean make signoff and release 1.1
=======================================

Release 1.0.1 (run r07's database) spent 726.2 um2 (6.75% of the cell area) on 7,115 hold buffers and 3.12 mW on the clock network. Development run r09 (``runs/r09_development.rst``) found where both went and carried a changed flow from r07's placement to a final database, with four slew violations left. The route stage then gained its electrical rounds after the last legalization, and the clock tree stage the removal of tree buffers that drive nothing. This run is one ``make signoff`` of the release commit from a clean checkout, and its database is that of release 1.1.

The clean run
-------------

The run was started at 11:49:18 from a fresh clone of commit bcd45ce, with ``build/`` a link to a new empty folder, as ``make signoff THREADS=8``, and ran to its end in one launch, which ended with exit status 0 at 15:52:31 (4 h 3 min 13 s). The checkout stood beside the locked limits, so the sign-off run's ``lock`` check compared them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan, scan, power grid
     - 106, 13, 9, 141
   * - global placement, placement
     - 355, 190
   * - clock tree, timing repair after the tree, clock report
     - 377, 443, 88
   * - route
     - 9,640
   * - first and second ECO round, finish, final clock report
     - 123, 65, 181, 87

The stages took 3 h 17 min from synthesis to the finished database (r07: 4 h 10 min). The clock tree stage removed one tree buffer that drove nothing.

Tree stage
~~~~~~~~~~

The reorder of the scan chains on the built tree (``runs/reports/r10_stages.txt``):

::

                                  location  reordered
   links                             10667      10667
   links across leaf nets             7044       1979
   links over 4.0 ps of skew          5209       1171
   link length (um)                  22085      25755
   2 link buffers removed

   hold buffers     1832
   hold area        153.1 um2 of 10219.5 um2 (1.50%)
   hold resized     1363 of 1830

These are within a few links of r09's tree stage, which started from r07's placement.

Route stage
~~~~~~~~~~~

Timing repair found 419 endpoints under the 10 ps setup margin and hold repair 2,678 under 16 ps (r07: 468 and 4,142). The resizing changed 3,132 of 4,298 hold buffers, and the second repair added 12. Eleven clock-gate pins got a feed. After the last legalization the global route's estimate read 13 electrical violations; the first electrical round mended 15 nets with 26 buffers, and the second round found none. The global route then read +9.66 ps of setup and +4.65 ps of hold with no overflow (r07: +7.81 and +15.43 ps). Between the second hold repair, which left +16.0 ps on the estimate, and the slack report, the clock-gate feeds, the electrical round, its legalization and the incremental global route took the hold estimate down to +4.65 ps; how much each step cost was not measured. Detailed routing ended with 0 markers after 1 h 48 min (29.8 GB at peak), and the route stage took 2 h 41 min in all (r07: 3 h 24 min). The wire came to 413,707 um, 0.4% over r07's 411,998 um, with 688,932 vias.

ECO rounds
~~~~~~~~~~

The first ECO round read, on extraction:

::

   before  setup     26.3 ps  hold      3.3 ps  electrical 0  gate clock slew 25.7 ps at u_smoothing.u_rows.u_north_gate.u_icg/CLK
   nothing to repair

The second round found no pin over its slew limit and made no swap (``runs/reports/r10_eco_hold.txt``). No cell was added after routing, so the post-route reroute was avoided, and r09's four slew violations did not recur.

Sign-off run
~~~~~~~~~~~~

The sign-off run of ``make signoff`` ran from 15:06:29 to 15:33:51 (27 min 22 s) and gave:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1377 s
   PASS  drc          3 of 3 items passed, 1641 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dclf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared the run with the figures of r09's final database (``runs/signoff.csv``).

The views and their checks ran beside it (``make views`` from 15:06 to 15:29, ``make check-views`` to 15:44) and passed every view check: the hand-off SDC 6 of 6, within 0.68 ps of the project's constraints at SS and FF in both modes; the timing models 8 of 8, at every timed port between 1.7 and 2.5 ps below derated flat timing at SS and FF and never above it; and the abstract 10 of 10, with 285 open parts checked against 1,385,811 wire and strap shapes.

The project's own checks then ran on the final database, from 15:44 to 15:52: the floorplan and scan check 11 of 11 (chains of 1,334 and 1,335 flops, all 10,675), the final check 6 of 6 (SLVT 0%, hold buffers 3.08%, no hold buffer without a load, SRAM lead 74.0 ps, worst clock pin 37.0 ps at a macro), the shift simulation 10 of 10 through the eight reordered chains against the scan description written from the same database, and both four-state runs 2 of 2 each.

Release run
-----------

``signoff run signoff/dclf.toml --release`` ran on the same database from the same clone, beside the locked limits, at 4 jobs with an output folder of its own, from 15:07:41, beside the sign-off run of ``make signoff`` and the views. It ended at 15:56:30 (48 min 50 s) with (``runs/reports/r10_release.txt``):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2685 s
   PASS  drc          3 of 3 items passed, 2918 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dclf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the sign-off run of ``make signoff``. Release 1.1 is this database, built from commit bcd45ce.

Figures against release 1.0
---------------------------

Sign-off figures come from the whole sign-off run of ``make signoff``, the hold buffers, SRAM lead and clock pins from the final check, and the skew and port offset from the flow's final clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r07 (release 1.0)
     - Run r10 (release 1.1)
     - Aim of release 1.1
   * - hold buffers (final check)
     - 7,115, 726.2 um2, 6.75%
     - 4,352, 315.7 um2, 3.08%
     - at most 3.5%
   * - cell area (sign-off ``placement``)
     - 10,760 um2
     - 10,243.7 um2 (-4.8%)
     - at most 10,437 um2
   * - cell and clock power at TT on the workload (sign-off ``power``)
     - 8.27 mW (clock 3.12, sequential 2.33, combinational 2.82)
     - 7.85 mW (clock 2.71, sequential 2.33, combinational 2.81), -5.0%
     - at most 8.02 mW
   * - total power on the workload
     - 58.85 mW
     - 58.43 mW
     - reported
   * - setup at SS, ``func``, extracted (sign-off ``slack``)
     - +26.2 ps
     - +26.3 ps
     - at least 0
   * - hold at FF, both modes, extracted (sign-off ``slack``)
     - +7.2 ps
     - +7.0 ps
     - at least 0
   * - register clock skew at SS (flow's clock report)
     - 108.6 ps
     - 116.6 ps
     - reported
   * - port offset at SS (flow's clock report)
     - 49.0 ps
     - 58.6 ps
     - at most 62.5 ps
   * - SRAM clock lead at FF (final check)
     - 73.5 ps
     - 74.0 ps (``u_smoothing.u_rows.g_macro[2]``)
     - 60 to 110 ps
   * - worst clock pin at TT (final check)
     - 38.3 ps at a macro, 21.1 ps at a clock gate
     - 37.0 ps at a macro, 25.7 ps at a clock gate, 32.9 ps at a register
     - at most 60 ps
   * - static IR drop (sign-off ``ir``)
     - 2.52 mV (0.36%)
     - 2.51 mV (0.36%)
     - at most 3% per rail
   * - wire
     - 411,998 um, 696,892 vias
     - 413,707 um (+0.4%), 688,932 vias
     - within 2% of r07
   * - placed cells
     - 73,437
     - 69,871
     - reported
   * - make signoff at 8 threads
     - 5 h 2 min
     - 4 h 3 min 13 s
     - about 5 h

Hold buffers by class, before and after (``make hold-table``; ``runs/reports/r07_hold_table.txt`` and ``runs/reports/r10_hold_table.txt``). Skew is the capture clock's arrival less the launch clock's at FF, on the median; the error is the route stage's estimate of hold slack less extraction at the class's endpoints.

.. list-table::
   :header-rows: 1

   * - Class
     - r07 buffers, area, share
     - r10 buffers, area, share
     - r07 skew, r10 skew (ps)
     - r07 error, r10 error, median and worst (ps)
   * - scan chain link
     - 4,223, 431.0 um2, 4.01%
     - 757, 47.7 um2, 0.47%
     - 0.7, 1.2
     - 3.0 and 23.5; 2.3 and 17.5
   * - macro pin
     - 2,014, 205.5 um2, 1.91%
     - 2,511, 192.0 um2, 1.87%
     - 118.4, 108.1
     - -15.5 and -0.1; -17.5 and 6.6
   * - port
     - 250, 25.5 um2, 0.24%
     - 269, 22.9 um2, 0.22%
     - 1.6, -5.9
     - 0.4 and 31.6; -0.3 and 27.0
   * - register to register
     - 628, 64.1 um2, 0.60%
     - 815, 53.1 um2, 0.52%
     - 6.6, 14.7
     - 2.1 and 15.2; 1.6 and 13.4
   * - reset
     - 0
     - 0
     -
     -
   * - all
     - 7,115, 726.2 um2, 6.75%
     - 4,352, 315.7 um2, 3.08%
     -
     -

Clock network power by part at TT on the workload, before and after (``make clock-power``; ``runs/reports/r07_clock_power.txt`` and ``runs/reports/r10_clock_power.txt``), in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - r07
     - r10
   * - trunk and common delay stages
     - 0.016
     - 0.016
   * - tree builder's inner buffers
     - 0.569
     - 0.471
   * - tree builder's delay buffers
     - 0.449
     - 0.433
   * - dummy loads
     - 0.057
     - 0
   * - balance, split and scattered-register branches
     - 0.052
     - 0.048
   * - leaf buffers
     - 1.242
     - 0.995
   * - clock gates
     - 0.073
     - 0.073
   * - clock-gate feeds
     - 0.040
     - 0.062
   * - SRAM branch
     - 0.212
     - 0.210
   * - clock wire
     - 0.411
     - 0.403
   * - clock network
     - 3.120
     - 2.712

The clock gates passed 0.154 clock pulses per cycle on the mean over the 10,654 gated flops, as in r07, since the RTL and the workload are unchanged. The tree has no cell whose net reaches no pin. The saving is the clock network's: the combinational power is that of r07 within 0.01 mW with 2,763 fewer hold buffers.

.. image:: images/dclf_routed.png

The picture is r10's routed database, written by the finish stage (``scripts/layout_picture.py``).

Not run or left open
--------------------

On the same database and in the same clone, after or beside ``make signoff``: ``make hold-table RUN_NAME=r10`` (the table above, 10 min at 4 threads), ``make clock-power CLOCK_RUN=r10`` on the outputs of the sign-off run of ``make signoff``, ``make scan-enable-timing`` (a change of ``scan_en`` must reach the pin at least 2.8 ns before the next edge and 8.1 ps after an edge; r07: 2.8 ns and 21.9 ps), ``make worst-paths RUN_NAME=r10`` (``runs/reports/r10_path_*.txt``), ``make trial-top`` at 6 threads (1,375 s: 0 router markers, no top shape inside the outline, 0 new DRC markers in the merged frame, with 20,801 merged, 15,267 block-only and 5,640 top-only markers), ``make fault-views``, ``make fault-trial-outline fault-trial-drc`` and ``make fault-hold-load``. Every bad input failed its item as expected: the seven view faults in 27 min 19 s (``sdc_func_slow``, ``liberty_slow``, ``abstract_pins``, ``abstract_clock``, ``abstract_edges``, ``abstract_cuts``, ``abstract_exposed``), the two trial faults in 284 s (``trial_route`` and ``trial_outline``, then ``trial_drc`` with 2 new M4.S.1 markers), and the hold-buffer load fault in 200 s (1 of 4,352 hold buffers without a load). ``scripts/integration_figures.py`` found all 151 figures of the integration notes in this run's files with the notes' values (``runs/reports/r10_figures.txt``), after the notes were brought to this run.

``make ci`` on a clean clone of release 1.0.1's commit 69a8536 with an empty HOME, at 4 threads beside this run, gave ``ci: 9 passed, 0 failed`` in 15 min 17 s. Release 1.0.1's backend was not built again. ``.ci/run`` on a clean clone of commit 4fe2e6a, which carries this record, with an empty HOME gave ``ci: 9 passed, 0 failed`` in 15 min 20 s.

Left open, as seen in this run:

- The electrical round after the route stage's last legalization buffered 15 nets and legalized again, and the global route's hold estimate fell from the 16 ps of the hold repair to +4.65 ps. Extraction read +3.3 ps in the flow and +7.0 ps at sign-off, so the first ECO round had nothing to repair, but a hold miss below -10 ps there starts the two-hour reroute, and this run had less room to that point than r09 (+9.16 ps estimated). A hold repair after the electrical rounds was not tried.
- The worst hold path at FF is a chain link from ``u_transform.g_lane[3].u_lane.product_carry[17]_reg`` to ``u_output.skid_data[7]_reg``, whose clocks arrive 72.6 ps apart (``runs/reports/r10_path_hold_ff.txt``), through one ``HB3xp67``. The reorder does not change the units that a chain passes through.
- The register skew at SS rose from 108.6 to 116.6 ps with the ``BUFx6f`` sink clusters, and the port offset from 49.0 to 58.6 ps, against the flow's limit of 62.5 ps. The ``BUFx8`` tree of r09's trials had less skew, for 0.14 mW more.
- The 73 delay buffers of the tree builder still take 0.43 mW, and the leaf buffers 1.00 mW.
- The figure record was not renewed from this run; ``record`` compared it with r09's figures, all within 2%.
- The route stage's estimate still puts every clock pin about 44 ps later than extraction at FF (median +44.2 ps in the hold table), shared by launch and capture.

Not run on this database: ``make fault-hold-table``, ``make fault-clock-power`` and ``make hold-estimate``, and ``signoff run --record``.
