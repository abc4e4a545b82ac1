r05: ECO rounds on the routed database
======================================

The two ECO rounds, the finish stage and the whole sign-off run on the routed database of r04, at 8 threads. The first round ran on the files of commit 681443b, the second round and the finish on those of commit 03e7f86, whose only flow change is the parasitics that the second round reads.

The misses of r04 were hold at FF on one scan link (-0.3 ps at sign-off), one scan input 4.8 ps over its slew limit, and one clock-gate clock pin at 78.3 ps at TT against 60 ps. That pin hangs on a leaf net whose BUFx12 sits 92 um of wire away, with a second clock gate and a delay buffer on the same net.

First round
-----------

The round renamed the six SRAM clock nets that share their buffer's name, so its extraction annotated them, and loaded the typical corner beside the slow and fast ones. It put a clock buffer (``clock_gate_feed10412``) halfway along the wire to the slow clock gate, then repaired on the extracted parasitics: one slew violation (2 buffers), no setup violation, and 292 hold endpoints at a 5 ps margin (269 hold buffers). Every signal wire was then taken off, and the design was routed again from the route stage's guides, with fresh ones for the changed nets. ``reports/eco.txt``:

::

   before  setup     32.7 ps  hold     -4.4 ps  electrical 1  gate clock slew 78.3 ps at u_ring.g_lane[0].u_lane_gate.u_icg/CLK
   feed    u_ring.g_lane[0].u_lane_gate.u_icg/CLK, 78.3 ps at TT, buffer clock_gate_feed10412 at (104.9, 173.1)
   changed 1 clock-gate feeds, added 272 cells, resized 0
   after   setup     33.0 ps  hold     -4.4 ps  electrical 0  gate clock slew 47.4 ps at u_ring.g_bank[0].u_bank.u_side_gate.u_icg/CLK  router markers 0

The router read 664,174 guides. Its violation count by iteration was 16,221, 1,667, 1,042, 15, 4, 4 and 0, in 2 h 04 min (15 h 17 min of CPU, 29.2 GB peak), close to the first route of r04. The wire length is 402,799 um with 675,630 vias.

The hold miss after the round is a new one. The repair saw the feed buffer's new net without parasitics, so it took the lane's gated registers to be about 20 ps earlier at FF than they are after routing. One scan link into them was left short:

::

     1    6.0    9.7   34.9  201.9 ^ clock_gate_feed10412/Y (BUFx12_ASAP7_75t_L)
     1    1.4   10.9   16.4  218.3 ^ u_ring.g_lane[0].u_lane_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   ...
                              -4.4   slack (VIOLATED)

Sign-off's own timing put this path at -2.6 ps (``u_scheduler.entry_value[478]_reg/QN`` to ``u_ring.g_lane[0].position[38]_reg/SI``), in both modes. The slew and clock-gate misses of r04 were gone.

Second round
------------

The first form of the second round added 7 hold buffers and routed only their nets again, keeping the other wires. The router again reported 691,221 markers at 30% of its first pass, with 29 GB in use, and the run was stopped. Since the guides were present this time, the kept wires, and not missing guides as r04's record first said, are what the router cannot take. A full reroute would have cost another two hours.

The round was therefore changed to threshold-voltage swaps on the clock paths of the worst hold path, which need no wire. RVT and LVT cells of the kit differ only in their implant layers, so a swap keeps every pin and wire. A launch-side buffer goes to RVT and a capture-side buffer to LVT, and a swap stays only if the worst hold slack rises and setup keeps 5 ps. ``reports/eco_hold.txt``:

::

   before  setup 33.0 ps  hold -4.4 ps
   swap    clkbuf_leaf_6_u_scheduler.entry_clk[1] BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, hold -4.4 to -0.8 ps, setup 33.0 ps
   swap    clkbuf_leaf_13_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, hold -0.8 to 0.0 ps, setup 33.0 ps
   ...
   no swap on the clock paths of the worst hold path helps
   after   setup 33.0 ps  hold 1.6 ps  7 swaps

The first finish of this round's database failed sign-off's ``lvs`` check on ``gds/wires``: 15 router patches on M2 were in the database but not in the GDS. The round had extracted parasitics in its own session before writing the database, which is what the finish stage already avoids. The round now reads the first round's final SPEF instead, made on the same wires, and gives the same 7 swaps.

Sign-off
--------

The whole sign-off run (``signoff run signoff/dclf.toml -j 12 --record``, 27 minutes) on the final database, with ``signoff/pending`` holding no sign-off row:

::

   PASS  electrical   13 of 13 items passed, 685 s
   PASS  slack        36 of 36 items passed, 692 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  ir           2 of 2 items passed, 934 s
   PASS  drc          3 of 3 items passed, 997 s
   PASS  clocks       10 of 10 items passed, 1128 s
   PASS  routing      6 of 6 items passed, 1608 s
   SIGNOFF PASS dclf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``drc`` check drew 92 of the die's 456 windows. The run wrote its figures to ``runs/signoff.csv`` for later runs to compare.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - r04
     - r05
   * - setup slack at SS, ``func`` / ``shift``
     - +32.7 ps / +5.55 ns
     - +33.0 ps / +5.44 ns
   * - hold slack at FF, SS, TT
     - -0.3, +5.2, +5.0 ps
     - +2.0, +7.5, +10.1 ps
   * - slew, capacitance and fanout violations
     - 1
     - 0
   * - clock latency at SS, skew, port skew
     - 443.8 ps, 111.7 ps, 46.5 ps
     - 444.9 ps, 111.1 ps, 44.7 ps
   * - worst clock slew
     - 34.5 ps
     - 36.3 ps
   * - power on the workload, static IR drop
     - 58.8 mW, 2.5 mV
     - 58.8 mW, 2.5 mV
   * - wire length, vias
     - 402,619 um, 674,341
     - 402,800 um, 675,630
   * - placed cells, cell area, utilization
     - 69,733, 10,381 um2, 60.1%
     - 70,005, 10,409 um2, 60.2%

The project's own checks on the same final database all passed: the final check (SLVT 0%, 3,690 hold buffers at 3.62% of cell area, least SRAM lead 73.1 ps at FF, worst clock-pin slew 47.4 ps at TT), the floorplan check (11 items), the scan shift simulation of the final netlist (eight chains, all 10,675 flops) and the two four-state runs. The views target then wrote the hand-off views from this database.

Report excerpts in ``runs/reports/`` are copied from this run's build folder: both rounds' reports (``r05_eco.txt``, ``r05_eco_hold.txt``), the finish stage's worst setup and hold paths (``r05_setup_path.txt``, ``r05_hold_path.txt``), the clock report (``r05_clock.txt``) and the final check (``r05_check_final.txt``).

Not run or left open
--------------------

The first round's script ends without writing its final SPEF when it finds nothing to repair, which the second round then needs, and its comment on the failed incremental route still gives the guides as the cause. Both are left as they are, since any change to that script starts its two-hour stage again. ``make signoff`` has still not run in one go from a clean checkout. Two earlier launches of the first round stopped on Tcl errors in its clock-gate feed code (a method that a box does not have, and instance names looked up without their escapes), before the database was changed.
