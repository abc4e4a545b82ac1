Design review
=============

The plan was reviewed twice by readers who had no part in it and had only the requirements and the plan. Each finding below is a concrete case worked through the plan, with the change that the plan and the specification took and the test or run that covers it. Test names are runs of the top-level testbench (``+test=NAME``) with the case files of the same purpose in ``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``s_axis_tready`` followed the reset pin and rose a cycle before the parser left reset, so a beat offered in that cycle was accepted and lost. A low ``m_axis_tready`` through reset froze every clock-gate enable, so gated valid bits were never cleared.
     - high
     - The pin register holds the port registers low and the last regional copy releases them. During reset every clock-gate enable is forced on, the stall is forced off and SRAM enables are low. The minimum reset length is given on the interface page.
     - ``resets`` (mid-traffic, ``m_axis_tready`` low, a transfer in the first cycle after reset, minimum length from a random start), and the four-state reset simulation
   * - R2
     - With single-port row macros the row y write and the row y+1 read meet in the first three positions of every row, costing three cycles a row, and groups three or fewer wide read north before it is written.
     - high
     - The lanes keep the first three quantized positions of each row in flip-flops, so narrow groups run from these registers alone. The dequantized rows need no such registers: the write of row y+1 and the reads of rows y and y-1 go to three different macros at every edge, so no macro is read and written in one cycle at any width.
     - ``thru8`` (1.0 cycle per position at W = 256; the run fails above 1.0), ``edges`` (widths and heights 1, 2, 3, 4 and 256)
   * - R3
     - A read issued at the edge where the registered ready falls is lost, because the capture register holds and the macro output is undefined once its enable falls.
     - high
     - Every SRAM wrapper has a side register that catches the macro output at the first stalled edge and is selected when the stall ends.
     - ``stalls`` (one-cycle drops, toggling, long holds) and the random ready of every other run
   * - R4
     - One broadcast value serves only one line's coefficients, so a 64x64 varblock takes 6 x ceil(8 / lanes) cycles per position, and two or three lanes miss the 12-cycle worst case.
     - high
     - ``MAC_LANES`` is 4. A cell count far from the plan corrects the plan, not the lane count.
     - ``thru64`` (goal ``bench_cycles_per_position_64x64`` at most 12.0; the run fails above 12.0), and the cell count of the first synthesis in ``runs/``
   * - R5
     - A group's last row was smoothed only when a next row arrived, so a single group never completed, and a large varblock that crossed the group edge waited forever.
     - high
     - The last rows of a group are written out at the group end while the input is held. Varblocks are checked at their top-left position and demoted when misaligned, outside the group or inside another.
     - ``bands`` (single-group frame, a group ending in a 64x64 band, a varblock crossing the edge), ``malformed`` (early, late and missing ``tlast``, malformed varblocks), and the watchdog of every run
   * - R6
     - A new configuration overwrote the previous one while the previous frame's groups were still in the block.
     - high
     - Two configuration banks, a bank bit on every position and ring row, and a third configuration held until a bank is free.
     - ``frames`` (back-to-back frames whose settings all differ, unequal groups), ``malformed`` (three configurations in a row)
   * - R7
     - Reciprocals of small multipliers do not fit a 16-bit value with 14 fraction bits, so the normalized gap came out 32 times too small.
     - high
     - Reciprocals are a 16-bit mantissa with 14 fraction bits and a 5-bit left shift, and the gap saturates at 1.0, in the model and the RTL.
     - ``extremes`` (multipliers 2^-14, 0.5 and the largest code), and the model's own hand-worked cases
   * - R8
     - The stated macro power is added to the macros' own Liberty power, so the drop analysis loads about 50 mW of macro power, not 30 mW.
     - medium
     - The limits keep the stated figures as additions, which is pessimistic by the Liberty part, and the grid is sized for it in the plan.
     - the sign-off ``ir`` check at 3%

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A sink may wait for ``m_axis_tvalid`` before it raises ``m_axis_tready``. With the raw ready captured, a low ready froze the empty pipeline, so no beat ever reached the output and the block hung.
     - high
     - The east copies capture ``m_axis_tready OR NOT m_axis_tvalid``, so the block stops only when a valid beat is refused.
     - ``stalls`` (a sink that waits for ``tvalid``)
   * - S2
     - A group 256 wide and 17 high with 64x64 varblocks on rows 0 to 15 wrote its last row directly into the slot that still held row 0 for unfinished varblocks.
     - high
     - Every row, the last one included, takes a ring slot in order and is written only once its slot is free. The ring slot is the running row count, not the row number.
     - ``bands`` (the 256 x 17 group)
   * - S3
     - An early ``tlast`` left the row in progress and the rows below out of the ring, and an accepted varblock waited for them forever.
     - high
     - After an early ``tlast`` the parser completes the group with padding positions while ``s_axis_tready`` is low.
     - ``malformed`` (early ``tlast`` inside an accepted 64x64 varblock)
   * - S4
     - Configurations of abandoned frames were never released, because a bank was freed only after a last varblock, so a third configuration blocked the input until reset.
     - high
     - A first configuration beat ends the previous frame. An open group is padded, and a bank is released once its frame is closed and the last beat of its last group has been passed to the output buffer, at once if it had no group.
     - ``malformed`` (abandoned frames with and without positions, three configurations in a row)
   * - S5
     - The chroma-from-luma sum and the transform's partial sums had no overflow rule, so two correct readings gave different results.
     - medium
     - The chroma-from-luma sum saturates. Transform and smoothing sums are formed exactly and rounded and saturated once.
     - ``extremes`` (saturation in chroma-from-luma and in the transform)
   * - S6
     - The error bit went into the next output beat, which depended on stalls and input gaps, so the same input gave different outputs and the damaged group could not be found.
     - medium
     - Errors belong to a group and are reported in the header of that group's last beat. An error between groups belongs to the next group.
     - ``malformed``, and the random gaps and ready of every run, checked beat for beat against the model

Noted without a failing case
----------------------------

The second review judged the SRAM input hold, met by clock skew, marginal at the fast corner with a 40 ps early branch, so the plan sizes the SRAM branch at FF with a lead of at least 60 ps. The project's final check measures the lead of every macro over the registers that drive it (``sram_lead``), and a database in which one macro is clocked from a register leaf must fail it.

The cases that the reviewers listed as next are covered as follows. Ring slot numbering across a group boundary at a height that is not a multiple of 16 runs in ``bands`` (a 17-high group). A stall against the SRAM side register runs in ``stalls``. The insertion delay to the east output registers against the output budget is judged by the sign-off timing checks, whose port budgets count from the mean clock arrival at the registers.

Release 1.1
-----------

Release 1.1 recovers the area and power that hold repair and the clock tree took in release 1.0.1, on the frozen RTL and outline. These are the cases that the work had to guard against, each with the fix and the run or check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - Id
     - Failing case
     - Fix
     - Shown by
   * - R1
     - A smaller hold margin in the route stage lets hold misses below -10 ps reach extraction, and the first ECO round then adds cells and starts a full reroute of about two hours.
     - The route stage keeps its 16 ps margin for every class of path. The worst estimate errors in the hold table of run r07 are 23.5 ps on chain links, 31.6 ps on ports and 15.2 ps on register paths, so no class earns a smaller one. The area comes back from the chain order and the resizing of hold buffers instead.
     - ``make hold-table`` on r07 and r10. The first ECO round repaired nothing in run r09 (hold +2.4 ps and setup +33.6 ps on extraction) and in the clean run r10 of release 1.1 (hold +3.3 ps and setup +26.3 ps).
   * - R2
     - A power target that hold buffers and threshold voltage cannot reach. Run r05 had half the hold buffers of r07 and read only 0.07 mW less, and cell leakage is 0.02 mW in all, against the 0.25 mW to recover.
     - The power comes back from the clock network. The register tree loses the tree builder's dummy loads and drives its sink clusters with ``BUFx6f`` in place of ``BUFx12``.
     - ``make clock-power`` on r07, r09 and r10, and the tree trials of run r09. Run r10's sign-off ``power``: 7.85 mW of cell and clock power (clock network 2.71 mW), against 8.27 mW (3.12) in r07.
   * - R3
     - A clock-tree trim takes the SRAM clock lead under 60 ps or a clock-gate clock pin over 60 ps at TT.
     - Every change lies in the clock tree stage, ahead of the lead loop of the tree stage, which derives the delay stages and the lead again on the new tree. The SRAM branch, the common delay stages at the pin and the clock-gate feeds are unchanged, and the route stage still feeds every gate pin over 35 ps on its estimate.
     - The final check of run r09: least SRAM lead 72.5 ps at FF, worst clock pin 37.1 ps at a macro and 27.2 ps at a clock gate. The final check of run r10: 74.0 ps, and 37.0 ps at a macro (25.7 ps at a clock gate in the flow's clock report).
   * - R4
     - A reorder by clock arrival alone strings together flops of distant leaf groups, and the scan wire across the block lengthens the detailed route.
     - The reorder keeps each chain's flops, ends and location order, and looks only 40 places ahead, or within 15 um on the same leaf net.
     - The tree stage's reorder report of run r09: 3,657 um more link length (22,085 to 25,742 um between flop centres). The routed wire of r09 came to 416,587 um, 1.1% over r07's 411,998 um, and that of r10 to 413,707 um, 0.4% over, with 22,085 to 25,755 um of link length.
   * - R5
     - A reorder after the hold repair leaves the buffers of the old links with no load, still counted and still taking area.
     - The reorder runs in the tree stage before the first hold repair, and removes any buffer of an old link that then drives nothing.
     - The final check's ``hold_buffer_loads`` item: 0 of 4,343 hold buffers without a load in run r09, and 0 of 4,352 in run r10. ``make fault-hold-load`` fails it on a copy of r07's database with one buffer's load moved to its input net.

Release 1.2
-----------

Release 1.2 adds predictor selections 6 and 7 to the database of release 1.1 as a functional ECO. Its plan was reviewed in the same way, and the faults found are E1 to E4 below. The review also worked the edge rules of both selections through the first row, the first column, single-column groups, the top-left position and x = 1, and found them to hold. The last two rows are the cases that the review noted without a failure.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - Id
     - Failing case
     - Fix
     - Shown by
   * - E1
     - Routing only the touched nets fails on this router. The ECO round of release 1.0 kept the untouched wires and reported 686,075 and 691,221 markers (runs r04 and r05) at 30% of its first pass, and a full reroute takes about two hours, beyond the time that one ``make signoff`` may take.
     - The untouched nets become special wiring in a scratch session from the patched DEF, cropped to 10 um around the pins to route. Kept nets whose M1 or M2 metal covers a pin of a new cell are routed too, and a second pass routes the nets named in the first pass's markers. The wiring is encoded back into the patched database, and every held net is compared with its DEF entry.
     - The route step of run r11 on run r10's database: 915 changed nets and 534 kept nets routed, 0 router markers after the second pass, every one of 70,601 held nets identical, 18 min 5 s. The ECO stage took 24 min 35 s at 8 threads, and no full reroute was needed. The sign-off ``routing`` and ``drc`` checks of r11 still found 125 and 90 corner-to-corner spacing violations between rerouted and neighbouring wires, which the router does not check against special wiring. They are open. Run r12 found the cause (the router's checker finds 0 of 36 such violations in a window against special wiring, and all of them against obstructions) and added a check of the spliced wiring with the router's checker and further passes with the markers' held nets as obstructions; on r12's ECO the markers between a rerouted and a second net went from 127 to 0 in five rounds with every held net unchanged, and the ECO's sign-off then found no corner-spacing violation in ``routing`` or ``drc``; the ECO stage then takes about 54 minutes at 8 threads, against 30 allowed. In the clean run r13 the same step went from 127 markers to 0 in five rounds from a fresh build, with 1,462 wires changed, all 70,575 held nets identical and no full reroute; the ECO's sign-off found no violation in ``routing`` or ``drc``. The ECO stage took 57 min 25 s at 8 threads there, a miss against the 30 minutes that is listed in the pending list.
   * - E2
     - The finish stage fills every free site, so with every cell locked there is no site for the patch, and a removed filler or a new flip-flop fails a ``[frozen]`` keep.
     - Fillers within 1.5 um of the new cells' places are removed and the gaps are filled again after legalization. Existing cells change only by threshold-voltage swaps of the same footprint. The six new flip-flops are listed under ``except`` with their reason. The fillers are not listed, because the ``frozen`` check counts no filler as a placement change and fails an exception that matches nothing.
     - The ``frozen`` check of run r11 (see the run record for cells added, moved and rerouted), and of the clean run r13: 7 of 7, with the goals of 0 cells moved, 693 cells added and 1,462 nets rerouted.
   * - E3
     - Resynthesized cones bring the whole loop datapath: the cones of q, the head rows and the pick flags hold about 4,400 cells with the row store, and sweeping the old cone removes start cells.
     - A hand-written delta module per lane, mapped by Yosys and ABC and stitched in by query, with 231 cells a lane.
     - ``equiv`` and ``rtl`` on the ECO's final netlist in run r11, and again in the clean run r13. Cells added: 693, 86.4 um2.
   * - E4
     - The ECO's sign-off would read the frozen RTL and cases, whose selections 6 and 7 predict 0, and a synthesis of the patched RTL into release 1.1's build folder would overwrite the netlist that release 1.1's sign-off reads.
     - The ECO's design file names the patched copy's RTL, testbench, model and specification and passes the regenerated cases to every bench run, and the patched RTL is synthesized into the ECO's own build folder.
     - ``bench``, ``gatesim``, ``equiv`` and ``rtl`` of the ECO's sign-off in run r11, and again in the clean run r13. The new ``predictors`` run fails on release 1.1's RTL, as do the other runs with selections 6 and 7.
   * - L1
     - One more OR level and the selection-7 sum cost 29 to 72 ps at SS on the loop, whose slack no run had reported.
     - The loop's slack is reported on release 1.1 before the patch (``make loop-slack``). Data-path cells on the slowest setup paths swap to LVT after the route, until the worst setup slack is 20 ps.
     - Least loop slack +66.3 ps in run r10. In run r11, +7.7 ps after the route and +21.6 ps after two swaps, in the flow's timing. In the clean run r13, +26.4 ps on the final database with its extraction (``make eco-loop-slack``, lane 2's head registers).
   * - S1
     - An odd number of added inverting scan flip-flops flips a chain's output polarity.
     - The scan description is traced again from the ECO's database, and the shift simulation and the final check run on it.
     - The shift simulation and scan description of run r11 on the ECO's final database, and again in the clean run r13: chain 0 takes all six new flip-flops, an even count, and stays upright.

Release 2.0
-----------

Release 2.0 implements the block again at 1 GHz. Its plan was reviewed in the same way, with the locked limits of the new grade and the files of release 1.2, across ports, clock tree, SRAMs, stall, loop, hold, power and run time. The claim that the 1 GHz budgets cover every 800 MHz timing target and the estimate of the static drop (about 2.8 mV at about 66 mW) were worked again and stood. The faults found are F1 to F5. The last two rows are points carried over from release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - F1
     - The output-port row of the plan read the port registers' clock offset (58.6 ps against the flow's 62.5 ps in run r13) as a slack. The port budgets count from the mean clock arrival, and the least output setup slack of run r13 is +213.3 ps, about +83 ps at 1 GHz. Sign-off holds the port registers within 5% of the period of the mean at every corner, 50 ps at 1 GHz, which the tree of release 1.2 misses. A short early branch for the output registers would widen the offset and take the 64.7 ps output hold margin at FF.
     - high
     - No short branch. The tree holds the port registers within about 40 ps of the mean at every corner, and the project's clock report takes its limit from the period.
     - sign-off ``clocks`` at every corner on the release 2.0 database, and the clock report's port offset against 50 ps. Runs r14 (development) and r15 (the clean run of release 2.0, the same final database): 32.2 ps at SS, 21.9 ps at TT and 17.7 ps at FF in the clock report, and 10 of 10 (32.2, 22.6 and 18.9 ps at SS, TT and FF) in each sign-off run.
   * - F2
     - ``stall <= {4{refused}}`` and ``rst_region <= {4{rst_pin}}``, synthesized by the flow's script, each come out as one flip-flop, which then drives every clock-gate enable and SRAM enable of the block.
     - medium-high
     - Each copy is an instance of its own register wrapper, placed in its region, and synthesis stops unless it finds exactly four copies of each.
     - the copy count of the synthesis script, with its bad input (on the vector registers of release 1.2 it counts one stall copy and no reset copy, and synthesis stops), and the stall rows of the slack table. Runs r14 and r15: four copies of each; in run r14's slack table stall to clock-gate enables +40.5 ps and stall to SRAM pins +87.0 ps at SS.
   * - F3
     - The SRAM lead is sized at FF (at least 60 ps) but is about 275 ps at SS (run r09), so a register-to-SRAM path has about 1,000 - 35 - 50 - 275 = 640 ps. The quantized row store's address select and the ring's bank enables and addresses depend on the stall and the ring's grants, so the stall path ends at SRAM pins too.
     - medium-high
     - A row of the slack table for SRAM inputs with the lead at SS taken into account, an upper bound on the lead at SS in the clock tree stage, and enables and addresses that fail computed a cycle early and registered beside the macro pins.
     - the SRAM rows of the slack table, and the SRAM lead at FF and SS of the final check. Run r14's slack table: SRAM enables and addresses +29.2 ps at SS with no failing endpoint. Runs r14 and r15: lead 60.7 ps least at FF and 257.9 ps most at SS.
   * - F4
     - A bound of 10.4 mW left 0.49 mW over the scaled 9.86 mW. SLVT leaks about 100 times as much as RVT at TT and switches with 10 to 23% more energy, so a 32% share costs about 0.5 mW and an SLVT tree 0.3 to 0.45 mW more.
     - medium
     - The bound is 10.7 mW, for about 20% SLVT, an LVT tree, hold buffers up to 5% and upsizing. SLVT goes only where a path needs it, and the tree and the flip-flops stay RVT or LVT unless a report shows the need.
     - sign-off ``power`` on the workload, the clock power breakdown, and the SLVT share of the final check. Runs r14 and r15: 9.97 mW: clock network 3.37, sequential 2.94, combinational 3.65 (sign-off ``power`` at TT; 65.40 mW with the macros), SLVT 1.1% of cells; the clock power breakdown was not run.
   * - F5
     - Each lane's q registers and each of its head rows are clocked through separate clock gates, four gated nets, so the loop sees launch-late skew (about 32 ps after reconvergence credit on lane 0's path).
     - low
     - Each lane's four clock gates hang on one leaf net with equal gated depth, and the derate that remains is budgeted.
     - the loop row of the slack table and ``make loop-slack`` on the release 2.0 database. Runs r14 and r15: loop +21.7 ps at SS, lanes' launch-late less capture-early clock 65.0 to 70.0 ps.
   * - P1
     - The pending row of release 1.2's ECO stage time had a key with a colon, which the sign-off command reads as one of its own checks.
     - low
     - A row of the project's own takes a key without a colon. Release 1.2's row leaves the list with the ECO.
     - ``signoff/pending``, empty in runs r14 and r15
   * - P2
     - Release 1.2's six new flip-flops all joined chain 0, which held 1,340 flip-flops against 1,334 or 1,335 for the others.
     - low
     - The chains are stitched again from the full netlist, so their lengths differ by one at most.
     - the floorplan and scan check and the scan shift simulation on the release 2.0 database. Runs r14 and r15: eight chains of 1,336 flip-flops, shift simulation 10 of 10.

Release 2.0.1
-------------

Release 2.0.1 corrects the hand-off GDS of release 2.0. The fault was found in the trial integration, not in a review, and it is listed here with its case, fix and check in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - H1
     - The stream writes each DEF pin only on its layer's pin datatype (251), and the block's wire ends inside the pin, so the pin's outer part, out to the outline, is absent from the drawn datatype that mask data and the kit's deck read. A top wire that ends on that part (as the trial's wire on ``m_axis_tdata[9]`` did) is open in the merged mask layers. All 281 signal pins were exposed.
     - high
     - The finish stage copies every pin shape to its layer's drawn datatype and stops unless every DEF pin is drawn over its whole shape and joined to its net's wire. The abstract's pin shapes equal the drawn pin metal. The trial's DRC reads the drawn datatypes alone, and a connection check follows each top net to the block's wire.
     - the finish stage's ``pin_metal`` check, the abstract's ``abstract_metal`` item and the trial's ``trial_connect``, each with its bad input. Run r16: release 2.0's GDS fails all three (314 of 314 pin shapes not drawn, 281 of 281 top nets open, and on the drawn layers alone the trial's 2 ``M4.S.5`` markers at ``m_axis_tdata[9]``), and with the pin metal all three pass, the block band gaining no marker of the kit's deck (88 fewer). Run r17, the clean run: ``pin_metal`` and ``abstract_metal`` pass, and the trial has 0 new markers on the drawn layers and 281 of 281 connections.

Release 2.1
-----------

Release 2.1 corrects the rounding of predictor selections 3 and 7 and is implemented again from RTL in the frozen outline. The fault was found against JPEG XL, not in a review, and it is listed here with a second fault that its first layout run showed, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - J1
     - A 2x2 frame whose position (1, 1) has W = 0 and N = NW = -3 with selection 3 or 7. JPEG XL predicts (W + N) / 2 rounded toward zero, -1, and the lanes took bits 16:1 of W + N + 2 x residual, which floors it to -2. Every later prediction from that value inherits the error.
     - high
     - Each average is formed twice, the second with a carry-in of one below the doubled residual, and a 16-bit compare of W against the inverted N or NW, beside the adders, picks the second for a negative pair sum. The model, the case generator and the interface specification round toward zero.
     - the bench run ``rounding`` (pair sums -3, 3, -4, -1 and -32767), which fails on the previous lane at 8 beats and passes on the new one; the model's self-check; ``equiv`` and ``rtl`` on the new netlist; the loop slack at placement (+28.2 ps before, +23.8 ps after) and on the final database of run r19 (+31.0 ps).
   * - J2
     - The second ECO round judged hold with the SDC read once, and its clock swaps delayed the clock of the register that every port delay counts from. In run r18 it reported +1.9 ps, while a fresh session, which picks the register nearest the mean again, read -7.7 ps from ``scan_in[7]`` to the first flop of chain 7, and sign-off -6.5 ps at FF.
     - high
     - The reference register's clock cells are kept out of the swaps, and a hold miss from an input port is met by the port buffer's hold twin of the same size where the routed M1 ends stay on the same pins.
     - the sign-off ``slack`` check: 32 of 36 in run r18, 36 of 36 in run r19 on the repaired database (``scan_in_7_buffer`` to HB2xp67, hold +1.8 ps in the finish stage's fresh session and in sign-off), and 36 of 36 in run r20, the clean ``make signoff`` of release 2.1, whose round made the same swap.
