r09: development run of release 1.1
===================================

Release 1.0.1 (run r07's database) meets every target but spends 726.2 um2 (6.75% of the cell area) on 7,115 hold buffers and 3.12 mW on the clock network. This run finds where both go, changes the clock tree stage, the tree stage's hold repair and the scan chain order on the frozen RTL, outline, pin plan, macro placement and power grid, and carries the changed flow from run r07's placement to a final database. The figure record is renewed from that database.

Where the hold buffers are
--------------------------

``make hold-table`` classifies every hold buffer of a final database by the worst hold path through it at FF, and compares the route stage's estimate with extraction at the endpoints of each class (``runs/reports/r07_hold_table.txt``). On run r07:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Share of cell area
     - Skew, median (ps)
     - Estimate error, median and worst (ps)
   * - scan chain link
     - 4,223
     - 4.01%
     - 0.7
     - 3.0 and 23.5
   * - macro pin
     - 2,014
     - 1.91%
     - 118.4
     - -15.5 and -0.1
   * - port
     - 250
     - 0.24%
     - 1.6
     - 0.4 and 31.6
   * - register to register
     - 628
     - 0.60%
     - 6.6
     - 2.1 and 15.2
   * - reset
     - 0
     - 0
     -
     -

A chain link joins two flops whose clocks arrive, on the median, 0.7 ps apart, yet 4,182 links carry a buffer. The hold check counts the derate on the part of the two clock paths that they do not share, so what matters is where the paths part. In run r07's final database, of the 3,632 links between flops on one leaf net 5 carry a hold buffer, and of the 7,035 links between leaf nets 4,294 do. A link's effective skew, the capture flop's late arrival less the launch flop's early arrival less the pessimism of the shared part (at FF, on r07's tree stage database), predicts the buffers: 25 of the 5,286 links under 4 ps carry one, and 3,851 of the 4,160 links over 8 ps.

The macro pin class holds the paths from the SRAM outputs to their capture registers. The SRAM branch leads the register tree by 60 to 110 ps at FF, and at SS by about 275 ps, where these paths bind. The estimate is pessimistic on them at FF.

Where the clock power goes
--------------------------

``make clock-power`` splits sign-off's clock network power by part (``runs/reports/r07_clock_power.txt``). On run r07, at TT on the workload: leaf buffers 1.24 mW (1,069 ``BUFx12``, ten registers each on the median), the tree builder's inner buffers 0.57 mW, its 76 delay buffers 0.45 mW, the clock wire 0.41 mW, the SRAM branch 0.21 mW, the clock gates 0.07 mW and the tree builder's 840 dummy loads 0.06 mW of their own. The dummy loads also load the leaf nets, and they take 72.6 um2. The gated flops see 0.154 clock pulses per cycle on the mean. The busiest gate is ``u_transform.u_control_gate.u_icg`` (0.96), and the gates of the smoothing, which hold most flops, pass about 0.22.

Changes
-------

The clock tree stage builds the register tree without dummy loads and with ``BUFx6f_ASAP7_75t_L`` as the sink-cluster buffer. The SRAM branch, the common delay stages at the pin and the clock-gate feeds are unchanged, and every tree change lies ahead of the SRAM lead loop in ``flow/cts.tcl``, which derives the lead again on the new tree.

``flow/cts.tcl`` reorders the scan chains on the built tree, before the first hold repair (``scripts/scan_reorder.tcl``). Each chain keeps its flops, its ends and the location order. Each step takes the next flop from the first 40 unvisited flops in that order, or from the unvisited flops on the current leaf net within 15 um, at the least cost in link length, plus 1 um for every ps of effective skew over 2 ps, plus 0.1 um for each place skipped.

After each hold repair, in the tree and route stages, every hold buffer is tried in ``HB1xp67``, ``HB2xp67`` and ``HB3xp67``, least area first, and keeps the first under which its paths and its driver's paths still meet the margin (``scripts/hold_sizing.tcl``). The repair puts in ``HB4xp67``, which gives the most delay for its area (35 ps for 0.102 um2 at FF, against 13 ps for 0.058 um2 for ``HB1xp67``), so the last buffer of a path often gave far more delay than the path lacked. A second repair follows the resizing.

The final check gained ``hold_buffer_loads``, which fails on a hold buffer that drives no pin.

The hold margins stay at 5 ps in the tree stage and 16 ps in the route stage for every class. The table's worst estimate errors are 23.5 ps on chain links, 31.6 ps on ports and 15.2 ps on register paths at FF, none under the 16 ps margin. The macro pin paths are pessimistic at FF, but they bind at SS, where the table does not compare.

Tree trials
-----------

The tree was built five ways from run r07's placement, with the clock tree stage alone and its other steps unchanged, and measured on placement parasitics at the end of that stage. Power is that of the clock network's cells at TT, with the activity of every clock gate's pins taken from r07's sign-off run and the rest propagated. These trials ran from scratch copies of the stage and a measuring script, which are not in the repository.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew at SS and FF (ps)
     - Clock cells
     - Their area (um2)
     - Power (mW)
   * - r07's (``BUFx12`` throughout, dummy loads)
     - 128.2 and 72.4
     - 2,417
     - 444.5
     - 2.925
   * - no dummy loads
     - 100.5 and 54.9
     - 1,563
     - 368.6
     - 2.746
   * - no dummy loads, ``BUFx4`` sink clusters
     - 121.5 and 62.2
     - 1,941
     - 351.1
     - 2.568
   * - no dummy loads, ``BUFx6f`` sink clusters
     - 127.3 and 67.7
     - 1,565
     - 328.5
     - 2.511
   * - no dummy loads, ``BUFx8`` sink clusters
     - 96.7 and 50.8
     - 1,704
     - 367.5
     - 2.651

The worst register clock-pin slew at TT was 30.1 ps in every trial with no dummy loads (30.5 ps in r07's tree), against the limit of 60 ps. ``BUFx6f`` was taken for the least power, at the skew of r07's tree. With ``BUFx4`` the clusters were smaller and more numerous. The ``BUFx8`` tree had the least skew, and it was left for a later release since it gives back 0.14 mW of the saving.

Tree stage
----------

``make build/dclf/cts.odb`` at 8 threads on a copy of run r07's build folder, from commit 47d3f77's flow files less comments, rebuilt the clock tree and tree stages:

::

                                  location  reordered
   links                             10667      10667
   links across leaf nets             7044       1980
   links over 4.0 ps of skew          5214       1172
   link length (um)                  22085      25742
   2 link buffers removed

   hold buffers     1833
   hold area        151.4 um2 of 10218.1 um2 (1.48%)
   hold masters     HB1xp67_ASAP7_75t_R 415 HB2xp67_ASAP7_75t_R 279 HB3xp67_ASAP7_75t_R 644 HB4xp67_ASAP7_75t_R 495

Run r07's tree stage ended with 3,065 hold buffers, 312.8 um2 (2.98%). The link length is the sum of Manhattan distances between flop centres, 3,657 um more, which the route stage's total wire must absorb within 2% of r07's 411,998 um. The two buffers removed were the placement's repair buffers on links that no longer exist. The resizing left the worst hold path at -3.15 ps against the 5 ps margin, and the second repair added one buffer. After the last legalization the stage read -6.98 ps of hold at its end, on an input port path and on SRAM output paths at SS (r07: +2.23 ps), which the route stage's repair takes up. On this database the floorplan and scan check passed 11 of 11 (chains of 1,334 and 1,335 flops), and the shift simulation passed 10 of 10 through all eight reordered chains, run on a copy in which the nets named after their drivers were renamed as the first ECO round does, since Icarus refuses a netlist in which a net and an instance share a name.

Route stage
-----------

The route stage ran in two sessions at 8 threads: ``flow/route.tcl`` up to its global-route slack report, with a development exit added there that writes the database, and then the rest of the stage, antenna check and detailed route, from that database. Its steps are otherwise those of the flow. The first session took 35 min. The hold repair found 2,670 endpoints under the 16 ps margin (r07: 4,142), the resizing changed 2,858 of 4,288 hold buffers and left the worst path at +1.26 ps, and the second repair mended 151 endpoints. Eleven clock-gate pins got a feed, four of them over 50 ps on the estimate, the ring banks' side gates at 55.4 to 61.4 ps (r07: seven feeds). The global route had no overflow and read +10.06 ps of setup and +9.16 ps of hold (r07: +7.81 and +15.43 ps). Its worst hold paths run from the SRAM outputs to their capture registers at SS, the worst through a resized ``HB3xp67`` with a 67 ps slew at the register.

The second session started at 07:42 and routed in 1 h 55 min to 0 router markers, at 28.5 GB at peak. The marker counts after each pass were those of r07 (16,668 after the first against 16,652), and r07's detailed route took 2 h 15 min. The wire came to 416,587 um, 1.1% over r07's 411,998 um, with 690,195 vias.

ECO rounds and finishing
------------------------

The ECO rounds and the finish stage ran from the flow's scripts, unchanged, in 165, 97 and 217 s. The first round read, on extraction:

::

   before  setup     33.6 ps  hold      2.4 ps  electrical 14  gate clock slew 27.2 ps at u_ring.g_bank[1].u_bank.u_side_gate.u_icg/CLK
   left to the second round: hold 2.4 ps, 14 slew violations
   nothing to repair

So the 16 ps margin held, and no cell was added after routing. The second round made five LVT swaps on slew drivers and two clock-buffer swaps, which raised hold from +2.4 to +4.6 ps at unchanged setup, but four pins stayed over their slew limit (``runs/reports/r09_eco_hold.txt``). They are the loads of two nets, each driven by a ``BUFx2_ASAP7_75t_R`` that the placement's repair had put in, 94 um from its two loads, at 397.6 and 391.9 ps against 320 ps. No threshold-voltage swap brings them under. The global route's estimate already read 431.4 and 377.6 ps on them, so the route stage had left them. Its electrical repair now runs again after the last legalization, for up to three rounds, until the estimate has no violation (``flow/route.tcl``).

The final database of r09 therefore has four slew violations, and the sign-off ``electrical`` check was not run on it. The other figures of this section come from it.

Figures
-------

The figure record (``runs/signoff.csv``) was renewed from r09's final database with ``signoff run signoff/dclf.toml --only placement,routing,slack,power --record`` (``placement``, ``slack``, ``power`` and ``routing`` passed, 31 min at 6 jobs), since the cell area moved by 4.7%. The project's own checks passed on the same database: the final check 6 of 6, the floorplan and scan check 11 of 11, and the shift simulation 10 of 10 through the eight reordered chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r07
     - Run r09
     - Release 1.1 aim
   * - hold buffers (final check)
     - 7,115, 726.2 um2, 6.75%
     - 4,343, 315.8 um2, 3.08%
     - at most 3.5%
   * - cell area (final check, sign-off ``placement``)
     - 10,760 um2
     - 10,245.5 um2 (-4.8%)
     - at most 10,437 um2
   * - cell and clock power at TT on the workload (sign-off ``power``)
     - 8.27 mW (clock 3.12, sequential 2.33, combinational 2.82)
     - 7.87 mW (clock 2.73, sequential 2.33, combinational 2.81), -4.8%
     - at most 8.02 mW
   * - total power
     - 58.85 mW
     - 58.45 mW
     - reported
   * - setup at SS, ``func``, extracted (sign-off ``slack``)
     - +26.2 ps
     - +33.6 ps
     - at least 0
   * - hold at FF, extracted (sign-off ``slack``)
     - +7.2 ps
     - +7.1 ps
     - at least 0
   * - register clock skew at SS (flow's clock report)
     - 108.6 ps
     - 122.7 ps
     - reported
   * - port offset at SS (flow's clock report)
     - 49.0 ps
     - 60.7 ps
     - at most 62.5 ps
   * - SRAM clock lead at FF (final check)
     - 73.5 ps
     - 72.5 ps
     - 60 to 110 ps
   * - worst clock pin at TT (final check)
     - 38.3 ps
     - 37.1 ps
     - at most 60 ps
   * - wire
     - 411,998 um
     - 416,587 um (+1.1%)
     - within 2% of r07
   * - slew violations after the second ECO round
     - 0
     - 4
     - 0

The combinational power did not move with 2,772 fewer hold buffers, and the whole saving is the clock network's. The port offset, the largest distance of a port-path register's clock arrival from the mean of all registers, rose with the skew to 60.7 ps, 1.8 ps under the flow's limit of 5% of the period. The sign-off ``slack`` check, which times the port budgets from the mean arrival, passed.

Hold buffers by class, before and after (``runs/reports/r07_hold_table.txt`` and ``runs/reports/r09_hold_table.txt``):

.. list-table::
   :header-rows: 1

   * - Class
     - r07 buffers, area
     - r09 buffers, area
     - r09 estimate error, median and worst (ps)
   * - scan chain link
     - 4,223, 431.0 um2
     - 752, 47.6 um2
     - 2.3 and 23.7
   * - macro pin
     - 2,014, 205.5 um2
     - 2,509, 192.6 um2
     - -15.3 and 7.2
   * - port
     - 250, 25.5 um2
     - 269, 22.9 um2
     - 0.1 and 41.3
   * - register to register
     - 628, 64.1 um2
     - 813, 52.7 um2
     - 1.9 and 16.6

The macro pin and register classes got more, smaller buffers. The estimate puts every clock pin 17 to 53 ps later than extraction at FF (42.5 ps on the median), while the clock nets' own wire delays agree within 0.3 ps on the median, so the error builds up in the tree's cell delays and is mostly shared by launch and capture.

Clock network power by part, before and after (``runs/reports/r07_clock_power.txt`` and ``runs/reports/r09_clock_power.txt``), in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - r07
     - r09
   * - trunk and common delay stages
     - 0.016
     - 0.016
   * - tree builder's inner buffers
     - 0.569
     - 0.477
   * - tree builder's delay buffers
     - 0.449
     - 0.433
   * - dummy loads
     - 0.057
     - 0
   * - balance, split and scattered-register branches
     - 0.052
     - 0.048
   * - leaf buffers
     - 1.242
     - 0.995
   * - clock gates
     - 0.073
     - 0.073
   * - clock-gate feeds
     - 0.040
     - 0.062
   * - SRAM branch
     - 0.212
     - 0.212
   * - clock wire
     - 0.411
     - 0.409
   * - clock network
     - 3.120
     - 2.725

The clock gates' enable rates on the workload are those of r07, since the RTL and the workload are unchanged: 0.154 clock pulses per cycle on the mean over the 10,654 gated flops, from 0.96 at the control gates of the transform and the scheduler down to about 0.22 at the smoothing's gates. One tree buffer of r09, ``clkbuf_1_0_0_clk_regs``, drives nothing; the clock tree stage now removes such buffers.

.. image:: images/r09_routed.png

The picture is r09's routed database, written by the finish stage (``scripts/layout_picture.py``): the floorplan, the grid and the macros are those of r07.

Not run
-------

A global-route trial of the new route stage from r09's tree-stage database, its first session again at 8 threads, read 7 violations before the new rounds. One round repaired 11 nets with 19 buffers, and the estimate then had none, at +10.06 ps of setup and +9.16 ps of hold. The removal of idle tree buffers was tried on the clock tree stage alone from r07's placement, where it removed one buffer.

``make views check-views`` at 4 threads on r09's final database, in the same build folder, rebuilt the hand-off views and passed every view check in 50 min: the SDC 6 of 6 (largest difference 0.73 ps against flat timing), the timing models 8 of 8 (at every timed port between 1.7 and 2.5 ps below derated flat timing at SS and FF) and the abstract 10 of 10. These are not the release's views, and their bad inputs and the trial top were not run on them.

The sign-off groups other than ``placement``, ``routing``, ``slack`` and ``power`` were not run on r09, and ``electrical`` would fail on its four slew violations. The route stage's new electrical rounds and the removal of idle tree buffers came after this run, so r09 does not show them, and the clean run of the release commit is the first to carry them.
