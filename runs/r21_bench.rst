r21: the throughput bound in the bench, one clean make signoff
================================================================

Commit 42b6966 makes the bench runs ``thru8`` and ``thru64`` fail when the worst group's figure exceeds the interface specification's bound (Throughput): 1.0 cycle per position on 8x8 varblocks and 12.0 on 64x64. Before it the runs printed the figure and passed whatever it was, and only the sign-off run's ``goals`` check, which CI does not run, judged it. The sign-off run repeats every bench run on the synthesized and the final netlist (``gatesim``), so this run checks that the bound holds there too. The RTL, constraints and flow are release 2.1's (commit 8292f7b).

The run
-------

A fresh clone of commit 42b6966, beside the locked limits, with ``build/`` a link to a new empty folder, started ``make signoff THREADS=8`` at 22:13:01 and ended at 02:28:28 (15,327 s, 4 h 15 min 27 s) with no make error. While the run was in synthesis and placement, seven ``signoff run --only bench -j 6`` runs on one-line variants of the input buffer took about 7 minutes beside it; nothing else ran on the machine. The stages from synthesis to the final clock report took 12,914 s (3 h 35 min 14 s, ``runs/reports/r21_stages.txt``), the route stage 10,660 s of it, against run r20's 8,797 s and 7,007 s on another machine of the same kind. The detailed router's iterations went from 16,473 violations through 1,899, 1,128, 37, 4 and 4 to 0. The sign-off run gave, in the tool's own lines (``runs/reports/r21_signoff.txt``):

::

   PASS  bench        15 of 15 items passed, 121 s
   PASS  gatesim      24 of 24 items passed, 1311 s
   PASS  mutants      2 of 2 items passed, 1823 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=35797 bench_cycles_per_position_8x8=1 bench_cycles_per_position_64x64=12 synth_cells=66419 die_area_um2=43213 core_area_um2=41923 cell_area_um2=10659 wire_length_um=4.2531e+05 power_mw=65.473 period_ns=1 setup_slack_ns=0.011827 hold_slack_ns=0.00182 timed_endpoints=45963 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dclf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the gate-level runs ``thru8`` and ``thru64``, from four starts on each of the two netlists, every log gives 1.0000 and 12.0000 cycles per position and ends with BENCH PASS. ``make views`` and ``make check-views`` beside the sign-off run built every view and passed every check (``views: built and checked``). The own checks passed: floorplan and scan 11 of 11, final 7 of 7, shift simulation 10 of 10, four-state 2 of 2 on the RTL and 2 of 2 on the synthesized netlist, and the loop slack, least +31.0 ps.

Against run r20
---------------

Run r20's build was not on this machine, so the databases were not compared byte for byte. The sign-off run's figures line equals r20's, and the final check's report, the final clock report and the loop slack report equal r20's excerpts (``runs/reports/r20_check_final.txt``, ``r20_final_clock.txt`` and ``r20_loop_slack.txt``) line for line, apart from the loop slack report's first line, which names no run. Release 2.1's figures therefore stand as run r20 gives them.

Not run on this build: the ``--release`` run, the trial top, ``make fault-trial-connect``, the slack table, the ``scan_en`` timing and ``scripts/integration_figures.py``.
