# Yucamane-DCLF

`dclf` is the JPEG XL DC reconstruction and low-frequency coefficient (LLF) stage of one decode pipe. It takes quantized DC residuals on a 128-bit AXI4-Stream, rebuilds the quantized DC of the X, Y and B channels, dequantizes it, applies chroma-from-luma and adaptive DC smoothing, transforms the DC samples of every large varblock into its low-frequency coefficients, and sends the results on a second 128-bit AXI4-Stream. It is a flat ASAP7 macro with nine SRAM macros, full scan and clock gating, aimed at 800 MHz at SS (0.63 V, 100 C).

![routed layout](runs/images/dclf_eco_routed.png)

The picture is the routed design of release 1.2, the ECO's final database of run r13 (ring banks along the north edge, row stores on the south edge, logic in the band between, M2 to M7 wiring over the grid). The picture is written by `scripts/layout_picture.py` in the ECO's finish step. Release 1.1's picture of run r10 is `runs/images/dclf_routed.png`; the ECO changes no more than a few wires at this scale.

The design is release 1.2, the ECO's final database of run r13 (`runs/r13_release.rst`): one `make signoff` from a clean clone of commit 3b9e958 with an empty build folder, at 8 threads, in one launch of 4 h 40 min 36 s. It built release 1.1's database again and ran its whole sign-off (SIGNOFF PASS, 29 passed, with r10's figures), then applied the ECO to that database and ran the ECO's whole sign-off (SIGNOFF PASS, 30 passed, `lock`, `frozen`, `goals` and `record` among them), and the project's own checks passed on both databases, so release 1.2 is signed off by the project's rule. `signoff run signoff/dclf_eco.toml --release` on the ECO's database, from the same checkout at 4 threads, gave SIGNOFF PASS, 30 passed, in 53 min 15 s.

Release 1.1 is the final database of run r10 (`runs/r10_release.rst`), one `make signoff` from a clean clone of commit bcd45ce with an empty build folder, at 8 threads, in one launch of 4 h 3 min. Its whole sign-off run gave SIGNOFF PASS (29 passed, `lock` and `record` among them), and the project's own checks passed on its database, so release 1.1 is signed off by the project's rule. `signoff run signoff/dclf.toml --release` on the same database, from the same checkout at 4 threads, gave SIGNOFF PASS (29 passed, `lock`, `mutants`, `drc` and `record` among them) in 48 min 50 s.

## Releases

Each release is named by its commit. Tags of the same names exist where the repository carries them, but the commit is the reference.

| Release | Commit | Design database | Changed |
|---|---|---|---|
| 1.0 | 1e209e6 | run r07 | first signed-off release, views written by `write_timing_model` and `write_abstract_lef` |
| 1.0.1 | 69a8536 | run r07, views of run r08 (`runs/r08_views.rst`, from a clean clone of 5b6e9eb) | timing models late and early with sign-off's derates and `pg_pin` supplies, between 0 and 3.5 ps below derated flat timing at every timed port; an abstract that a top router reaches, shown by a trial top with 0 router markers and no new DRC marker; every view check failed once on its bad input; worst-path excerpts; own-check reports that the figures script reads. The commits after 5b6e9eb change only the notes, README, run record and the figures script, which no view or check target runs. |
| 1.1 | bcd45ce | run r10 (`runs/r10_release.rst`), with its views; built again in runs r12 and r13 with the same figures | the same RTL, outline, pin plan, macro placement and power grid; scan chains reordered on the built tree before the hold repair, every hold buffer resized to the smallest delay cell that meets its margin, a register tree without dummy loads and with `BUFx6f` sink clusters, electrical repair repeated after the route stage's last legalization, idle tree buffers removed. Against 1.0 (run r07): hold buffers 4,352 and 3.08% of cell area (7,115, 6.75%), cell area 10,243.7 um2 (10,760, -4.8%), cell and clock power 7.85 mW on the workload (8.27, -5.0%; clock network 2.71 against 3.12), setup +26.3 ps (+26.2), hold +7.0 ps (+7.2), wire 413,707 um (411,998). The commits after bcd45ce change only the notes, README, design review, run records, report excerpts, the picture and the run names in the figures script's patterns, which no flow, view or check target runs. |
| 1.2 | 3b9e958 | the ECO's final database of run r13 (`runs/r13_release.rst`), with its views | predictor selections 6 (NW) and 7 ((W + NW) >> 1), which release 1.1 treats as a prediction of 0, as a functional ECO on release 1.1's final database: release 1.1's RTL and scripts unchanged, every RTL and test change a patch in `eco/`, 693 cells added (86.4 um2) in the base layers with the placement frozen, 0 cells moved, 2 cells swapped to LVT in their own footprints, 1,462 nets routed again with every other net's wiring held. Against 1.1 (run r10): setup +26.3 ps (+26.3), hold +7.0 ps (+7.0), least slack into the lanes' result and row head registers +26.4 ps (+66.3), cell area 10,330.0 um2 (10,243.7, +0.8%), hold buffers 3.06% of cell area (3.08%), cell and clock power 7.89 mW on the workload (7.85), wire 417,566 um (413,708), placed cells 70,564 (69,871), flip-flops 10,681 (10,675), chain 0 of 1,340 flip-flops (1,334). A metal-only ECO would need spare cells, which the design does not have, so the patch went into the base layers. Its ECO stage took 57 min 25 s at 8 threads beside release 1.1's sign-off run, against the 30 minutes allowed, a miss listed in `signoff/pending`. The commits after 3b9e958 change only the README, notes, design review, run records, report excerpts and the picture, which no flow, view or check target runs. |

Release 1.2 was made as an ECO under the specification's ECO rule (plan, Release 1.2 ECO; development in `runs/r11_eco_development.rst` and `runs/r12_eco_route_check.rst`, the clean run in `runs/r13_release.rst`). Release 1.1's RTL and scripts are unchanged, so make still builds release 1.1's database, and every RTL and test change is a patch in `eco/` that make applies to a copy in `build/dclf_eco/src/`. A hand-written netlist delta adds 693 cells, which are placed in free sites with every other logic cell locked; no cell moves. The route step holds the untouched nets' wiring as special wiring in a scratch session and routes only the changed nets; since the router does not hold its new wires to the corner-to-corner rule of M2 and M3 against special wiring, the step then checks the spliced wiring with the router's own checker and routes the nets of each marker again with their held neighbours as obstructions, which the checker sees. In run r13 that check went from 127 markers to 0 in five rounds, 1,462 wires changed, and the wiring of all 70,575 held nets stayed identical. The ECO has its own sign-off configuration (`signoff/dclf_eco.toml`), which includes the same locked limits and freezes ports, pins, pin order, outline, placement and clock tree against release 1.1's final database.

Release 1.0.1 stays buildable from its commit: `make ci` on a clean clone of 69a8536 with an empty HOME gave `ci: 9 passed, 0 failed` in 15 min 17 s at 4 threads, beside run r10. Its backend was not built again.

## Targets and results

Release 1.1's figures, from the whole sign-off run of run r10 (`make signoff`, commit bcd45ce), from the flow's own reports of that run, and from the project's own checks on its final database, unless the row says otherwise. Release 1.0's figures (run r07) are in `runs/r10_release.rst` beside them.

| Target | Specification | Measured | Status |
|---|---|---|---|
| throughput, 8x8 varblocks | 1 cycle per position | 1.0 (bench run `thru8`, W = 256 and W = 8) | met |
| throughput, 64x64 varblocks | 12 cycles per position | 12.0 (bench run `thru64`) | met |
| bench on RTL and on both netlists | every run passes | `bench` 13 of 13, `gatesim` 20 of 20 | met |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | met |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | met |
| equivalence, netlist against RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | met |
| cell count | about 50,000 in the specification, corrected in the plan to the first synthesis (64,471); the locked ceiling is 1.5 x 67,000 = 100,500 | 64,462 after synthesis, 69,871 placed | met |
| outline | about 1.3:1, 56% starting utilization, fixed at freeze | die 181.872 x 237.600 um (43,213 um2), core 179.712 x 233.280 um (1.298), 55.9% | met, frozen |
| setup at SS, both modes, extracted | no negative slack | +26.3 ps at SS in `func` | met |
| hold, both modes, extracted | no negative slack | +7.0 ps worst (FF) | met |
| slew, capacitance, fanout | Liberty limits | no violation (`electrical` 13 of 13) | met |
| clock-pin slew at TT | 60 ps | 37.0 ps worst, at a macro (own check); 25.7 ps at a clock gate and 32.9 ps at a register (flow's clock report) | met |
| SRAM clock lead at FF | at least 60 ps | 74.0 ps least (`u_smoothing.u_rows.g_macro[2]`) | met |
| register clock arrival at SS | reported | 377.2 to 493.8 ps, mean 434.6, skew 116.6 ps; port offset 58.6 ps against the flow's 62.5 ps (flow's clock report) | reported |
| SLVT share | at most 32% | 0% (no SLVT cell) | met |
| figure record | within 2% of `runs/signoff.csv` | `record` 17 of 17, against figures renewed from run r09 (cell area 10,243.7 against 10,245.5 um2) | met |
| hold buffers | under 8% of cell area | 4,352 buffers, 315.7 um2, 3.08% (release 1.1 aims at 3.5%; r07 6.75%) | met |
| cell area | release 1.1: at most 10,437 um2 (3% under r07's 10,760) | 10,243.7 um2 (-4.8%) | met |
| cell and clock power on the workload | release 1.1: at most 8.02 mW (3% under r07's 8.27) | 7.85 mW: clock network 2.71, sequential 2.33, combinational 2.81 (sign-off `power` at TT) | met |
| static IR drop | 3% per rail | 2.51 mV (0.36%) at 58.4 mW of workload power | met |
| routing, DRC, LVS | clean | no global-route overflow, 0 router markers, `routing`, `drc` and `lvs` pass; 413,707 um of wire (+0.4% on r07) | met |
| scan | eight chains, full scan | 8 chains of 1,334 or 1,335 flops, all 10,675; shift simulation passes on the final netlist | met |
| reset | no unknown control output | four-state runs pass on RTL and on the synthesized netlist | met |

Release 1.2's figures, from the ECO's whole sign-off run in run r13, from its ECO stage's reports and from the project's own checks on its final database, against release 1.1's (run r10; the same in r13's build of release 1.1). Every other target of the table above is met on the ECO's database too, by the same checks of its sign-off run (30 passed, none failed) and of the own checks; the figures that moved, such as the wire (417,566 um) and the IR drop (2.52 mV on `VSS`), are in the run record and the integration notes.

| Target | Release 1.2 | Release 1.2 (run r13) | Release 1.1 (run r10) | Status |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS for `dclf` and `dclf_eco` in one clean `make signoff` | `dclf`: SIGNOFF PASS, 29 passed; `dclf_eco`: SIGNOFF PASS, 30 passed | `dclf`: SIGNOFF PASS | met |
| release run | `--release` of `dclf_eco` | SIGNOFF PASS, 30 passed, in 53 min 15 s | `--release` of `dclf`: SIGNOFF PASS | met |
| setup at SS, both modes, extracted | no negative slack | +26.3 ps (`func`), +5.47 ns (`shift`) | +26.3 ps, +5.47 ns | met |
| hold at every corner, both modes | no negative slack | +7.0 ps (FF) | +7.0 ps | met |
| loop slack into the lanes' result and row head registers at SS | reported against release 1.1 | +26.4 ps, lane 2's head (`make eco-loop-slack`) | +66.3 ps | reported |
| hold buffers | at most 3.5% of cell area | 4,352, 3.06% (final check) | 3.08% | met |
| cell area | at most 10,437 um2 | 10,330.0 um2 | 10,243.7 um2 | met |
| cell and clock power on the workload | at most 8.02 mW | 7.89 mW: clock network 2.71, sequential 2.34, combinational 2.84 | 7.85 mW | met |
| cells moved | 0 (sign-off goal) | 0 | - | met |
| cells added | at most 693 (sign-off goal, set from the patch) | 693 (86.4 um2) | - | met |
| nets rerouted | at most 1,600 (sign-off goal, set from the patch) | 1,462 | - | met |
| ECO stage, netlist delta to final database | within 30 min at 8 threads | 57 min 25 s beside release 1.1's sign-off run (route step 51 min 49 s; 46 min 44 s in a development run of the same step with less load beside it) | - | missed, listed in `signoff/pending` |
| clean run | within about 5 hours | 4 h 40 min 36 s | 4 h 3 min (release 1.1 alone) | met |
| scan | eight chains, full scan | 8 chains, 10,681 flops: chain 0 of 1,340, the others 1,334 or 1,335; shift simulation passes | 8 chains of 1,334 or 1,335 | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review table, the integration notes |
| `model/` | the bit-exact reference model, its hand-worked self-check, the case generator and the cosine table generator |
| `rtl/` | SystemVerilog, one module per file; `dclf.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | input and expected output beats written by `model/gen_cases.py` |
| `tests/faults/` | bad inputs that each of the project's own checks must fail on |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the settings, the constraints by mode, and the make rules |
| `scripts/` | scan swap and stitching, the scan chain reorder on the built tree, the hold buffer resizing, the floorplan check, the final check (Vt mix, hold buffers and their loads, SRAM clock lead, clock slew), the clock report, the hold buffer table, the clock power breakdown, the scan description and shift simulation, the four-state simulation, the views' writers and checks, the CI runner, the hold estimate comparison, the scan_en change timing, the gathering of the integration notes' figures |
| `signoff/` | the sign-off configurations of release 1.1 (`dclf.toml`) and of the release 1.2 ECO (`dclf_eco.toml`), which both include the locked limits, and the list of open misses (`pending`) |
| `eco/` | the release 1.2 ECO: patches of the lane RTL, model, case generator and testbench, the ECO's design file, the lane delta module, the netlist, placement, route, swap and finish steps, and their make rules |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Build results go to `build/`.

The test command is:

    make ci

It took 17 min 23 s on 12 threads (`.ci/run`) on a clean clone of commit c9c13d3 with an empty HOME, beside a sign-off run of two jobs (`ci: 10 passed, 0 failed`). `scripts/ci.sh` runs its steps side by side in two groups and prints each step's result and time, then the count of steps that passed and failed. The first group runs the model's self-check with the comparison of the regenerated test cases and cosine ROM, `signoff run signoff/dclf.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, its bad input, and the flow through scan stitching and detailed placement. The second group runs `signoff run --early` on the placed database, the ECO's patches with `signoff run signoff/dclf_eco.toml --only lock,design,bench` on the patched copy (`make eco-bench`), the floorplan and scan check, and two bad inputs of that check. The flow through placement takes about 15 minutes of the total, so it sets the time.

Other targets: `make flow` (through placement and the picture), `make backend` (clock tree, routing, the two ECO rounds and finishing to the final database, DEF, netlist, SPEF and GDS, about 3 h 3 min on 8 threads when the first ECO round adds no cell, most of it in one detailed route of 1 h 48 min, in run r10), `make signoff` (every stage from a clean checkout, the whole sign-off run with `make views` and `make check-views` beside it, and the project's own checks on the final database, which run even when the sign-off run fails; 4 h 3 min on 8 threads in run r10, of which 27 minutes is the sign-off command alone, with the views beside it), `make flow-eco` and `make flow-eco-hold` (the ECO rounds: a repair on extracted parasitics with a full reroute, skipped when the only misses are hold down to -10 ps, slew or a clock-gate pin up to 70 ps, then threshold-voltage swaps on slew drivers and clock paths that keep every wire), `make hold-estimate` (hold per endpoint and each clock gate's clock-pin slew on the route stage's estimate against extraction), `make hold-table` (every hold buffer of the final database by the class of path it repairs, with each class's skew and estimate error, about 6 minutes), `make clock-power` (sign-off's clock network power by part and each clock gate's enable rate on the workload, from the outputs of `signoff run signoff/dclf.toml --only power`), `make views` (the hand-off views and the scan description, see `doc/integration.rst`), `make check-views` (the views against flat timing, the die and the pin plan), `make fault-views` (each view check on a damaged copy of its view), `make trial-top` (a small top that places the abstract, routes to every pin and runs the kit's DRC deck on the merged layout, about 50 minutes, most of it DRC), `make worst-paths` (excerpts of the worst setup and hold paths of the final database), `make scan-enable-timing` (the window in which `scan_en` may change, on the final database), `make scan-shift-sim` (a shift through all eight chains against the scan description, about five minutes in Icarus), `make faults` (every bad input), `make check-final` (the project's own checks of the final database), `make loop-slack` (the worst setup paths into each lane's result and row head registers). The release 1.2 ECO has its own targets: `make eco-source` and `make eco-cases` (the patched copy and its regenerated cases), `make eco-synth` (the patched RTL through the frozen synthesis script), `make eco-flow` (netlist, placement, route, swaps and finish on release 1.1's final database, in `build/dclf_eco`), `make eco-signoff` (its sign-off run, with `make eco-views` beside it for the hand-off views, their checks and the patched model, then `make eco-checks` for the own checks on its database), `make eco-loop-slack`, `make eco-fault-views` and `make eco-trial-top` (the targets of the same names on the ECO's database), `make eco-route-trial` (the route step on a stand-in patch). `make signoff` runs the ECO and its sign-off beside release 1.1's sign-off run; in run r13 the whole of it took 4 h 40 min 36 s at 8 threads.

## Closed and open

Closed in release 1.2: predictor selections 6 and 7 as a functional ECO on release 1.1's database, with one clean `make signoff` of the release commit (run r13) that signed off both databases, `--release` of the ECO's configuration, the ECO's views rebuilt with every view check, bad input and the trial top passing on them, and the loop slack reported before and after. Closed in release 1.1: the hold buffers from 6.75% to 3.08% of cell area, the cell area 4.8% and the cell and clock power 5.0% below release 1.0's, with a clean `make signoff` of the release commit (run r10) in which the first ECO round repaired nothing and no cell was added after routing; the hold buffers broken down by path class (`make hold-table`) and the clock network power by part (`make clock-power`), before and after, in `runs/r10_release.rst`; the views rebuilt on the new database with every view check, bad input and the trial top passing. Closed in release 1.0.1: timing models that are never optimistic against derated flat timing, with output hold from early paths and `VDD` and `VSS` as `pg_pin` groups; an abstract with `clk` USE CLOCK, obstructions to every edge and a notch around each pin, routed to by the trial top at a keep-out of 0 um; the bad input of every view check run on the release's views (run r08). Closed in release 1.0: the clean `make signoff` with SIGNOFF PASS and the own checks passing (run r07), the clock-gate clock slew (21.1 ps worst against 60 ps, r06 missed it at 61.5 ps), the figure record, the hand-off views with their checks, the scan description, and the integration notes (`doc/integration.rst`, figures of run r07). `signoff/pending` holds one row of the project's own, the ECO stage's time, which names no sign-off check. These stay open, as limitations of the release:

- A change of `scan_en` is timed in neither mode. `make scan-enable-timing` gives the window on the final database: at least 2.8 ns before the next edge and 8 ps after the last (run r10; 22 ps in run r07).
- The timing models were compared with flat timing only at the hand-off SDC's port conditions (a `BUFx2_ASAP7_75t_R` driver and 10 fF). Away from them a top reads interpolations of the models' tables, which no check compares with flat timing. Their 2 ps guard was chosen after the unguarded comparison had been seen (within 1.5 ps).
- The SRAM macros have typical-only views, so every figure on a macro path, the SRAM clock lead, the macros' power and the IR drop are estimates. The macros have no memory test and are not on the chains.
- An incremental reroute that keeps the untouched wires as ordinary nets does not work with this router (runs r04 and r05), so the ECO rounds of release 1.1 leave small misses to threshold-voltage swaps. The release 1.2 ECO holds the untouched wires as special wiring instead (run r11), and the router then does not hold its new wires to the corner-to-corner rule against them. Its route step makes up for that with a check of the spliced wiring and further passes (run r12), which bring the ECO stage to 57 min 25 s at 8 threads in the clean run r13, against the 30 minutes that release 1.2 allows it. This is a miss, listed in `signoff/pending`: of the route step's 51 min 49 s, its first two passes took about 14 minutes in run r12, and the five rounds of the check and the passes after them the rest. The attempts recorded in run r12 (a blockage over each marker, both nets of every marker routed again, every held net as an obstruction in the first pass, only the markers' held nets as obstructions) all left markers between a rerouted and a held net, so none of them gives a passing route in less time; the committed step is the only one that ended with none.
- The six new flip-flops of release 1.2 all join scan chain 0, which is 1,340 flip-flops long against 1,334 or 1,335 for the others, so a load or unload takes 1,340 shifts, 5 more than in release 1.1. The floorplan and scan check passes it, and the chain's polarity at `scan_out` stays upright.
- Only orientation N was built and checked. The trial top (`make trial-top`) places the block in N at a keep-out of 0 um and does not connect its supply straps to a chip grid. Its DRC compares the merged layout with the block and the top alone, tile by tile, so a marker of the integration that has the exact geometry of a marker of either part alone would go unseen.
- An earlier draw of mutants left one survivor that no test can reach: the reset term of a clock-gate enable of the transform's intermediate registers, which are written before they are read. Another survivor, a stuck bank bit on the group-end path of the scheduler, was answered by a better test (groups whose last word is covered while the transform is idle, in both banks, in the bands run).
