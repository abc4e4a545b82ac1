r15: clean make signoff and release 2.0 (1 GHz)
================================================

Release 2.0 is the 1 GHz grade of the block, implemented again from release 1.2's function in the frozen outline (plan, Release 2.0: 1 GHz speed grade). Run r14 (``runs/r14_development.rst``) was its first development run, and the figure record (``runs/signoff.csv``) was renewed from it. This run is the one clean ``make signoff`` of the release commit that the release asks for.

The clean run
-------------

A fresh clone of commit a5f7b66, beside the locked limits, with ``build/`` a link to a new empty folder, started ``make signoff THREADS=8`` at 16:17:27. At 18:24, during the route stage, the clone was moved to commit 02b4179, which changes only ``scripts/integration_figures.py`` and ``scripts/trial_drc.py``; no target of ``make signoff`` reads either file, and the makefiles of the two commits are the same, so every stage of the run read the files of 02b4179. The run ended in one launch with exit status 0 at 20:21:22: 14,635 s (4 h 3 min 55 s).

::

   synth 89 s, floorplan 14 s, scan 11 s, pdn 139 s, global_place 383 s, place 249 s, image 2 s
   clock_tree 310 s, cts 530 s, cts_clock 82 s
   route 9308 s
   eco 143 s, eco_hold 79 s, finish 189 s, final_clock 109 s

The stages from synthesis to the final clock report took 11,743 s (3 h 15 min 43 s; run r14, 3 h 21 min). The sign-off run then took 2,148 s with the views and their checks beside it, and the own checks took the rest (``runs/reports/r15_stages.txt``). Every stage repeated run r14: the synthesized netlist, the placed and clock-tree databases, the final DEF and the final netlist are byte for byte those of r14, and so are the hand-off abstract, timing models, SDC files and scan description. The GDS and SPEF differ only in their time stamps. The ECO rounds read -43.6 ps on 14 endpoints after extraction, left them to the second round as in r14, whose three threshold-voltage swaps took setup to +8.9 ps and one clock buffer swap hold to +3.6 ps in the flow's own timing.

Sign-off
--------

``signoff run signoff/dclf.toml --out build/signoff/dclf -j 6`` (``runs/reports/r15_signoff.txt``): SIGNOFF PASS, 29 passed, not applicable ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``, in 2,148 s. Among them ``lock`` 3 of 3, ``bench`` 14 of 14, ``gatesim`` 22 of 22, ``coverage`` 3 of 3, ``mutants`` 2 of 2 (29 of 30 and 20 of 20), ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``slack`` 36 of 36, ``clocks`` 10 of 10, ``electrical`` 13 of 13, ``power`` 3 of 3, ``ir`` 2 of 2, ``drc`` 3 of 3, ``lvs`` 7 of 7, ``routing`` 6 of 6, and ``record`` 17 of 17 against the figures of run r14.

``signoff run signoff/dclf.toml --release --out build/signoff/dclf_release -j 4`` in the same clone at commit 02b4179, from 19:36:06 beside the sign-off run and the views, to 20:25:13 (2,947 s): SIGNOFF PASS, 29 passed, not applicable ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults``, with ``lock`` 3 of 3 and ``record`` 17 of 17 (``runs/reports/r15_release.txt``).

Own checks on the final database, run by ``make signoff`` after the sign-off run: floorplan and scan 11 of 11, final 7 of 7 (``runs/reports/r15_check_final.txt``), shift simulation 10 of 10, four-state 2 of 2 on the RTL and 2 of 2 on the synthesized netlist, and the loop slack (``runs/reports/r15_loop_slack.txt``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, run r15 (1 GHz)
     - Release 1.2, run r13 (800 MHz)
   * - setup at SS, ``func``, sign-off
     - +8.9 ps (+5.54 ns in ``shift``)
     - +26.3 ps at 1,250 ps
   * - hold, sign-off, every corner and both modes
     - +0.9 ps at FF
     - +7.0 ps
   * - loop slack into the lanes' q and head registers at SS
     - +21.7 ps, lane 2's head
     - +26.4 ps at 1,250 ps
   * - register clock arrival at SS, skew
     - 374.4 to 470.1 ps, 95.7 ps
     - 377.2 to 493.8 ps, 116.6 ps
   * - register clock arrival at FF, skew
     - 228.8 to 273.3 ps, 44.6 ps
     - 225.8 to 289.0 ps, 63.1 ps
   * - port registers' offset from the mean, SS, TT, FF (clock report)
     - 32.2, 21.9, 17.7 ps
     - 58.3, 42.7, 33.8 ps
   * - port offset in sign-off's ``clocks``, SS, TT, FF
     - 32.2, 22.6, 18.9 ps (limit 50)
     - 
   * - SRAM lead, least at FF, most at SS
     - 60.7 ps (``u_rows.g_macro[0]``), 257.9 ps (``u_ring.g_bank[1]``)
     - 74.0 ps, about 290 ps
   * - SLVT
     - 782 of 72,779 cells, 1.1%
     - none
   * - hold buffers
     - 4,176, 297.4 um2, 2.83% of cell area
     - 4,352, 3.06%
   * - cell area
     - 10,516.1 um2
     - 10,330.0 um2
   * - cell and clock power at TT on the workload
     - 9.97 mW: clock network 3.37, sequential 2.94, combinational 3.65 (65.40 mW with the macros)
     - 7.89 mW (58.47 mW)
   * - static IR drop
     - 2.69 mV on VDD, 2.83 mV on VSS (0.40%)
     - 2.39 and 2.52 mV
   * - wire
     - 416,614 um, 0 router markers
     - 
   * - scan chains
     - 8 of 1,336 flip-flops
     - 1,334 to 1,340

The clock figures are the project's clock report (``runs/reports/r15_final_clock.txt``), the SLVT, hold buffer and SRAM lead figures its final check, and the rest the sign-off run's.

Views and trial
---------------

``make views`` and ``make check-views`` beside the sign-off run: every view built and every check passed (SDC 6 of 6, Liberty 8 of 8, abstract 10 of 10). ``make fault-views fault-trial-drc fault-trial-outline THREADS=2`` on this run's views and trial, from 20:50 to 21:29: each bad input failed its check as written (hand-off SDC: ``s_axis_tvalid``'s input delay moved by 100 ps; timing models: an optimistic hold arc of ``m_axis_tvalid``; abstract: a pin on the wrong edge, ``clk`` without USE CLOCK, an open north strip, an obstruction over a pin, a hole in the cover; trial: a top wire inside the outline beside block metal, a supply shape inside the outline), and each check passed on the clean copy.

``make trial-top THREADS=4`` on the views of this run, in the clean clone at commit 02b4179, from 20:16 beside the end of the release run and ``make scan-enable-timing``: the top built and routed with 0 router markers (2,272 um of wire, 1,768 vias, 562 nets), no top wire, via or cell inside the outline at a keep-out of 0, and 0 new DRC markers in the merged frame (21,016 merged, 15,482 block only, 5,640 top only, in 40 tiles of 25 um), in 2,076 s, of which 1,987 s was the DRC.

``make scan-enable-timing``: a change of ``scan_en`` must reach the pin at least 2,479.5 ps before the next edge (to ``u_ring.g_bank[1].u_bank.u_macro/ce_in`` at SS) and 13.8 ps after the last (``rst_pin_reg/SE`` at FF), as on run r14's database.

``scripts/integration_figures.py`` on this run's build, sign-off folder, views log and trial output found every figure of the integration notes as the notes give it (151 passed, 0 failed; ``runs/reports/r15_figures.txt``).

Not run or not met
------------------

- The held-wire route step of release 1.2 was not tried on this database, so it stays at release 1.2's commit.
- The trial's DRC, as it was before commit 02b4179, gave two ``M4.S.5`` markers on run r14's trial top (see the integration notes, Keep-out and trial integration); the kit's deck read the pin shapes' datatype as no metal. That commit counts pin shapes as metal, and the trial was run with it.
- The sign-off run's ``drc`` draws a sample of the block's windows, as in every release.
