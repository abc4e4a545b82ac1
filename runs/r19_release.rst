r19: release 2.1 (averages rounded toward zero)
================================================

Release 2.1 rounds the averages of predictor selections 3 and 7 toward zero, as JPEG XL does (interface specification, Quantized DC). Run r18 (``runs/r18_clean.rst``) was the clean ``make signoff`` of the RTL change and failed sign-off on one hold endpoint and on the figure record. This run continued from its build with the corrected second ECO round of commit 0d23c1a, and its final database is the release's.

The run
-------

A fresh clone of commit 0d23c1a, beside the locked limits, with ``build/`` a link to a new folder that held a copy of run r18's build folder (its sign-off, views and trial folders left out), started ``make signoff THREADS=8`` at 11:34:26. Make compares each stage's inputs by content, and commit 0d23c1a changes only ``flow/eco_hold.tcl`` among them, so it kept r18's results from synthesis to the first ECO round and ran the second ECO round (65 s), the finish stage (151 s) and the final clock report (73 s) again, then the sign-off run, the views and the own checks. It ended at 12:15:37 (2,471 s) with exit status 2, because the sign-off run failed ``record`` alone (``runs/reports/r19_signoff.txt``):

::

   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 4.2531e+05, recorded as 4.1661e+05 (within 8.33e+03)
   SIGNOFF FAIL dclf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The second ECO round on r18's first-round database (``build/dclf/reports/eco_hold.txt``):

::

   reference 15 clock cells of the port delays' register, kept
   before  setup -19.5 ps  hold -7.8 ps
   port    scan_in_7_buffer BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R, hold -7.8 to 1.8 ps, setup 11.8 ps
   swap    delaybuf_24_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, hold 1.8 to 1.8 ps, setup 11.8 ps
   after   setup 11.8 ps  hold 1.8 ps  1 swaps

The finish stage's own timing, in a fresh session after extraction, read +11.8 ps of setup and +1.8 ps of hold, where r18's had read -7.7 ps of hold. The hold twin keeps the port buffer's footprint. Its output pin is narrower than BUFx2's, and the routed via on it lies inside the narrower pin, which the round checks before the swap. Sign-off's ``lvs``, ``routing`` and ``drc`` passed on the result.

Record and release runs
-----------------------

``signoff run signoff/dclf.toml --record --out build/signoff/record -j 5`` on this run's final database, from 11:39 beside the sign-off run, gave SIGNOFF PASS with 28 passed and wrote the 15 figures to ``runs/signoff.csv`` (``runs/reports/r19_record.txt``), committed as cfb4187. The rounding change had moved the routed wire from 416,614 to 425,313 um (+2.09%), past the 2% that ``record`` allows. The other figures stayed within it.

``signoff run signoff/dclf.toml --release --out build/signoff/release -j 6`` in the same clone moved to commit cfb4187, which changes only ``runs/signoff.csv``, from 12:12:55: SIGNOFF PASS, 29 passed, not applicable ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``, with ``lock`` 2 of 2, ``mutants`` 2 of 2 (29 of 30 and 20 of 20) and ``record`` 17 of 17 against the renewed figures, in 1,465 s (``runs/reports/r19_release.txt``).

Own checks on the final database, run by ``make signoff`` after the sign-off run: floorplan and scan 11 of 11, final 7 of 7 (``runs/reports/r19_check_final.txt``), shift simulation 10 of 10, four-state 2 of 2 on the RTL and 2 of 2 on the synthesized netlist, and the loop slack, least +31.0 ps at lane 2's head (``runs/reports/r19_loop_slack.txt``). ``make slack-table RUN_NAME=r19`` gave no failing endpoint in any class (``runs/reports/r19_slack_table.txt``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1, run r19
     - Release 2.0.1, run r17
   * - setup at SS, sign-off
     - +11.8 ps (``func``), +5.53 ns (``shift``)
     - +8.9 ps, +5.54 ns
   * - hold, sign-off
     - +1.8 ps at SS on a ring bank's read path (an estimate), +4.2 ps at FF
     - +0.9 ps at FF
   * - loop slack at SS
     - +31.0 ps, lane 2's head
     - +21.7 ps, lane 2's head
   * - register clock arrival at SS, skew
     - 378.1 to 502.9 ps, 124.8 ps
     - 374.4 to 470.1 ps, 95.7 ps
   * - port registers' offset from the mean, SS, TT, FF (clock report)
     - 40.1, 30.0, 24.8 ps
     - 32.2, 21.9, 17.7 ps
   * - SRAM lead, least at FF, most at SS
     - 72.9 ps (``u_rows.g_macro[0]``), 255.9 ps (``u_ring.g_bank[1]``)
     - 60.7 ps, 257.9 ps
   * - SLVT
     - 917 of 74,043 cells, 1.2%
     - 782 of 72,779 cells, 1.1%
   * - hold buffers
     - 3,982, 287.7 um2, 2.70% of cell area
     - 4,176, 297.4 um2, 2.83%
   * - cell area
     - 10,659.1 um2
     - 10,516.1 um2
   * - synthesized cells, size check's count
     - 62,802 (66,419 with buffers and ties)
     - 61,851 (65,424)
   * - cell and clock power at TT on the workload
     - 10.05 mW: clock network 3.38, sequential 2.94, combinational 3.73 (65.47 mW with the macros)
     - 9.97 mW (65.40 mW)
   * - static IR drop
     - 2.69 mV on VDD, 2.83 mV on VSS (0.40%)
     - the same
   * - wire
     - 425,313 um, no global-route overflow, 0 router markers
     - 416,614 um
   * - scan chains
     - 8 of 1,336 flip-flops
     - the same

The clock figures are the project's clock report (``runs/reports/r19_final_clock.txt``), the SLVT, hold buffer and SRAM lead figures its final check, and the rest the sign-off run's. Release 2.0.1's figures are those of run r17, whose database was run r15's. The loop gained about 9 ps although the lanes' sums grew, since placement and repair differ between runs. At placement with ideal clocks the change cost the loop 4.4 ps (``runs/r18_clean.rst``).

Views and trial
---------------

``make views`` and ``make check-views`` beside the sign-off run: every view built and every check passed (SDC 6 of 6, Liberty 8 of 8, the abstract's items and ``abstract_metal`` with 314 pin shapes). The finish stage's ``pin_metal`` check passed as in r17 (``runs/reports/r19_pin_metal.txt``).

``make trial-top THREADS=6`` on this run's views, from 12:09 beside the record and release runs, first failed its connection check on two pins that are joined:

::

   FAIL trial_connect: 2 of 281 pins: 2 pins with no metal at the top wire or at the block's probe (m_axis_tdata[1], m_axis_tdata[2])

The check probed the block's wire behind each pin at its middle. Behind these two pins the wire is an M4 segment of 10.4 and 14.2 um, whose middle lies 5.3 and 7.2 um inside the outline, beyond the 5 um ring that the check extracts. Commit b7bb07e probes the wire on its part inside the ring, which joined 281 of 281 on the same merged layout. The whole trial was then run again with that commit (``runs/reports/r19_trial.txt``): 0 router markers, no top wire, via or cell inside the outline, 0 new DRC markers on the drawn layers (20,869 merged, 15,335 block only, 5,640 top only) and 281 of 281 top nets joined, in 1,102 s, of which 981 s was the DRC. ``make fault-trial-connect`` then failed the check on release 2.0's pins in the merged layout (281 of 281 open), as written.

``scripts/integration_figures.py`` on this run's build, sign-off folder, views log and trial found the integration notes' figures as the notes give them, 154 of 156, the two misses being run r16's comparisons (``runs/reports/r19_figures.txt``). Its patterns for the least hold slack and for the ``scan_en`` window were changed to read a met hold at FF, which this run gives for the first time.

``make scan-enable-timing``: a change of ``scan_en`` must reach the pin at least 2,671.9 ps before the next edge at SS (to ``u_ring.g_bank[1].u_bank.u_macro/ce_in``), and may reach it up to 4.1 ps before an edge at FF (``u_smoothing.u_rows.g_macro[0].u_row.side_data[2]_reg/SE``).

Not run or not met
------------------

- No single clean launch of the release commit was run. Every stage up to the first ECO round has the same inputs in commits 361d57f and cfb4187, so such a launch is expected to give this run's database, but that is reasoning, not a run.
- The bad inputs of the views' checks and of the trial's checks were not run again on this run's views. The checks did not change, and they failed on their bad inputs in runs r15 to r17.
- The port registers' offset at SS, 40.1 ps, is over the flow's 35 ps aim, within the 50 ps limit. The clock tree settings were not changed.
- The worst slew in sign-off's ``electrical`` is 319.9 ps against the 320 ps limit, at ``_070370_/A1`` at SS.
- The stall copies' reset mutant still survives (29 of 30, 20 of 20).
- The sign-off run's ``drc`` draws a sample of the block's windows (92 of 456), as in every release.
