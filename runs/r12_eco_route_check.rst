r12: held-wire check of the release 1.2 ECO route
==================================================

Run r11 (``runs/r11_eco_development.rst``) routed the release 1.2 ECO by held wires: in a scratch session the untouched nets became special wiring, the changed nets were routed, and their wiring was spliced into the patched database. The scratch route ended with 0 router markers, but the sign-off's ``routing`` check found 38 corner-to-corner spacing violations on M2 and 87 on M3, and the kit's deck 27 and 63, each between a rerouted net and a held neighbour. This run finds why, changes the route step, tries it on r11's route, and then runs it from a clean build.

Cause
-----

The router's own checker (``drt::check_drc``), run in a session of its own over a 20 x 20 um window of r11's route (x 15 to 35 um, y 35 to 55 um), gave:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Held wiring in the session
     - Corner-spacing markers
     - Other markers
   * - regular wiring, as at sign-off (r11's final DEF)
     - 36
     - 5
   * - special wiring, as in r11's scratch route (its first pass's DEF)
     - 0
     - 5
   * - special wiring, vias as plain boxes
     - 31
     - 134, 132 of them end-of-line rules against held wiring
   * - routing obstructions, one for each wire shape, via layer shape and patch
     - 102, all 36 of the first row among them
     - 5, the same as in the first row

Over the whole routing region of r11 (71.6 x 130.9 um) the check of the regular wiring gave 133 corner-spacing markers, 127 of them between a rerouted net and a second net (38 on M2, 89 on M3). So the router holds its wires to every rule against special wiring but the corner-to-corner rule, and against obstructions it holds them to that rule too, with 66 more markers in the window at the joints between the separate pieces of one held wire, which only keep a rerouted wire further off.

Route step
----------

``eco/route.tcl`` keeps r11's first two passes with special wiring and adds a held-wire check after them (``eco/route_check.tcl``): the spliced database, where every net is regular again, is written and checked by the router's checker over the routing region, in a session of its own, with the cells outside the region taken out, the route's guides dropped and gcells of 1.87 um (75 s and 9 GB at 6 threads; with the route's 0.57 um gcells the same check took 142 s and 25 GB). The rerouted nets of each marker between a rerouted net and a second net are routed again in a further pass. In that pass the held nets of every marker so far and every other net that the ECO rerouted are held as obstructions, and all other wiring as special wiring; the pass routes only the union of the rerouted nets' pin boxes grown by 3 um, in tiles of 1 um, and stops at 6 iterations. A pass that ends with router markers is followed by one on the nets that they name, as after pass 1, and router markers left after that are spliced in and judged by the next round of the check. The check repeats at most five rounds, and the step fails if a marker between a rerouted net and a second net is left, as it fails if a held net's wiring changes.

Markers that name a rerouted net alone (end-of-line keep-out and spacing to a pin's shape, 13 in every round below) are counted and left alone: the scratch route checks those rules itself, and the sign-off's ``routing`` check does not report them.

Tries on r11's route
--------------------

Each try started from r11's first two passes (their wiring reused, which the development copy of the step read from r11's build folder), at 6 threads, beside the release 1.1 backend of the clean run below:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Further pass
     - Result
   * - a routing blockage over each marker, only the rerouted net routed again
     - 94 markers (a parse of bracketed net names missed 33 of the 127) and 80 nets, 1,095 s; stopped at 12 router markers, shorts and end-of-line keep-outs against the blockages at pins, which no iteration cleared
   * - both nets of each marker routed again
     - 227 nets, 1,051 s and a second pass of 6 nets; the next check found 63 markers, because the held net routed again is as blind to the rule as the first
   * - every held net as obstructions, already in the first pass
     - 2,637,808 wire shapes, 785,596 of them as obstructions in the region; 2,330 router markers after the first iteration and 38 after the fifth, end-of-line keep-outs at joints between held pieces; at 20 GB at 6 threads it was stopped, to keep memory for the clean run's detailed route beside it
   * - the held nets of the markers as obstructions
     - 105 nets rerouted with 122 held nets as obstructions, 857 s and a second pass of 8 nets; the next check found 51 markers, 32 of them against nets rerouted in the first two passes, which the pass held as special wiring
   * - the held nets of the markers and every earlier rerouted net as obstructions (the step as committed in 8378fd9)
     - with the first round's passes (105 and 8 nets) taken over from the try above, and the later passes (69, 6, 6 and 1 nets, 6 iterations each) run as committed: markers between a rerouted and a second net 127, 51, 6 and 0 in four rounds; held wiring of 70,599 nets unchanged, 1,441 wires changed, each of the 1,451 rerouted nets equal to its scratch route

Clean build
-----------

A fresh clone of commit 5b7bbc4, with ``build/`` a link to a new empty folder and beside the locked limits, ran ``make flow backend THREADS=8`` from 22:46:58 to 01:51:28 (3 h 4 min 30 s; route stage 8,753 s). The clone was then brought forward to commit 8378fd9, which changes only the ECO's route step (``eco/route.tcl``, ``eco/route_held.tcl``, ``eco/route_check.tcl`` and the route rule of ``eco/eco.mk``), and ``make signoff THREADS=8`` ran from 02:03:35. Content stamps kept every stage of release 1.1, and none ran again. So the run is not one ``make signoff`` of one commit, and it does not stand for the clean run that release 1.2 asks for.

Release 1.1's part of that ``make signoff``:

- ``signoff run signoff/dclf.toml`` gave SIGNOFF PASS, 29 passed, ``lock`` and ``record`` among them, in 1,900 s (31 min 40 s), with setup +26.3 ps, hold +7.0 ps, cell area 10,244 um2, wire 413,710 um and 58.431 mW, the figures of run r10. Release 1.1 thus stays buildable from a clean checkout.
- The views and their checks passed (SDC 6 of 6, models 8 of 8, abstract 10 of 10), and so did the own checks on the final database: floorplan 11 of 11, final 6 of 6, shift 10 of 10, four-state 2 of 2 on the RTL and 2 of 2 on the netlist.

The ECO's part of the same ``make signoff`` (commit 8378fd9) stopped in its route step, and no ECO sign-off ran; ``make signoff`` ended with exit status 2 at 03:08:46 (1 h 5 min 11 s), after release 1.1's part had passed. The route step (``runs/reports/r12_eco_route_8378fd9.txt``):

- Passes 1 and 2 repeated r11's, with the same markers by iteration (2,020 ... 4, then 33, 8, 4, 0), in 723 s and 130 s at 8 threads.
- The check's markers between a rerouted and a second net were 127, 20, 6, 4, 4 and 4 in six rounds, each round 52 to 58 s. From the third round on, one rerouted net (``_020130_``) kept a metal-spacing marker and three end-of-line keep-outs on M2 against one held net (``_019668_``), which its passes held as an obstruction, and its passes ended with 11 router markers.
- After five rounds the step failed, as it is written to, with every held net's wiring unchanged (1,440 wires changed).

Route step of the next commit
-----------------------------

The step was then changed (commit 70139d7) so that a rerouted net that an earlier round already routed again brings the second net of its marker into the pass as well, as a regular net. It was run at 6 threads in a development folder on the clean run's patched database, with passes 1 to 4 taken over from the clean run (their wiring and logs; the first round's decisions do not change), and every later pass and check run as committed:

- The check's markers between a rerouted and a second net were 127, 20, 4, 1 and 0 in five rounds (``runs/reports/r12_eco_route.txt``). The later passes routed 36, 5 and 2 nets and ended with 0 router markers each, in 388, 152 and 111 s; each check took 64 to 66 s.
- The step passed: 1,475 nets routed, each equal to its scratch route, 1,462 wires changed, and the wiring of all 70,575 held nets unchanged.
- The checks and further passes after the first two passes took 1,956 s (33 min) in all: the first round's check and passes of 725 and 254 s at 8 threads in the clean run, and 977 s at 6 threads in the development folder. With the first two passes (853 s at 8 threads in the clean run), the route step comes to about 47 minutes, and an ECO stage with it to about 54 minutes at 8 threads (r11's stage without the route step: 6 min 30 s), about twice the 30 minutes that release 1.2 allows it.

ECO sign-off on that route
--------------------------

The development folder's route outputs were copied into the clean clone's ECO build folder, with the clone at commit 70139d7 and the route stamp rewritten by hand, so this part is a development run. ``make eco-flow THREADS=8 -o build/dclf/final.odb`` then ran the swap and finish steps in 311 s: setup at SS +10.0 ps after the route and +26.3 ps after the same two LVT swaps as in r11, hold at FF +3.3 ps, in the flow's timing. ``make eco-cases`` made the regenerated cases, which the stopped ``make signoff`` had not reached; a first sign-off run without them failed ``bench``, ``design``, ``gatesim`` and ``power`` for want of their files and was stopped.

``signoff run signoff/dclf_eco.toml -j 10`` then ran from 03:44:53 to 04:07:32 (22 min 39 s) with ``signoff/pending`` still holding the rows of corner spacing and of the record (``runs/reports/r12_eco_signoff.txt``). It gave SIGNOFF FAIL with 27 checks passed, and the three that failed did so only on those rows: ``routing`` and ``drc`` found no violation under the four corner-spacing rows (r11: 125 and 90), and ``record`` passed its 17 figures against the record written beside it (below) but found nothing under the record's row. Every other check passed: ``bench`` 14 of 14, ``equiv``, ``rtl``, ``gatesim`` 22 of 22, ``frozen`` 7 of 7, ``lvs``, ``slack`` 36 of 36, ``power``, ``ir``, ``goals`` 6 of 6 among them. Its figures: setup +26.3 ps and hold +7.0 ps (the same worst paths as release 1.1's, outside the patch), cell area 10,330 um2, wire 417,566 um, 58.467 mW in all. The rows were dropped afterwards, and the sign-off has not run again without them.

``make eco-checks`` on the same database passed: floorplan 11 of 11, final 6 of 6 (hold buffers 3.06% of 10,330.0 um2), shift 10 of 10 with every chain's polarity as the scan description gives it, and four-state 2 of 2 on the patched RTL and 2 of 2 on its netlist.

The figure record of ``dclf_eco`` was written beside it by ``signoff run signoff/dclf_eco.toml --record --only bench,size,placement,routing,slack,power,exceptions,constrained -j 4`` on the same database: 15 figures in ``runs/signoff.csv``, with the same values as the sign-off run's.

Not run here: the ECO's views and their checks, the views' bad inputs and the trial top on this database (r11 ran them on its own), ``--release`` of ``dclf_eco``, and one clean ``make signoff`` of a release 1.2 commit.
