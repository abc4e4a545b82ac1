r20: release 2.1, one clean make signoff
========================================

Release 2.1 rounds the averages of predictor selections 3 and 7 toward zero, as JPEG XL does (interface specification, Quantized DC). The project's requirements sign a design off when one ``make signoff`` from a clean checkout gives SIGNOFF PASS at every level and the project's own scripts pass. Run r18 (``runs/r18_clean.rst``) was such a run of the RTL change and failed, and run r19 (``runs/r19_release.rst``) continued from its build with the corrected second ECO round, so neither was one clean run of the release's files. This run is, and its final database is the release's.

The run
-------

A fresh clone of commit 8292f7b, beside the locked limits, with ``build/`` a link to a new empty folder, started ``make signoff THREADS=8`` at 13:15:22 and ended at 16:20:09 (11,087 s, 3 h 4 min 47 s) with no make error. No other run was started on the machine until the stages had ended. The stages from synthesis to the final clock report took 8,797 s (2 h 26 min 37 s, ``runs/reports/r20_stages.txt``), the route stage 7,007 s of it. Global routing ended with no overflow and the detailed router with 0 violations. The sign-off run (``signoff run signoff/dclf.toml --out build/signoff/dclf -j 6``) then gave, in the tool's own lines (``runs/reports/r20_signoff.txt``):

::

   PASS  slack        36 of 36 items passed, 454 s
   PASS  clocks       10 of 10 items passed, 879 s
   PASS  drc          3 of 3 items passed, 1634 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=35797 bench_cycles_per_position_8x8=1 bench_cycles_per_position_64x64=12 synth_cells=66419 die_area_um2=43213 core_area_um2=41923 cell_area_um2=10659 wire_length_um=4.2531e+05 power_mw=65.473 period_ns=1 setup_slack_ns=0.011827 hold_slack_ns=0.00182 timed_endpoints=45963 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dclf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` and ``make check-views`` beside it built every view and passed every check (``views: built and checked``: SDC 6 of 6, Liberty 8 of 8, the abstract's items and ``abstract_metal`` with 314 pin shapes). The own checks that ``make signoff`` runs after the sign-off run passed: floorplan and scan 11 of 11, final 7 of 7 (``runs/reports/r20_check_final.txt``), shift simulation 10 of 10, four-state 2 of 2 on the RTL and 2 of 2 on the synthesized netlist, and the loop slack, least +31.0 ps at lane 2's head (``runs/reports/r20_loop_slack.txt``). The finish stage's ``pin_metal`` check passed (``runs/reports/r20_pin_metal.txt``).

After the make, on the same build:

- ``signoff run signoff/dclf.toml --release --out build/signoff/release -j 6``: SIGNOFF PASS, 29 passed, not applicable ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``, with ``lock`` 2 of 2, ``mutants`` 2 of 2 and ``record`` 17 of 17, in 1,524 s to its last check (``runs/reports/r20_release.txt``).
- ``make trial-top THREADS=6`` on this run's views: 0 router markers, no top wire, via or cell inside the outline, 0 new DRC markers on the drawn layers (20,869 merged, 15,335 block only, 5,640 top only) and 281 of 281 top nets joined (272 to the block's wire, 9 to the drawn metal of the reserved inputs' pins), in 1,163 s, of which 1,027 s was the DRC (``runs/reports/r20_trial.txt``).
- ``make fault-trial-connect``: the connection check failed on release 2.0's pins in the merged layout (281 of 281 pins), as written.
- ``make slack-table RUN_NAME=r20``: no failing endpoint in any class (``runs/reports/r20_slack_table.txt``).
- ``make scan-enable-timing``: a change of ``scan_en`` must reach the pin at least 2,671.9 ps before the next edge at SS, and may reach it up to 4.1 ps before an edge at FF.
- ``scripts/integration_figures.py`` on this run's build, sign-off folder, views log and trial log: 154 of the integration notes' 156 figures found as the notes give them; the two misses are run r16's comparisons of the trial's block band and of release 2.0's GDS, which were not run again (``runs/reports/r20_figures.txt``).

Against run r19
---------------

Every stage's database equals run r19's byte for byte, from the synthesized netlist and the floorplan to the final database (``synth.v``, each stage's ``.odb``, ``place.def``, ``final.def`` and ``final.v``). The SPEF files differ only in their date line, and the final GDS only in the time stamps of its library and structure records (1,164 bytes, the same length). The second ECO round made the same two swaps (``scan_in_7_buffer`` to HB2xp67, ``delaybuf_24_clk`` to RVT), and the clock report, the final check and the slack table by path class equal r19's line for line. Of the sign-off run's 89 figures in ``report.json``, all but the RTL simulation's time equal r19's. The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20
     - Run r19
   * - setup at SS, sign-off
     - +11.8 ps (``func``), +5.53 ns (``shift``)
     - the same
   * - hold, sign-off
     - +1.8 ps at SS on a ring bank's read path (an estimate), +4.2 ps at FF
     - the same
   * - loop slack at SS
     - +31.0 ps, lane 2's head
     - the same
   * - register clock arrival at SS, skew
     - 378.1 to 502.9 ps, 124.8 ps
     - the same
   * - port registers' offset from the mean, SS, TT, FF (clock report)
     - 40.1, 30.0, 24.8 ps
     - the same
   * - SRAM lead, least at FF, most at SS
     - 72.9 ps (``u_rows.g_macro[0]``), 255.9 ps (``u_ring.g_bank[1]``)
     - the same
   * - SLVT
     - 917 of 74,043 cells, 1.2%
     - the same
   * - hold buffers
     - 3,982, 287.7 um2, 2.70% of cell area
     - the same
   * - cell area
     - 10,659.1 um2
     - the same
   * - synthesized cells, size check's count
     - 62,802 (66,419 with buffers and ties)
     - the same
   * - cell and clock power at TT on the workload
     - 65.473 mW with the macros
     - the same
   * - wire
     - 425,313 um, no global-route overflow, 0 router markers
     - the same
   * - stages to the final database
     - 8,797 s in one launch
     - 7,416 s in run r18 plus 374 s of the second ECO round, finishing and the final clock report in run r19
   * - route stage
     - 7,007 s
     - 5,853 s (run r18)

The route stage took 1,154 s longer than in run r18, with the same router passes, the same marker counts and the same result. The cause was not looked into.

Not run or not met
------------------

- The bad inputs of the views' checks were not run again on this run's views. The checks did not change, and they failed on their bad inputs in runs r15 to r17.
- The port registers' offset at SS, 40.1 ps, is over the flow's 35 ps aim, within the 50 ps limit.
- The worst slew in sign-off's ``electrical`` is 319.9 ps against the 320 ps limit.
- The stall copies' reset mutant still survives (29 of 30, 20 of 20).
- The sign-off run's ``drc`` draws a sample of the block's windows (92 of 456), as in every release.
