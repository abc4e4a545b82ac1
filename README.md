# Yucamane-DCLF

`dclf` is the JPEG XL DC reconstruction and low-frequency coefficient (LLF) stage of one decode pipe. It takes quantized DC residuals on a 128-bit AXI4-Stream, rebuilds the quantized DC of the X, Y and B channels, dequantizes it, applies chroma-from-luma and adaptive DC smoothing, transforms the DC samples of every large varblock into its low-frequency coefficients, and sends the results on a second 128-bit AXI4-Stream. It is a flat ASAP7 macro with nine SRAM macros, full scan and clock gating, aimed at 800 MHz at SS (0.63 V, 100 C).

![routed layout](runs/images/dclf_routed.png)

The picture is the routed design of run r10 (ring banks along the north edge, row stores on the south edge, logic in the band between, M2 to M7 wiring over the grid).

The design is the final database of run r10 (`runs/r10_release.rst`), one `make signoff` from a clean clone of commit bcd45ce with an empty build folder, at 8 threads, in one launch of 4 h 3 min. Its whole sign-off run gave SIGNOFF PASS (29 passed, `lock` and `record` among them), and the project's own checks passed on its database, so the design is signed off by the project's rule. `signoff run signoff/dclf.toml --release` on the same database, from the same checkout at 4 threads, gave SIGNOFF PASS (29 passed, `lock`, `mutants`, `drc` and `record` among them) in 48 min 50 s.

## Releases

Each release is named by its commit. Tags of the same names exist where the repository carries them, but the commit is the reference.

| Release | Commit | Design database | Changed |
|---|---|---|---|
| 1.0 | 1e209e6 | run r07 | first signed-off release, views written by `write_timing_model` and `write_abstract_lef` |
| 1.0.1 | 69a8536 | run r07, views of run r08 (`runs/r08_views.rst`, from a clean clone of 5b6e9eb) | timing models late and early with sign-off's derates and `pg_pin` supplies, between 0 and 3.5 ps below derated flat timing at every timed port; an abstract that a top router reaches, shown by a trial top with 0 router markers and no new DRC marker; every view check failed once on its bad input; worst-path excerpts; own-check reports that the figures script reads. The commits after 5b6e9eb change only the notes, README, run record and the figures script, which no view or check target runs. |
| 1.1 | bcd45ce | run r10 (`runs/r10_release.rst`), with its views | the same RTL, outline, pin plan, macro placement and power grid; scan chains reordered on the built tree before the hold repair, every hold buffer resized to the smallest delay cell that meets its margin, a register tree without dummy loads and with `BUFx6f` sink clusters, electrical repair repeated after the route stage's last legalization, idle tree buffers removed. Against 1.0 (run r07): hold buffers 4,352 and 3.08% of cell area (7,115, 6.75%), cell area 10,243.7 um2 (10,760, -4.8%), cell and clock power 7.85 mW on the workload (8.27, -5.0%; clock network 2.71 against 3.12), setup +26.3 ps (+26.2), hold +7.0 ps (+7.2), wire 413,707 um (411,998). The commits after bcd45ce change only the notes, README, design review, run records, report excerpts, the picture and the run names in the figures script's patterns, which no flow, view or check target runs. |

Release 1.2, predictor selections 6 and 7 as a functional ECO on release 1.1's database, is in development and not signed off (plan, Release 1.2 ECO; `runs/r11_eco_development.rst`, `runs/r12_eco_route_check.rst`). Release 1.1's RTL and scripts are unchanged, and every RTL and test change is a patch in `eco/`. The ECO adds 693 cells (86.4 um2) and moves none. Its route step holds the untouched nets' wiring and routes the changed nets in a scratch session; the router does not apply the corner-to-corner rule of M2 and M3 against the special wiring that holds them, so the step checks the spliced wiring with the router's own checker and routes the nets of its markers again, with their held neighbours as obstructions, which the checker sees (run r12). In run r12 that check went from 127 markers to 0 in five rounds, with 1,462 wires changed and the wiring of 70,575 held nets unchanged, and the ECO's sign-off of that database failed only on the pending rows of corner spacing and of the figure record, under which nothing failed any more: every other check passed, with setup +26.3 ps, hold +7.0 ps, 10,330 um2 of cell area and the same figure record. That route step was run in development from the clean run's first passes, and with it the ECO stage takes about 54 minutes at 8 threads, against the 30 that release 1.2 allows it. No clean `make signoff` of a release 1.2 commit and no `--release` run of the ECO have run. Release 1.1 was built again from a clean clone in run r12, and its sign-off gave SIGNOFF PASS with r10's figures. The design has no spare cells, so a metal-only ECO is not possible, and the patch goes into the base layers.

Release 1.0.1 stays buildable from its commit: `make ci` on a clean clone of 69a8536 with an empty HOME gave `ci: 9 passed, 0 failed` in 15 min 17 s at 4 threads, beside run r10. Its backend was not built again.

## Targets and results

Figures from the whole sign-off run of run r10 (`make signoff`, commit bcd45ce), from the flow's own reports of that run, and from the project's own checks on its final database, unless the row says otherwise. Release 1.0's figures (run r07) are in `runs/r10_release.rst` beside them.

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

Other targets: `make flow` (through placement and the picture), `make backend` (clock tree, routing, the two ECO rounds and finishing to the final database, DEF, netlist, SPEF and GDS, about 3 h 3 min on 8 threads when the first ECO round adds no cell, most of it in one detailed route of 1 h 48 min, in run r10), `make signoff` (every stage from a clean checkout, the whole sign-off run with `make views` and `make check-views` beside it, and the project's own checks on the final database, which run even when the sign-off run fails; 4 h 3 min on 8 threads in run r10, of which 27 minutes is the sign-off command alone, with the views beside it), `make flow-eco` and `make flow-eco-hold` (the ECO rounds: a repair on extracted parasitics with a full reroute, skipped when the only misses are hold down to -10 ps, slew or a clock-gate pin up to 70 ps, then threshold-voltage swaps on slew drivers and clock paths that keep every wire), `make hold-estimate` (hold per endpoint and each clock gate's clock-pin slew on the route stage's estimate against extraction), `make hold-table` (every hold buffer of the final database by the class of path it repairs, with each class's skew and estimate error, about 6 minutes), `make clock-power` (sign-off's clock network power by part and each clock gate's enable rate on the workload, from the outputs of `signoff run signoff/dclf.toml --only power`), `make views` (the hand-off views and the scan description, see `doc/integration.rst`), `make check-views` (the views against flat timing, the die and the pin plan), `make fault-views` (each view check on a damaged copy of its view), `make trial-top` (a small top that places the abstract, routes to every pin and runs the kit's DRC deck on the merged layout, about 50 minutes, most of it DRC), `make worst-paths` (excerpts of the worst setup and hold paths of the final database), `make scan-enable-timing` (the window in which `scan_en` may change, on the final database), `make scan-shift-sim` (a shift through all eight chains against the scan description, about five minutes in Icarus), `make faults` (every bad input), `make check-final` (the project's own checks of the final database), `make loop-slack` (the worst setup paths into each lane's result and row head registers). The release 1.2 ECO has its own targets: `make eco-source` and `make eco-cases` (the patched copy and its regenerated cases), `make eco-synth` (the patched RTL through the frozen synthesis script), `make eco-flow` (netlist, placement, route, swaps and finish on release 1.1's final database, in `build/dclf_eco`), `make eco-signoff` (its sign-off run, views and own checks), `make eco-route-trial` (the route step on a stand-in patch). `make signoff` runs the ECO and its sign-off beside release 1.1's sign-off run.

## Closed and open

Closed in release 1.1: the hold buffers from 6.75% to 3.08% of cell area, the cell area 4.8% and the cell and clock power 5.0% below release 1.0's, with a clean `make signoff` of the release commit (run r10) in which the first ECO round repaired nothing and no cell was added after routing; the hold buffers broken down by path class (`make hold-table`) and the clock network power by part (`make clock-power`), before and after, in `runs/r10_release.rst`; the views rebuilt on the new database with every view check, bad input and the trial top passing. Closed in release 1.0.1: timing models that are never optimistic against derated flat timing, with output hold from early paths and `VDD` and `VSS` as `pg_pin` groups; an abstract with `clk` USE CLOCK, obstructions to every edge and a notch around each pin, routed to by the trial top at a keep-out of 0 um; the bad input of every view check run on the release's views (run r08). Closed in release 1.0: the clean `make signoff` with SIGNOFF PASS and the own checks passing (run r07), the clock-gate clock slew (21.1 ps worst against 60 ps, r06 missed it at 61.5 ps), the figure record, the hand-off views with their checks, the scan description, and the integration notes (`doc/integration.rst`, figures of run r07). `signoff/pending` is empty. These stay open, as limitations of the release:

- A change of `scan_en` is timed in neither mode. `make scan-enable-timing` gives the window on the final database: at least 2.8 ns before the next edge and 8 ps after the last (run r10; 22 ps in run r07).
- The timing models were compared with flat timing only at the hand-off SDC's port conditions (a `BUFx2_ASAP7_75t_R` driver and 10 fF). Away from them a top reads interpolations of the models' tables, which no check compares with flat timing. Their 2 ps guard was chosen after the unguarded comparison had been seen (within 1.5 ps).
- The SRAM macros have typical-only views, so every figure on a macro path, the SRAM clock lead, the macros' power and the IR drop are estimates. The macros have no memory test and are not on the chains.
- An incremental reroute that keeps the untouched wires as ordinary nets does not work with this router (runs r04 and r05), so the ECO rounds of release 1.1 leave small misses to threshold-voltage swaps. The release 1.2 ECO holds the untouched wires as special wiring instead (run r11), and the router then does not hold its new wires to the corner-to-corner rule against them. Its route step makes up for that with a check of the spliced wiring and further passes (run r12), which bring the ECO stage to about 54 minutes at 8 threads, against the 30 that release 1.2 allows it.
- Release 1.2 is not signed off: no clean `make signoff` of a release 1.2 commit and no `--release` run of `dclf_eco` have run, and its views were not built again on the database of run r12. Its ECO stage takes about 54 minutes at 8 threads, against the 30 allowed.
- Only orientation N was built and checked. The trial top (`make trial-top`) places the block in N at a keep-out of 0 um and does not connect its supply straps to a chip grid. Its DRC compares the merged layout with the block and the top alone, tile by tile, so a marker of the integration that has the exact geometry of a marker of either part alone would go unseen.
- An earlier draw of mutants left one survivor that no test can reach: the reset term of a clock-gate enable of the transform's intermediate registers, which are written before they are read. Another survivor, a stuck bank bit on the group-end path of the scheduler, was answered by a better test (groups whose last word is covered while the transform is idle, in both banks, in the bands run).
