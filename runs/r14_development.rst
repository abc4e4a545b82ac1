r14: first development run of release 2.0 (1 GHz)
==================================================

Release 2.0 implements the block again at 1 GHz from release 1.2's function. This run takes the folded RTL, the RTL changes for the new period and the changed flow from synthesis to a final database in the frozen outline, and runs the whole sign-off on it. It is a development run in the main checkout (``make flow`` and ``make backend`` at 8 threads, with content stamps), not a clean run of a release commit.

Where the time was at 1 GHz
---------------------------

Release 1.2's final database of run r13, timed at 1,000 ps with the 1 GHz constraints and its own SPEF (``make slack-table``, ``runs/reports/r13_slack_table_1ghz.txt``), fails 2,988 endpoints, down to -223.7 ps. The same script on the same database at 1,250 ps gives r13's figures (worst +26.3 ps, loop +26.4 ps, least output slack +213.3 ps, port offset 58.3 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ps)
     - Fix
   * - loop
     - 192
     - 192
     - -223.6
     - synthesis for 750 ps, placement repair with SLVT, the lanes' clock gates on one leaf
   * - transform
     - 2,383
     - 1,586
     - -223.7
     - the result saturation decoded from the sum
   * - multipliers
     - 1,041
     - 604
     - -217.3
     - synthesis and placement repair
   * - smoothing
     - 2,103
     - 142
     - -205.7
     - synthesis and placement repair
   * - stall to clock-gate enables
     - 137
     - 19 (9 from the stall)
     - -191.8 (-36.9)
     - the stall copies as four wrapper instances, each placed in its region
   * - stall and grants to SRAM enables and addresses
     - 90
     - 60 (48 from the stall)
     - -196.3 (-191.8)
     - address selects and the quantized row store's enable off the stall and the grants
   * - SRAM outputs, input ports, output ports
     - 1,120, 256, 119
     - 0
     - +554.4, +50.3, +83.3
     - none needed
   * - other register inputs
     - 3,565
     - 385
     - -211.0
     - synthesis and placement repair
   * - port registers' offset from the mean
     - 372 registers
     - 
     - 58.3 against 50
     - port registers brought toward the mean after the scan reorder

Synthesis had merged the four stall copies into one flip-flop and the four reset copies into another (one each in the netlist of the folded RTL). Each copy is now an instance of ``region_register``, synthesis stops unless it counts four of each, and the placement stage puts each copy at the centre of the endpoints that it reaches. On the saturation path the compare now comes straight from the accumulator, and the synthesized netlist at 1,000 ps went from +24.3 to +174.3 ps into the value registers (wire-load free), the function proved equal over every 36-bit sum.

Changes
-------

- RTL (commits 5d41bf8 and 3f75ea3): the stall and reset copies as ``region_register`` instances, the saturation decode, and the SRAM address selects of the ring and the quantized row store without the stall and the grants. On the first 1 GHz placement, with a 250 ps SRAM lead at SS taken off, that took the Q0 and Q1 enables from -43.9 to +104.9 ps and the ring addresses from -104.6 to -52.0 ps. The ring banks' enables, whose worst starts are in the transform's fetch control, and the dequantized rows' enables were left to the repair after the tree. Every change kept the locked testbench passing (``bench`` 14 of 14, lines 100%, branches 98.8%, mutants 29 of 30 and 20 of 20).
- Flow through placement (commit f25c496): SLVT in the layout and in every stage from placement on, with SLVT flops, buffers and clock inverters barred, and a setup repair at placement with a 30 ps margin. A power recovery after it was tried and dropped: it halved the worst slack, left 1,179 slew violations on the cells that it downsized, and the repair that restored the margin left more SLVT (293 cells) than the first repair alone (243).
- Clock tree (commit 3008624): each lane's loop clock gates on one leaf net with equal depth, the port registers moved toward the mean after the scan reorder, the SRAM lead at SS bounded at 350 ps.
- ECO rounds (commits b1bd0a1 and 9a23fd3): setup misses down to -50 ps left to threshold-voltage swaps in the second round, see below.

The run
-------

``make flow`` and ``make backend`` at 8 threads in the main checkout, with the placement inputs of commit f25c496 and the later stages of commit 9a23fd3 (the stamps kept every stage whose inputs did not change). Stage times:

::

   synth 90 s, floorplan 16 s, scan 11 s, pdn 101 s, global_place 351 s, place 264 s
   clock_tree 356 s, cts 543 s, cts_clock 81 s
   route 9657 s
   eco 145 s, eco_hold 89 s, finish 220 s, final_clock 135 s

That is 12,059 s (3 h 21 min) from synthesis to the final clock report, against 2 h 48 min for release 1.1's backend in run r13. The route stage took 9,657 s, 1,414 s more than in r13, in its repair and hold repair at global route (4,140 hold buffers after it, from 1,846 after the tree) and in the detailed route's last iterations (49, 12, 11, 11 and 0 markers).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - placement, ideal clocks
     - -141.2 before repair, +30.1 after
     - 
     - 307 SLVT cells (0.5%), 9,902 um2 of cells
   * - clock tree with its repair
     - +20.0
     - +0.5
     - 1,846 hold buffers (1.40%), port offset 33.9 ps at SS
   * - global route estimate
     - +10.0
     - +8.2
     - no overflow, 0 electrical violations
   * - first ECO round, extracted
     - -43.6 (14 endpoints)
     - +1.4
     - left to the second round
   * - second ECO round
     - +8.9 after 3 swaps
     - +3.6 after one clock swap
     - no wire changed

The first ECO round first ran with a threshold of -30 ps for setup misses, so it repaired on the extracted parasitics and started a full reroute. Its repair met the 14 misses with three threshold-voltage swaps and no new cell. The reroute would have taken about two hours for no wire change, so the round was stopped, the threshold set to -50 ps (commit 9a23fd3) and the round run again: it left the misses to the second round, whose swaps took setup to +8.9 ps.

Final database
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14 (1 GHz)
     - Run r13 (release 1.2, 800 MHz)
   * - setup at SS, ``func``, sign-off
     - +8.9 ps
     - +26.3 ps at 1,250 ps
   * - hold, sign-off
     - +0.9 ps
     - +7.0 ps
   * - worst setup of the slack table at SS (``runs/reports/r14_slack_table.txt``)
     - +8.9 ps (transform), 0 failing endpoints in every class
     - -223.7 ps when timed at 1,000 ps
   * - loop slack (``runs/reports/r14_loop_slack.txt``)
     - +21.7 ps, lane 2's head
     - +26.4 ps at 1,250 ps
   * - port registers' offset from the mean, SS, TT, FF
     - 32.2, 21.9, 17.7 ps
     - 58.3 ps at SS
   * - register clock arrival at SS, skew
     - 374.4 to 470.1 ps, 95.7 ps
     - 377.2 to 493.8 ps, 116.6 ps
   * - SRAM lead, least at FF, most at SS
     - 60.7 ps (Q0), 257.9 ps (C1)
     - 74.0 ps, about 290 ps
   * - lanes' loop clocks at SS, launch late less capture early
     - 65.0 to 70.0 ps
     - 
   * - cell area
     - 10,516.1 um2
     - 10,330.0 um2
   * - hold buffers
     - 4,176, 297.4 um2, 2.83%
     - 4,352, 3.06%
   * - SLVT
     - 782 of 72,779 cells, 1.1%
     - none
   * - cell and clock power at TT on the workload
     - 9.97 mW: clock network 3.37, sequential 2.94, combinational 3.65 (sign-off ``power`` at TT; 65.40 mW with the macros)
     - 7.89 mW
   * - static IR drop
     - 2.69 mV on VDD and 2.83 mV on VSS (0.40%) at 65.4 mW
     - 2.52 mV
   * - scan chains
     - 8 of 1,336 flops
     - 1,334 to 1,340

The clock figures are the project's clock report (``runs/reports/r14_final_clock.txt``), the area, hold buffer and SLVT figures its final check. The own checks passed on the final database: floorplan and scan 11 of 11, final 7 of 7 (with ``sram_lead_slow``), shift simulation 10 of 10, four-state 2 of 2 on the RTL and 2 of 2 on the synthesized netlist.

Sign-off
--------

``signoff run signoff/dclf.toml --record --out build/signoff/dclf -j 10`` on the final database gave SIGNOFF PASS in 27 min 24 s: 28 passed, with ``lock`` 3 of 3, ``bench`` 14 of 14, ``gatesim`` 22 of 22, ``coverage`` 3 of 3, ``mutants`` 2 of 2 (29 of 30 and 20 of 20), ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``slack`` 36 of 36, ``clocks`` 10 of 10, ``electrical`` 13 of 13, ``power`` 3 of 3, ``ir`` 2 of 2, ``drc`` 3 of 3, ``lvs`` 7 of 7 and ``routing`` 6 of 6. ``record`` was not applicable, because the run wrote its 15 figures to ``runs/signoff.csv`` (setup +8.93 ps, hold +0.91 ps, 10,516.1 um2, 416,614 um of wire, 65.40 mW), which the next run is compared with. Its figures: port offset 32.2 ps at SS, 22.6 ps at TT and 18.9 ps at FF (``clocks``), worst clock-pin slew 44.4 ps at TT, cell and clock power 9.97 mW at TT on the workload (clock network 3.37, sequential 2.94, combinational 3.65; 55.43 mW of macros), static drop 2.69 mV on VDD and 2.83 mV on VSS. The one mutant survivor is the stall copies' reset term (``rtl/stall_control.sv``, ``~rst`` stuck at 0), which the run reports and the bars allow.

Sign-off's hold slack (+0.91 ps) is 2.7 ps below the flow's own figure after the second ECO round (+3.6 ps), which reads the first round's extraction.

Not run or not met
------------------

- This is a development run in the main checkout, not a clean ``make signoff`` of a release commit, so release 2.0 is not signed off by it.
- The hand-off views: ``make views`` stopped on the shift-mode SDC, whose session needs run-time copies of the SLVT sequential Liberty too (``flow/views.mk`` now makes them). The views were not built again after that fix, so ``make check-views`` ran only in part (the functional SDC's text check passed).
- The views' bad inputs, the trial top and the integration notes' figures were not run on this database.
- The held-wire route step of release 1.2 was not tried on this database.
- The first ECO round's stopped attempt cost about seven minutes, which the stage times above leave out.

