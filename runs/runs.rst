Runs
====

Each row is one run of the flow on the full-size design, named by the commit whose files it used. Slack is at SS in the ``func`` mode with 5% derate and 35 ps setup uncertainty, hold at FF, from the flow's own timing report of the stage reached (ideal clocks before the clock tree). A dash means that the stage reached does not give the figure. The file ``runs/signoff.csv`` is written by ``signoff run signoff/dclf.toml --record`` and holds the main figures against which the check ``record`` compares later runs. From run r14 on it held the figures of r14's whole sign-off run at 1 GHz, and from run r19 on it holds r19's. Runs r01 to r13 are of the 800 MHz grade.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 5c8164a
     - detailed placement, scan stitched; clock tree failed to legalize
     - -24.3
     - -2,642
     - +18.8 (SS, ideal clock)
     - \-
     - \-
     - 9,762 placed (8,748 synthesized)
     - record r01
   * - r02
     - 9eba67c
     - detailed placement, scan stitched (CI run on a clean clone); M5 and M6 straps at 2.7 and 5.4 um
     - -24.3
     - -2,642
     - +18.8 (SS, ideal clock)
     - \-
     - \-
     - 9,762 placed
     - this table; grid figures in the plan
   * - r03
     - 6bcab4f
     - clock tree and its repair, placement parasitics; SRAM branch from the pin
     - +19.7
     - 0
     - +2.2 (FF)
     - \-
     - \-
     - 10,492 (3,065 hold buffers, 2.98%)
     - record r03
   * - r04
     - 026e9ef
     - routed, finished, whole sign-off run (SIGNOFF FAIL: structure, slack, electrical); figures from the sign-off run
     - +32.7
     - 0
     - -0.3 (FF)
     - 0
     - 0
     - 10,381 (3,421 hold buffers, 3.36%)
     - record r04
   * - r05
     - 681443b, 03e7f86
     - two ECO rounds on r04's routed database, finished, whole sign-off run (SIGNOFF PASS); figures from the sign-off run
     - +33.0
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 10,409 (3,690 hold buffers, 3.62%)
     - record r05
   * - r06
     - 216ab4c
     - clean ``make signoff``, in detailed routing when recorded; figures of the route stage's global route (hold at the worst corner)
     - +7.8
     - 0
     - +13.0
     - 0
     - \-
     - \-
     - record r06
   * - r07
     - 060bb4f
     - clean ``make signoff`` in one launch: routed, two ECO rounds without a reroute, finished, whole sign-off run (SIGNOFF PASS), own checks and views passed; release 1.0; figures from the sign-off run
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 10,760 (7,115 hold buffers, 6.75%)
     - record r07
   * - r08
     - 5b6e9eb
     - hand-off views of release 1.0.1 rebuilt on run r07's final database, no stage run again; view checks, their bad inputs, the trial integration and the own checks passed
     - +26.2
     - 0
     - +7.2
     - 0
     - 0
     - 10,760 (r07's database)
     - record r08
   * - r09
     - 47d3f77
     - development run of release 1.1 from run r07's placement: tree, tree stage and route stage (in two sessions) again, both ECO rounds, finish; four slew violations left after the second round; record renewed from it
     - +33.6
     - 0
     - +4.2
     - 0
     - 0
     - 10,245.5
     - record r09
   * - r10
     - bcd45ce
     - clean ``make signoff`` of release 1.1 in one launch of 4 h 3 min: routed, first ECO round with nothing to repair, no swap in the second, finished, whole sign-off run (SIGNOFF PASS), views, own checks passed; ``--release`` on the same database; figures from the sign-off run
     - +26.3
     - 0
     - +7.0
     - 0
     - 0
     - 10,243.7 (4,352 hold buffers, 3.08%)
     - record r10
   * - r11
     - e44257a and later
     - development run of the release 1.2 ECO on a copy of run r10's final database: patch of 693 cells, held-wire route of 1,449 nets with 0 router markers, two LVT swaps; the ECO's sign-off run failed on corner spacing (M2 and M3) against held wiring, on the power workload's name and on the missing figure record; figures from that sign-off run
     - +21.6
     - 0
     - +7.0
     - 0
     - 125 (routing), 90 (kit deck)
     - 10,330.0 (693 cells added)
     - record r11
   * - r12
     - 5b7bbc4, 8378fd9, 70139d7
     - release 1.1's backend from a clean clone of 5b7bbc4 (3 h 4 min), then ``make signoff`` of 8378fd9 on it: release 1.1's sign-off (SIGNOFF PASS), views and own checks passed, the ECO's route step stopped after five rounds of its held-wire check; 70139d7's route step on that patched database in development (markers 127 to 0), swaps, finish and the ECO's sign-off, which failed only on pending rows that no longer failed; own checks passed; record of ``dclf_eco`` written; figures from the ECO's sign-off run
     - +26.3
     - 0
     - +7.0
     - 0
     - 0 (routing and kit deck)
     - 10,330 (693 cells added)
     - record r12
   * - r13
     - 3b9e958
     - clean ``make signoff`` of release 1.2 in one launch of 4 h 40 min 36 s: release 1.1 built again and signed off (SIGNOFF PASS, r10's figures, the same final DEF as r12), the ECO applied to its database (693 cells added, 0 moved, 2 LVT swaps, 1,462 nets routed again, held-wire check 127 to 0 markers in five rounds), the ECO's sign-off (SIGNOFF PASS), views and own checks passed on both databases; ``--release`` of ``dclf_eco``, the ECO's view bad inputs and trial top on the same database; figures from the ECO's sign-off run
     - +26.3
     - 0
     - +7.0
     - 0
     - 0 (routing and kit deck)
     - 10,330.0 (693 cells added; 4,352 hold buffers, 3.06%)
     - record r13
   * - r14
     - 9a23fd3
     - first development run of release 2.0 at 1 GHz in the main checkout: synthesis to final database (3 h 21 min at 8 threads), whole sign-off run with ``--record``, own checks; first ECO round's reroute stopped and its setup threshold set to -50 ps, second round's three swaps took setup from -43.6 to +8.9 ps
     - +8.9 ps
     - 0
     - +0.9 ps
     - 0
     - 0 router markers, ``drc`` and ``lvs`` pass
     - 10,516.1 (4,176 hold buffers, 2.83%; SLVT 1.1%)
     - record r14
   * - r15
     - 02b4179 (started at a5f7b66)
     - clean ``make signoff`` of release 2.0 in one launch of 4 h 3 min 55 s: every stage from synthesis to the final database (3 h 15 min 43 s, the same final DEF and netlist as r14), sign-off run SIGNOFF PASS with ``record`` 17 of 17, views and view checks, own checks; ``--release`` beside it, trial top and the views' bad inputs on its views
     - +8.9 ps
     - 0
     - +0.9 ps
     - 0
     - 0 router markers, ``drc`` and ``lvs`` pass
     - 10,516.1 (4,176 hold buffers, 2.83%; SLVT 1.1%)
     - record r15
   * - r16
     - 3d2a29a (finish stage of fa7c6ec)
     - development of release 2.0.1 on a copy of r15's build: finish stage again with the drawn pin metal and its check (final database, DEF and netlist equal to r15's), views and view checks, trial top with the connection check, the block band with and without the pin metal, bad inputs of the new checks
     - +8.9 ps
     - 0
     - +0.9 ps
     - 0
     - trial: 0 new DRC markers on the drawn layers, 281 of 281 connections; block band 0 new markers
     - 10,516.1 (as r15)
     - record r17
   * - r17
     - e3f9eb5
     - clean ``make signoff`` of release 2.0.1 in one launch of 4 h 59 min 40 s: every stage from synthesis to the final database (3 h 53 min 49 s, the same final database, DEF and netlist as r15, the GDS with the drawn pin metal), sign-off run SIGNOFF PASS with ``record`` 17 of 17, views and view checks, own checks; ``--release`` beside it, trial top with the connection check and the new bad inputs on its build
     - +8.9 ps
     - 0
     - +0.9 ps
     - 0
     - 0 router markers, ``drc`` and ``lvs`` pass; trial 0 new DRC markers on the drawn layers, 281 of 281 connections
     - 10,516.1 (4,176 hold buffers, 2.83%; SLVT 1.1%)
     - record r17
   * - r18
     - 361d57f
     - clean ``make signoff`` of the rounding change in one launch: every stage to the final database (2 h 3 min 36 s), sign-off run SIGNOFF FAIL on ``slack`` (hold -6.5 ps at FF from ``scan_in[7]``, which the second ECO round had judged met) and ``record`` (wire +2.09%); views and own checks stopped
     - +11.8 ps
     - 0
     - -6.5 ps
     - 0
     - 0 router markers, ``drc`` and ``lvs`` pass
     - 10,659.1
     - record r18
   * - r19
     - 0d23c1a, then cfb4187 for ``--release``
     - ``make signoff`` on a copy of r18's build with the corrected second ECO round: that round, finishing, sign-off run (all but ``record`` passed), views and view checks, own checks; ``--record`` renewing the figure record; ``--release``; trial top
     - +11.8 ps
     - 0
     - +4.2 ps (+1.8 ps at SS on a macro path)
     - 0
     - 0 router markers, ``drc`` and ``lvs`` pass
     - 10,659.1 (3,982 hold buffers, 2.70%; SLVT 1.2%)
     - record r19
   * - r20
     - 8292f7b
     - clean ``make signoff`` of release 2.1 in one launch of 3 h 4 min 47 s: every stage from synthesis to the final database (2 h 26 min 37 s, every database equal to r19's), sign-off run SIGNOFF PASS with ``record`` 17 of 17, views and view checks, own checks; ``--release``, trial top, slack table and ``scan_en`` timing on its build
     - +11.8 ps
     - 0
     - +4.2 ps (+1.8 ps at SS on a macro path)
     - 0
     - 0 router markers, ``drc`` and ``lvs`` pass; trial 0 new DRC markers on the drawn layers, 281 of 281 connections
     - 10,659.1 (3,982 hold buffers, 2.70%; SLVT 1.2%)
     - record r20
   * - r21
     - 42b6966
     - clean ``make signoff`` in one launch of 4 h 15 min 27 s with the bench's throughput bound, release 2.1's RTL, constraints and flow: every stage to the final database (3 h 35 min 14 s on another machine), sign-off run SIGNOFF PASS with ``gatesim`` 24 of 24 and ``record`` 17 of 17, views and view checks, own checks; figures equal to r20's
     - +11.8 ps
     - 0
     - +4.2 ps (+1.8 ps at SS on a macro path)
     - 0
     - 0 router markers, ``drc`` and ``lvs`` pass
     - 10,659.1 (3,982 hold buffers, 2.70%; SLVT 1.2%)
     - record r20
