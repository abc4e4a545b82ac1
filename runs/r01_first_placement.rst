r01: first synthesis and placement
==================================

The first run of the flow on the full RTL, with ``MAC_LANES`` = 4, through synthesis, floorplan, scan swap, power grid, global placement, scan stitching and detailed placement, and then the clock-tree stage, which stopped.

Synthesis
---------

Yosys mapped the design to RVT and LVT cells at SS in 77 s. The cell count is 64,471, against the plan's 50,000, with 10,675 flip-flops against 6,500. Per unit, from ``reports/synth_units.txt`` (cells include the unit's macros and clock gates):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
     - Area (um2)
     - Flip-flops
   * - input slice, parser, configuration
     - 3,922
     - 2,500
     - 577
     - 1,093
   * - lanes and quantized row store
     - 4,449
     - 3,000
     - 1,983
     - 723
   * - dequantization and chroma-from-luma
     - 10,400
     - 9,000
     - 1,276
     - 786
   * - smoothing and dequantized row store
     - 20,916
     - 17,000
     - 4,865
     - 2,730
   * - smoothed DC ring
     - 7,704
     - 2,500
     - 12,032
     - 1,629
   * - scheduler and LLF transform
     - 16,524
     - 14,000
     - 2,389
     - 3,491
   * - output slice and stall capture
     - 595
     - 1,500
     - 92
     - 221

The ring is furthest over its plan, because each of its four wrappers holds a 256-bit side register, and its area includes the four macros. The count stays within 1.5 times the 67,000 cells of the sign-off size limit, so the plan's size is corrected rather than the lane count.

Floorplan and placement
-----------------------

The floorplan script sized the core at 179.7 x 233.3 um (ratio 1.298) for 55.9% starting utilization. Every flip-flop became SDFHx1, and the chains were stitched by location into eight chains of 1,334 or 1,335 flops. After detailed placement the utilization was 58%, and the flow's timing report read::

   tns max -2641.58
   wns max -24.31
   worst slack min 18.78

The worst path runs from a MAC lane's accumulator (``u_transform.g_lane[2].u_lane.sum[35]_reg``) through the rounding and saturation of the row pass into the intermediate register, 1,172 ps of data against 1,148 ps required. Fourteen of its levels are OR3 and OR2 cells in a chain, the saturation test of the wide sum, and the last stage drives 19 loads, the select of the 20 result bits. The slack is inside the 5% of the period (-62 ps) that the placement target allows, so the RTL was left as it is. The same early sign-off run on the placed database (``signoff run --early``) passed lock, placement, exceptions, constrained and sdc in both modes, and the project's floorplan check passed all ten items.

Clock tree
----------

The clock-tree stage stopped in its detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  clkbuf_0_u_ring.g_lane\[2\].u_lane_gate.gated_clk
   [INFO DPL-0035]  clkbuf_0_u_ring.g_lane\[3\].u_lane_gate.gated_clk
   [ERROR DPL-0036] Detailed placement failed.

Two root buffers of gated clocks in the ring were moved toward their sinks, between the ring banks, where no free site lay within the placer's reach. Routing, GDS and sign-off were not reached in this run.
