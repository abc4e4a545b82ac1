r04: global and detailed routing, ECO and finishing
===================================================

The route, ECO and finish stages on the clock-tree database of r03, at 8 threads. Route ran on the files of commit 6bcab4f, finish on those of commit 026e9ef, whose flow changes are the finish stage's input and the renaming of the SRAM clock nets.

Global route
------------

Global routing with M2 derated by 0.50 and M3 to M7 by 0.25 finished without overflow, and repair on global-route parasitics left positive slack (``reports/route_congestion.txt``, ``route_global_slack.txt``):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              482130        151225           31.37%             0 /  0 /  0
   M3              937366        277105           29.56%             0 /  0 /  0
   M4              736539        115579           15.69%             0 /  0 /  0
   M5              815922         66214            8.12%             0 /  0 /  0
   M6              702517         87183           12.41%             0 /  0 /  0
   M7              707612          7914            1.12%             0 /  0 /  0
   Total          4382086        705220           16.09%             0 /  0 /  0

   worst slack max 6.77
   worst slack min 3.33
   tns max 0.00

The repair at global route fixed 3 slew violations (4 buffers), 467 setup endpoints (5 buffers, 102 cells resized, 90 of them to another Vt) and 356 hold endpoints (210 hold buffers).

Detailed route
--------------

The router's violation count by iteration was 15,979, 1,561, 840, 31, 6, 6 and 0, in 1 h 46 min (13 h 14 min of CPU, 28.7 GB peak). Most of the first iteration's markers were on M2 and M3 (re-checks, end-of-line keep-outs and shorts), where the followpin rails take part of the tracks. The wire length is 402,618 um. check_antennas found nothing, as the kit's technology LEF has no antenna rules.

ECO
---

The ECO stage read fresh extracted parasitics of the routed design. It found no setup violation, one slew violation (2 buffers) and 73 hold endpoints (60 hold buffers), and then began to route the touched nets again with the other wires kept.

The clock-tree stage gives the SRAM root and group nets the names of their buffers (``sram_clock_root6926`` is both), and the SPEF reader then takes nodes of those six nets for pins of the instance (STA-1652, "pin sram_clock_root6926:105 not found"). Their parasitics were therefore incomplete in the ECO's timing. The finish stage renames the nets before it writes the database, the netlist and the SPEF.

The ECO's incremental reroute then went wrong: the router reported 686,075 markers at 30% of its first pass. This record first gave missing guides as the cause. Run r05 showed that the guides were there (664,174 read) and the same failure came with them, so the kept wires are what the router could not work with. The run was stopped there, the ECO stage went back to a full reroute and out of the chain, and the finish stage reads the routed database.

Finish and sign-off
-------------------

The finish stage renamed the six SRAM clock nets, placed the fillers, wrote the final database, DEF, netlist and GDS, and extracted the SPEF. Its own report (``reports/final_slack.txt``) read setup +32.7 ps at SS and hold -4.4 ps at FF, with one slew violation (``u_ring.g_lane[3].position[26]_reg/SI``, 324.8 ps against 320 ps).

The whole sign-off run (``signoff run signoff/dclf.toml -j 12 --record``, 26 minutes) gave:

::

   FAIL  structure    4 of 6 items passed, 53 s
   FAIL  electrical   11 of 13 items passed, 605 s
           fail slew/func/SS: 1 pins over; worst u_ring.g_lane[3].position[26]_reg/SI 0.3248 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 611 s
           fail hold/func/FF: -0.000286 ns (at least 0), u_ring.g_bank[2].u_bank.side_data[99]_reg/QN to u_scheduler.entry_value[101]_reg/SI; 1 of 22841 endpoints miss, by 0.000286 ns in all
   PASS  ir           2 of 2 items passed, 1341 s
   PASS  routing      6 of 6 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 1565 s
   SIGNOFF FAIL dclf (not signed off): 25 passed; failed: structure, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``structure`` misses were the output header's constant bits and the reserved input bits, which the interface defines. They were listed under ``[[allow]]`` with that reason, and ``--only structure`` then passed on the same netlist. The hold and slew misses stand in ``signoff/pending`` for the ECO stage. Sign-off's own timing read hold at FF 4 ps better than the finish stage's report.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - Value
   * - setup slack at SS, ``func`` / ``shift``
     - +32.7 ps / +5.55 ns
   * - hold slack at FF, SS, TT
     - -0.3, +5.2, +5.0 ps
   * - clock latency at SS, skew, port skew
     - 443.8 ps, 111.7 ps, 46.5 ps
   * - worst clock slew
     - 34.5 ps
   * - power on the workload, macros
     - 58.8 mW, 50.6 mW
   * - static IR drop
     - 2.5 mV (0.36%)
   * - wire length, vias
     - 402,619 um, 674,341
   * - placed cells, cell area, utilization
     - 69,733, 10,381 um2, 60.1%

The project's final check on the same database and SPEF passed the SLVT share (0%), the hold-buffer area (3,421 buffers, 3.36%) and the SRAM lead (73.1 ps least, ``u_smoothing.u_rows.g_macro[0]``), and failed the clock-pin slew at TT on one clock gate (78.3 ps at ``u_ring.g_lane[0].u_lane_gate.u_icg/CLK``). The floorplan check on the final database passed all 11 items, and the scan shift simulation of the final netlist passed all eight chains.

Report excerpts in ``runs/reports/`` are copied from this run's build folder: the worst setup path at SS and hold path at FF of the finish stage's report (``r04_setup_path.txt``, ``r04_hold_path.txt``), the final global-route congestion (``r04_congestion.txt``), the clock report on the final database (``r04_clock.txt``) and the project's final check (``r04_check_final.txt``), with the SRAM branch table of r03 (``r03_cts_sram.txt``).
