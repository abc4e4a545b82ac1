r13: clean make signoff and release 1.2
=======================================

Release 1.2 adds predictor selections 6 and 7 as a functional ECO on release 1.1's final database (plan, Release 1.2 ECO). Run r11 (``runs/r11_eco_development.rst``) developed the ECO on a copy of run r10's database, and run r12 (``runs/r12_eco_route_check.rst``) changed its route step so that the corner-to-corner rule holds against the held wiring. This run is the one clean ``make signoff`` of the release commit that release 1.2 asks for: it builds release 1.1's database, runs release 1.1's sign-off, applies the ECO and runs the ECO's sign-off, with the views and the project's own checks on both databases.

The clean run
-------------

A fresh clone of commit 59911b3, with ``build/`` a link to a new empty folder and the checkout beside the locked limits, started ``make signoff THREADS=8`` at 04:38:17. At 04:39:18, while make was still unpacking the Liberty files, the clone was moved to commit 3b9e958, which adds only the pending list's row of the ECO stage's time (``signoff/pending``); no build stage reads that file, and the makefiles of the two commits are the same, so every stage of the run read the files of 3b9e958. The run ended in one launch with exit status 0 at 09:18:53 (4 h 40 min 36 s).

.. list-table::
   :header-rows: 1

   * - Part
     - Steps and time (s)
   * - release 1.1: synthesis, floorplan, scan, power grid
     - 72, 11, 7, 104
   * - release 1.1: global placement, placement, picture
     - 348, 176, 2
   * - release 1.1: clock tree, timing repair after the tree, clock report
     - 307, 336, 60
   * - release 1.1: route
     - 8,243
   * - release 1.1: first and second ECO round, finish, final clock report
     - 118, 61, 161, 82
   * - release 1.2: synthesis of the patched RTL (for ``equiv`` and ``rtl``)
     - 71
   * - release 1.2: netlist delta (lane delta, netlist, placement)
     - 4, 6, 41
   * - release 1.2: route step, swaps, finish
     - 3,109, 86, 199

Release 1.1's backend took 2 h 48 min to the final clock report at 07:26:32 (r12: 3 h 4 min 30 s; r10: 3 h 17 min), and its final DEF is byte for byte that of run r12. The ECO stage, from the netlist delta to the finished database, took 3,445 s (57 min 25 s) at 8 threads, from 07:27:47 with release 1.1's sign-off run (6 jobs) and views beside it until 08:03. The route step alone was 3,109 s; a development run of the same step at 8 threads on run r12's copy of the same patched database, from 04:39:40 with only release 1.1's synthesis and placement beside it, took 2,804 s and gave the same counts.

Release 1.1's part
------------------

- ``signoff run signoff/dclf.toml --out build/signoff/dclf -j 6``: SIGNOFF PASS, 29 passed, ``lock`` and ``record`` (17 of 17) among them, in 35 min 20 s, with setup +26.3 ps, hold +7.0 ps, 10,243.7 um2 of cell area, 413,708 um of wire and 58.431 mW, the figures of runs r10 and r12.
- ``make views`` and ``make check-views`` beside it passed.
- Own checks: floorplan and scan 11 of 11, final 6 of 6 (hold buffers 3.08%, SRAM lead 74.0 ps, worst clock pin 37.0 ps), shift simulation 10 of 10, four-state 2 of 2 on the RTL and 2 of 2 on the netlist.

The ECO stage
-------------

The netlist delta added 693 cells, 231 in each of the three lanes (86.4 um2), placed with every other logic cell locked. The route step (``eco/route.tcl``, its report cut to the steps in ``runs/reports/r13_eco_route.txt``) ran as in run r12's development run, with the same counts in every pass:

::

   nets listed     915
   nets routed     1475 (with kept nets at pins of new cells)
   wires changed   1462
   pass 1: held nets 70602, 0 of them as obstructions, 1296152 wire shapes
   pass 1: routing region 71.6 x 130.9 um at (0.0, 0.0), 453747 cells and 48120 held nets outside it removed
   pass 1: step detailed        715.2 s
   pass 1: router markers 4
   pass 2: router markers 0
   check round 1: 190 markers in the region, 127 between a rerouted and a second net ({Corner Spacing/M3} 89, {Corner Spacing/M2} 38), 13 naming a rerouted net alone
   pass 3: held nets 71945, 1466 of them as obstructions, 1399038 wire shapes
   pass 3: step detailed        705.4 s
   check round 2: 83 markers in the region, 20 between a rerouted and a second net
   check round 3: 67 markers in the region, 4 between a rerouted and a second net
   check round 4: 64 markers in the region, 1 between a rerouted and a second net
   check round 5: 63 markers in the region, 0 between a rerouted and a second net (), 13 naming a rerouted net alone
   rerouted nets equal to their scratch route 1475 of 1475
   held nets 70575, identical 70575
   PASS held wiring unchanged

No full reroute was needed. The 13 markers that name a rerouted net alone are end-of-line and pin-spacing rules that the scratch route checks itself; the sign-off's ``routing`` and ``drc`` checks found no violation.

Where the route step's time goes: the first two passes took 962 s, and the held-wire check and the passes after it 2,092 s, of which 810 s is pass 3, the first reroute round: 105 nets in a region of 62.1 x 88.8 um with 1,466 nets and 107,150 wire shapes held as obstructions, which the router took 705 s to route. Each of the seven passes also spends about 90 s reading the database, making the held nets special and cropping the region, and each of the five checks about 60 s.

The swaps then took the worst setup slack at SS from +10.0 ps after the route to +26.3 ps with two LVT swaps in their own footprints (``_075326_`` INVx2 and ``_076134_`` AO33x2), and hold at FF stayed +3.3 ps, in the flow's timing.

The ECO's part
--------------

``signoff run signoff/dclf_eco.toml --out build/signoff/dclf_eco -j 8`` (``runs/reports/r13_eco_signoff.txt``): SIGNOFF PASS, 30 passed, not applicable ``antenna``, ``rebuilt``, ``levels`` and ``faults``, in about 31 minutes. Its checks included ``lock`` 2 of 2, ``bench`` 14 of 14, ``gatesim`` 22 of 22, ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``mutants`` 2 of 2, ``routing`` 6 of 6, ``drc`` 3 of 3, ``lvs`` 7 of 7, ``slack`` 36 of 36, ``power`` 3 of 3, ``ir`` 2 of 2, ``goals`` 6 of 6 and ``record`` 17 of 17.

The frozen check (``frozen``, 7 of 7 against release 1.1's final database of this run):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ports, pins, pin order, outline, placement
     - 0 changes each
   * - clock tree
     - 0 changes beyond the six new flip-flops that ``except`` allows
   * - ``except`` names that match no change
     - 0
   * - cells added, removed, resized, moved
     - 693, 0, 2, 0
   * - nets rerouted
     - 1,462

The goals: cells moved 0 (at most 0), cells added 693 (at most 693), nets rerouted 1,462 (at most 1,600), set from the patch before this run.

``make eco-views`` beside it built and checked the views from the ECO's database, with the patched model beside them: all 24 view checks passed, the hand-off SDC 6 of 6 (largest difference 0.47 ps against flat timing with the project's constraints), the timing models with their supplies and links 8 of 8 (largest pessimism 2.5 ps at SS and 2.4 ps at FF), and the abstract with its inputs 10 of 10. ``make eco-checks`` then ran the own checks on the ECO's database: floorplan and scan 11 of 11 (chains of 1,340, 1,334 and 1,335 flops, all 10,681), final 6 of 6 (4,352 hold buffers, 3.06% of 10,330.0 um2; SRAM lead 74.3 ps; worst clock pin 37.0 ps), shift simulation 10 of 10 (chain 0 upright after 1,340 shifts, every chain in the order and polarity of the scan description), and four-state 2 of 2 on the patched RTL and 2 of 2 on its synthesized netlist.

In the same checkout, beside the run's last hour and after it:

- ``signoff run signoff/dclf_eco.toml --release --out build/signoff/dclf_eco_release -j 4``, started at 08:25:57 once the ECO's database was finished, beside the ECO's sign-off run: SIGNOFF PASS, 30 passed, not applicable ``antenna``, ``rebuilt``, ``levels`` and ``faults``, in 3,195 s (53 min 15 s), ending at 09:19:12 (``runs/reports/r13_eco_release.txt``).
- ``make eco-fault-views THREADS=4``: each of the seven bad inputs failed its check as written (hand-off SDC: a moved input delay of ``s_axis_tvalid``; timing models: an optimistic hold arc of ``m_axis_tvalid``; abstract: a pin on the wrong edge, ``clk`` without USE CLOCK, an open north strip, an obstruction over a pin, a hole in the cover), and each check passed on the clean copy, from 08:58:23 to 09:27:08.
- ``make eco-trial-top THREADS=4``: trial_route (0 router markers, 2,272 um of wire and 1,768 vias on 562 nets), trial_outline (no top wire, via or cell inside the outline, keep-out 0 um) and trial_drc (0 new markers in the merged frame; 20,799 merged, 15,265 block only, 5,640 top only, in 40 tiles) passed, in 2,104 s, from 08:58:20 to 09:33:24.
- ``make eco-loop-slack RUN_NAME=r13`` (``runs/reports/r13_loop_slack.txt``): least loop slack +26.4 ps, on lane 2's head registers from its q registers; +66.3 ps in run r10 on release 1.1.
- ``make scan-enable-timing`` with the ECO's build folder as ``BUILD`` and ``FLOW_BUILD`` (the way the ECO's own targets call release 1.1's), on the ECO's database: a change of ``scan_en`` must reach the pin at least 2,837.5 ps before the next edge and 8.8 ps after the last.
- ``scripts/integration_figures.py`` on the ECO's build, sign-off run, views, view checks and trial (``runs/reports/r13_figures.txt``): 151 of 151 figures of the integration notes agree with the files they are read from.

The ECO's views are byte for byte those that run r12's development database gave (the netlist, the abstract, the four timing models, the two SDC files and the scan description), since its final DEF and netlist are the same too.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run r10, and r13's build of it)
     - Release 1.2 (run r13)
     - Release 1.2 bound
   * - setup at SS, ``func`` and ``shift``
     - +26.3 ps, +5.47 ns
     - +26.3 ps, +5.47 ns
     - no negative slack
   * - hold, every corner and mode
     - +7.0 ps at FF
     - +7.0 ps at FF
     - no negative slack
   * - least loop slack at SS
     - +66.3 ps
     - +26.4 ps
     - reported
   * - hold buffers, share of cell area
     - 4,352, 3.08%
     - 4,352, 3.06%
     - at most 3.5%
   * - cell area
     - 10,243.7 um2
     - 10,330.0 um2 (+86.4)
     - at most 10,437 um2
   * - cell and clock power on the workload
     - 7.85 mW
     - 7.89 mW (clock 2.71, sequential 2.34, combinational 2.84)
     - at most 8.02 mW
   * - total power with the macros, IR drop
     - 58.43 mW, 2.51 mV
     - 58.47 mW, 2.52 mV
     - 3% per rail
   * - placed cells, flip-flops
     - 69,871, 10,675
     - 70,564, 10,681
     - \-
   * - scan chains
     - 1,334 or 1,335
     - chain 0 1,340, the others 1,334 or 1,335
     - eight chains
   * - wire, vias
     - 413,708 um
     - 417,566 um, 700,725 vias
     - routing clean
   * - cells added, moved, nets rerouted
     - \-
     - 693, 0, 1,462
     - at most 693, 0, 1,600
   * - ECO stage at 8 threads
     - \-
     - 57 min 25 s
     - 30 min
   * - clean ``make signoff``
     - 4 h 3 min (r10)
     - 4 h 40 min 36 s
     - about 5 hours

Misses and what was not run
---------------------------

- The ECO stage took 57 min 25 s, against 30 minutes. It is listed in ``signoff/pending`` as a project row; run r12 records the route-step variants that were tried, and none of them ended without markers.
- Chain 0 takes all six new flip-flops and is 1,340 long, so a load or unload takes 5 more shifts than in release 1.1.
- ``--release`` of ``dclf`` (release 1.1) was not run again on this run's build; it passed on run r10's, whose final DEF this run reproduced.
