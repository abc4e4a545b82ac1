r18: clean make signoff of the rounding change (failed sign-off)
================================================================

Predictor selections 3 and 7 round the average toward zero from commit 361d57f, as JPEG XL's integer division does, where release 2.0.1 floored it (interface specification, Quantized DC). The change is on the reconstruction loop, so the block was implemented again from RTL in the frozen outline. This run is the first clean ``make signoff`` of that commit. It failed sign-off on one hold endpoint and on the figure record, and run r19 (``runs/r19_release.rst``) continued from its build.

The change
----------

Each lane took bits 16:1 of W + N + 2 x residual, which floors the halved sum, so a negative odd W + N predicted one less than a JPEG XL decoder, and every later position that predicted from that value inherited the error. Each average is now formed twice, the second time with a carry-in of one below the doubled residual, and a 16-bit compare of W against the inverted N (or NW), which runs beside the adders, picks the second sum when the pair sum is negative. A carry-in taken from the sign would have put the compare in series with the adder on the loop.

Before the layout run, the RTL was placed twice at 4 threads in development builds, once as it was and once with the change, and both placements were timed by ``make slack-table`` with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Placement, ideal clock
     - Before (commit 449585f)
     - After (commit 361d57f)
   * - loop class, worst setup
     - +28.2 ps
     - +23.8 ps
   * - every class, worst setup
     - +25.6 ps (multipliers)
     - +13.9 ps (transform, whose RTL did not change)
   * - quantized row store and lanes, synthesized cells
     - 5,274
     - 6,270
   * - cells by the size check's count
     - 61,851 (``signoff run --only lock,size`` on the synthesis of commit 449585f in a development build)
     - 62,802 (at most 75,000)

The testbench's new run ``rounding`` plays six 2x2 frames whose pair sums at (1, 1) are -3 (selection 3, then 7), 3, -4, -1 and -32767. On the lane RTL of commit 449585f it fails at frames 1, 2, 5 and 6, once with the output ready and once under stalls (``run.test=rounding,seed=10.log``):

::

   ERROR at cycle 43 (rounding, output 3, input 14): output beat 3 mismatch: got tlast 1 data 14040400000000000ffffeffffeffffe (...), reference tlast 1 data 14040400000000000fffffffffffffff
   ERROR at cycle 115 (rounding, output 19, input 36): output beat 19 mismatch: got tlast 1 data 14040400000000000fffffffffffffff (...), reference tlast 1 data 14040400000000000000000000000000
   ERROR at cycle 130 (rounding, output 23, input 36): output beat 23 mismatch: got tlast 1 data 14040400000000000fc000fc000fc000 (...), reference tlast 1 data 14040400000000000fc001fc001fc001
   summary: 8 errors
   BENCH FAIL

With the change, ``signoff run --only lock,design,bench`` passed with ``bench`` 15 of 15. The model's self-check fails in 7 of its 42 checks when the previous model is put in (``model/check_model.py``), and the case generator stops unless each frame's (1, 1) beat equals the value typed from the specification.

The run
-------

A fresh clone of commit 361d57f, beside the locked limits, with ``build/`` a link to a new empty folder, started ``make signoff THREADS=8`` at 09:08:21. The stages from synthesis to the final clock report took 7,416 s (2 h 3 min 36 s, ``runs/reports/r18_stages.txt``), the route stage 5,853 s of it. Global routing ended with no overflow and the detailed router with 0 violations. The sign-off run then took 1,332 s (``runs/reports/r18_signoff.txt``):

::

   FAIL  slack        32 of 36 items passed, 322 s
           fail hold/func/FF: -0.006502 ns (at least 0), scan_in[7] to u_transform.g_lane[3].u_lane.product_sum[35]_reg/SI; 1 of 22867 endpoints miss, by 0.006502 ns in all
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 4.2531e+05, recorded as 4.1661e+05 (within 8.33e+03)
   SIGNOFF FAIL dclf (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, ``bench`` 15 of 15, ``gatesim`` 24 of 24, ``mutants`` 2 of 2 (the stall copies' reset term the only survivor), ``equiv``, ``rtl``, ``drc``, ``lvs``, ``routing``, ``clocks``, ``power`` and ``ir`` among them. The views and the own checks were stopped once the verdict was known, since run r19 was to repeat them on the repaired database.

Diagnosis
---------

The same endpoint fails at TT and FF in both modes. Its data path is the port, the port buffer ``scan_in_7_buffer`` (BUFx2) and 13 fF of wire to the chain's first flip-flop, whose clock arrives 39 ps after the registers' mean at FF. The port delays count from the mean arrival, through the register that the functional SDC picks as the one nearest the mean when it is read.

The flow had seen the miss: the second ECO round began at -7.8 ps and the finish stage's own report read -7.7 ps, yet the round reported +1.9 ps after seven clock buffer swaps. Four of them (on ``u_smoothing``'s difference tree, where that session's reference register sat) delayed the reference register's clock and with it every port delay, so the miss looked met in that session alone. A fresh session, as in the finish stage and in sign-off, picks the register nearest the mean again. No swap at the capture side helps a port path whose capture clocks are already LVT.

The figure record was last renewed from run r14. The new RTL moved the routed wire by 2.09%, past the 2% that ``record`` allows. The other sixteen figures stayed within it (cell area 10,659 um2, setup +11.8 ps).

Fix
---

Commit 0d23c1a keeps the reference register's clock cells out of the second round's swaps, and meets a hold miss that starts at an input port by giving the port's buffer a hold buffer of its own size, where the routed wire's M1 ends stay on the same pin and clear the cell's other metal by the M1 spacing, so that no wire changes. On this run's ECO database it swapped ``scan_in_7_buffer`` from BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R (hold -7.8 to +1.8 ps, setup +11.8 ps) and one clock buffer, in place of the seven swaps above. The figure record is renewed from run r19 by ``signoff run --record``.
