r03: clock tree with the SRAM branch from the pin
=================================================

The clock-tree stage on the placed database of r02, split into two stages: ``clock_tree`` (tree builder, leaf fixes, balancing behind the clock gates, branches for scattered registers) and ``cts`` (SRAM branch, constraints with the built tree, electrical, setup and hold repair).

First attempts
--------------

The stage as it stood legalized after the leaf buffers were moved, but it found no tap on the register trunk early enough for the SRAM groups, and each try cost a full re-time:

::

   branch sram_8: no trunk net reaches 199.1 ps, best predicted 262.2 ps
     earliest driving register u_ring.g_lane[2].position[62]_reg/CLK
   branch sram_8: no trunk net reaches 178.5 ps, best predicted 278.3 ps

Balancing the gated subtrees alone took 18 minutes, because every clock-arrival query updated the required times of the whole design after each inserted buffer. Querying arrivals only brought the tree stage, up to the scattered-register branches, to 174 s.

Diagnosis
---------

A branch taken straight from the pin, with a repeater every 70 um, still reached the ring banks too late. The hold path into ring bank 0 at FF read:

::

     3   29.9   99.6   33.0   33.0 ^ clk (in)
     5   19.8   17.2   28.8   61.7 ^ sram_clock_root6926/Y (BUFx12_ASAP7_75t_L)
     1   11.7   11.4   36.7   98.4 ^ sram_clock_repeater6930/Y (BUFx12_ASAP7_75t_L)
     1   11.7   10.4   27.0  125.5 ^ sram_clock_repeater6929/Y (BUFx12_ASAP7_75t_L)
     1   11.7   10.4   26.9  152.4 ^ sram_clock_repeater6928/Y (BUFx12_ASAP7_75t_L)
     2   54.1   36.6   33.0  185.4 ^ sram_clock_group6927/Y (BUFx12_ASAP7_75t_L)
                35.6   10.8  196.2 ^ u_ring.g_bank[0].u_bank.u_macro/clk (fakeram7_256x256)

The ring banks' clock pins sit at the north ends of their channels (y = 235.2 um), about 315 um of wire from the pin, and each macro clock pin loads 25 fF. The registers that drive the ring arrive at 238 ps at FF, so the leads were 59 and 30 ps for the two ring channels, and 141 ps for the row stores on the south edge.

Fix
---

The SRAM branch starts at the pin. Each channel's group buffer is a BUFx16f. BUFx12 delay stages go in front of the register tree at the pin until every group leads by 75 ps at FF, and each group above 110 ps gets BUFx2 delay stages of its own, counted from a measured first stage. From ``reports/cts_sram.txt``:

::

   3 delay stages in front of the register tree
   group    stages   delays  lead ps  macros
   0             4        1    101.6  u_ring.g_bank\[0\].u_bank.u_macro u_ring.g_bank\[1\].u_bank.u_macro
   1             5        0     82.3  u_ring.g_bank\[2\].u_bank.u_macro u_ring.g_bank\[3\].u_bank.u_macro
   2             2       10     93.1  u_rows.g_macro\[0\].u_row.u_macro u_rows.g_macro\[1\].u_row.u_macro
   3             2       10     93.5  u_smoothing.u_rows.g_macro\[0\].u_row.u_macro u_smoothing.u_rows.g_macro\[1\].u_row.u_macro
   4             2       10     93.6  u_smoothing.u_rows.g_macro\[2\].u_row.u_macro

Figures after the stage, on placement parasitics (``reports/cts.txt``, ``cts_slack.txt``, ``cts_clock.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r02, placement)
     - After the tree
   * - setup WNS at SS, 20 ps repair margin
     - -24.3 ps
     - +19.7 ps
   * - hold WNS at FF, 5 ps repair margin
     - \-
     - +2.2 ps
   * - hold buffers
     - \-
     - 3,065, 312.8 um2 (2.98% of cell area)
   * - register arrival at FF (earliest, latest, mean)
     - \-
     - 253.5, 325.9, 294.2 ps
   * - register arrival at SS
     - \-
     - 410.5, 538.5, 484.4 ps
   * - clock-pin slew at TT, worst
     - \-
     - 56.1 ps at a ring clock gate, none over 60 ps

The SRAM lead at SS is about three times the one at FF, since the register tree is buffer delay and the SRAM branch mostly wire. The setup repair absorbed it on the register-to-macro paths. The leads and slacks are estimates from placement parasitics and the macros' typical-only views, and are judged again after routing.
