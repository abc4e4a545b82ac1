r04: global and detailed routing, ECO and finishing
===================================================

The route, ECO and finish stages on the clock-tree database of r03 (commit 6bcab4f), at 8 threads.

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

The ECO stage read fresh extracted parasitics of the routed design. It found no setup violation, one slew violation (2 buffers) and 73 hold endpoints (60 hold buffers), and routed the touched nets again with the other wires kept.

The clock-tree stage gives the SRAM root and group nets the names of their buffers (``sram_clock_root6926`` is both), and the SPEF reader then takes nodes of those six nets for pins of the instance (STA-1652, "pin sram_clock_root6926:105 not found"). Their parasitics were therefore incomplete in the ECO's timing. The finish stage renames the nets before it writes the database, the netlist and the SPEF.
