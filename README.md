# Yucamane-DCLF

`dclf` is the JPEG XL DC reconstruction and low-frequency coefficient (LLF) stage of one decode pipe. It takes quantized DC residuals on a 128-bit AXI4-Stream, rebuilds the quantized DC of the X, Y and B channels, dequantizes it, applies chroma-from-luma and adaptive DC smoothing, transforms the DC samples of every large varblock into its low-frequency coefficients, and sends the results on a second 128-bit AXI4-Stream. It is a flat ASAP7 macro with nine SRAM macros, full scan and clock gating. Release 2.1, the grade that the main line builds, runs at 1 GHz at SS (0.63 V, 100 C). Releases up to 1.2 ran at 800 MHz.

![routed layout](runs/images/r20_routed.png)

The picture is the routed final database of release 2.1, run r20 (ring banks along the north edge, row stores on the south edge, logic in the band between, M2 to M7 wiring over the grid), written by `scripts/layout_picture.py` in the finish stage.

Release 2.1 rounds the averages of predictor selections 3 and 7 toward zero, as JPEG XL's integer division does, where earlier releases rounded them toward minus infinity. It is commit 8292f7b, implemented again from RTL in the frozen outline, and it is signed off by run r20 (`runs/r20_release.rst`): one `make signoff THREADS=8` from a fresh clone of that commit with an empty build folder built every stage to the final database in 2 h 26 min 37 s and gave SIGNOFF PASS (29 passed; not applicable `frozen`, `antenna`, `rebuilt`, `levels` and `faults`), with the views built and checked and the project's own checks passing, in 3 h 4 min 47 s in all. `signoff run signoff/dclf.toml --release` on that build gave SIGNOFF PASS as well (29 passed). Run r21 (`runs/r21_bench.rst`), one `make signoff THREADS=8` of commit 42b6966, which adds the throughput bound to the bench and changes no RTL, constraint or flow file, gave SIGNOFF PASS with the same figures.

Release 1.2 (commit 3b9e958, run r13, 800 MHz) stays buildable from its own commit, with the limits file that the commit holds. Releases up to 2.0.1 hold a limits file that plans 67,000 cells, and release 1.2's is that of the 800 MHz grade, so beside the locked limits their sign-off's `lock` check fails.

## Targets and results

Release 2.1's targets are release 2.0's, the specification's at 1 GHz. The 1 GHz budgets cover every timing target of the 800 MHz grade: the port budgets keep their share of the period (440 ps outside on the input stream, 480 ps on the output stream and on `m_axis_tready`), so pin to register has 525 ps against 665, register to pin 485 ps against 615, and register to register 965 ps against 1,215, while the hold checks do not depend on the period. A database that meets the 1 GHz constraints therefore meets those of 800 MHz.

Figures from run r20's final database: the whole sign-off run of its `make signoff`, the flow's own reports and the project's own checks (floorplan and scan 11 of 11, final 7 of 7, shift simulation 10 of 10, four-state 2 of 2 on the RTL and 2 of 2 on the netlist). Release 1.2's figures are those of run r13.

| Target | Specification or plan | Release 2.1, run r20 (1 GHz) | Release 1.2, run r13 (800 MHz) | Status |
|---|---|---|---|---|
| throughput, 8x8 varblocks | 1 cycle per position | 1 (bench run `thru8`, which fails above 1) | 1 | met |
| throughput, 64x64 varblocks | 12 cycles per position | 12 (bench run `thru64`, which fails above 12) | 12 | met |
| bench on RTL and netlists | every run passes | `bench` 15 of 15, `gatesim` 24 of 24 (the run `rounding` added); with the throughput bound in `thru8` and `thru64`, the same in run r21 | 14 of 14, 22 of 22 | met |
| coverage | 90% lines and branches | 100% lines, 98.8% branches (`coverage` 3 of 3) | 100%, 98.8% | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; one survivor listed below | 30 of 30, 20 of 20 | met |
| equivalence | proved | `equiv` 6 of 6, `rtl` 6 of 6 | 6 of 6, 6 of 6 | met |
| setup at SS, both modes, extracted | no negative slack at 1,000 ps | `slack` 36 of 36 items; worst +11.8 ps (`func`), +5.53 ns (`shift`) | +26.3 ps at 1,250 ps | met |
| hold, every corner | no negative slack | +1.8 ps at SS on a macro path (an estimate), +4.2 ps at FF | +7.0 ps | met |
| loop slack into the lanes' q and head registers at SS | reported | +31.0 ps, lane 2's head (`make loop-slack`) | +26.4 ps at 1,250 ps | reported |
| slack table by path class at SS | every class met | worst +11.8 ps (transform), loop +31.0 ps, no failing endpoint in any class (`runs/reports/r20_slack_table.txt`) | -223.7 ps timed at 1,000 ps | met |
| port registers' clock offset from the mean | within 50 ps at every corner (5% of the period), aimed at 35 | 40.1 ps at SS, 30.0 at TT, 24.8 at FF (clock report); sign-off `clocks` 10 of 10 (40.1, 30.3 and 25.4 ps at SS, TT and FF) | 58.3 ps | met |
| register clock arrival at SS | reported | 378.1 to 502.9 ps, mean 448.3, skew 124.8 ps | 377.2 to 493.8 ps, skew 116.6 ps | reported |
| SRAM clock lead | at least 60 ps at FF, at most 350 ps at SS | 72.9 ps least at FF (Q0), 255.9 ps most at SS (C1) | 74.0 ps at FF, about 290 at SS | met |
| clock-pin slew at TT | 60 ps | 36.9 ps worst (a ring bank's clock pin), 32.8 ps at the registers | 37.0 ps | met |
| SLVT share | at most 32% of cells; the power budget fits about 20% | 917 of 74,043 cells (1.2%) | 0% | met |
| hold buffers | under 8% of cell area (specification), at most 5% (plan) | 3,982 buffers, 287.7 um2, 2.70% | 3.06% | met |
| size | about 50,000 cells (requirements); `size` holds the synthesized netlist to 75,000, 1.5 times the planned 50,000 | 62,802 cells synthesized by the size check's count (66,419 with buffers and ties), 74,043 cells in the final database | not recorded | `size` 2 of 2, passed; 26% over the requirements' figure |
| cell area | at most 11,000 um2 | 10,659.1 um2 | 10,330.0 um2 | met |
| cell and clock power on the workload at TT | at most 10.7 mW | 10.05 mW: clock network 3.38, sequential 2.94, combinational 3.73 (sign-off `power` at TT; 65.47 mW with the macros) | 7.89 mW | met |
| static IR drop | 3% per rail | 2.69 mV on VDD and 2.83 mV on VSS (0.40%) at 65.5 mW | 2.52 mV | met |
| slew, capacitance, fanout | Liberty limits | `electrical` 13 of 13 (worst slew 319.9 ps against 320 ps, at an input of a cell in the data path) | 13 of 13 | met |
| routing, DRC, LVS | clean | no global-route overflow, 0 router markers, `routing` 6 of 6, `drc` 3 of 3, `lvs` 7 of 7; 425,313 um of wire | clean | met |
| hand-off GDS pins | drawn metal over each pin, joined to the block's wire | 281 signal pins drawn, 272 joined to their wires and the 9 reserved inputs without a wire (finish stage's `pin_metal`), 314 pin shapes equal to the abstract's (`abstract_metal`) | pin datatype alone | met |
| trial top | 0 router markers, 0 new DRC markers on the drawn layers, every top net joined | 0 router markers, 0 new DRC markers in the merged frame on the drawn layers alone, 281 of 281 top nets joined (272 to the block's wire, 9 to the drawn metal of reserved inputs' pins); on release 2.0's GDS 2 new markers and 281 open (run r16) | no connection check | met |
| outline | frozen | die 181.872 x 237.600 um, core 179.712 x 233.280 um | the same | met |
| scan | eight chains, full scan | 8 chains of 1,336 flops, all 10,688; shift simulation 10 of 10 on the final database | 8 chains, 1,334 to 1,340 | met |
| reset | no unknown control output | four-state runs 2 of 2 on the RTL and on the synthesized netlist | 2 of 2 | met |
| stall and reset copies | four of each after synthesis | 4 and 4 (synthesis check) | 1 and 1 | met |
| clean run | one `make signoff` within about 5 hours at 8 threads | run r20, one launch from a fresh clone of commit 8292f7b with an empty build folder: 2 h 26 min 37 s to the final database, 3 h 4 min 47 s with the sign-off run, the views and the own checks, SIGNOFF PASS; run r21 of commit 42b6966 on another machine, 3 h 35 min 14 s and 4 h 15 min 27 s, SIGNOFF PASS | 4 h 40 min 36 s | met |


## Releases

Each release is named by its commit.

| Release | Commit | Design database | Changed |
|---|---|---|---|
| 1.0 | 1e209e6 | run r07 | first signed-off release at 800 MHz |
| 1.0.1 | 69a8536 | run r07, views of run r08 | timing models late and early with sign-off's derates, an abstract that a top router reaches, every view check seen to fail on its bad input |
| 1.1 | bcd45ce | run r10 | hold buffers from 6.75% to 3.08% of cell area, cell area 10,243.7 um2 (-4.8%), cell and clock power 7.85 mW (-5.0%), on the same RTL and outline |
| 1.2 | 3b9e958 | the ECO's final database of run r13 | predictor selections 6 and 7 as a functional ECO on release 1.1's database (693 cells added, none moved, 1,462 nets rerouted); setup +26.3 ps, hold +7.0 ps, 10,330.0 um2, 7.89 mW |
| 2.0 | 02b4179 | run r15 (the same final database as development run r14) | the 1 GHz grade, implemented again from the RTL in the frozen outline: setup +8.9 ps at 1,000 ps (1.2: +26.3 ps at 1,250 ps), hold +0.9 ps (+7.0), 10,516.1 um2 (+1.8%), hold buffers 2.83% (3.06%), SLVT 1.1% (none), cell and clock power 9.97 mW (7.89 mW at 800 MHz), clock skew at SS 95.7 ps (116.6), port offset 32.2 ps (58.3), SRAM lead 60.7 ps at FF (74.0); see below |
| 2.0.1 | e3f9eb5 | run r17 (the same final database as runs r14 and r15) | every pin of the block drawn as metal in the hand-off GDS, with a finish-stage check that each pin is drawn and joined to its net's wire; the abstract's pin shapes held equal to the drawn pin metal; the trial's DRC on the drawn layers alone and a connection check of every top net (281 of 281); the testbench, no longer locked, starts 24 resets with a beat refused; timing, area and power as 2.0; the `--release` run on r17's build was stopped with 25 checks passed and none failed, and its verdict was not recorded |
| 2.1 | 8292f7b | run r20 | predictor selections 3 and 7 round toward zero, as in JPEG XL; the second ECO round meets a hold miss from an input port by the port buffer's hold twin of the same size and keeps its clock swaps off the port delays' reference register; setup +11.8 ps (2.0.1: +8.9), hold +1.8 ps (+0.9), loop +31.0 ps (+21.7), 10,659.1 um2 (+1.4%), hold buffers 2.70% (2.83%), SLVT 1.2% (1.1%), cell and clock power 10.05 mW (9.97), port offset 40.1 ps at SS (32.2), register skew at SS 124.8 ps (95.7) |

Release 2.0 folds release 1.2's patches into the RTL, the model, the case generator and the testbench (which equals the locked one), with the cases regenerated. The ECO's patches, netlist delta, held-wire route step and sign-off configuration stay at release 1.2's commit. The held-wire route step was not tried on a release 2.0 database, so it is not carried into the main line; it stays at release 1.2's commit. Against release 1.2, the RTL changes for the new period are the stall and reset copies as instances of their own register wrapper (synthesis had merged each set into one flip-flop), the transform's result saturation decoded from the sum by two AND trees, and SRAM address selects and the quantized row store's enable taken off the stall and the grants. The flow adds SLVT to placement repair and the later stages, a setup repair at placement, the lanes' loop clock gates on one leaf, the port registers brought toward the mean clock arrival, a bound on the SRAM lead at SS, and threshold-voltage swaps for small setup misses after routing. The slack table by path class that chose these changes is `runs/reports/r13_slack_table_1ghz.txt` (release 1.2's database timed at 1 GHz), and the run records are `runs/r14_development.rst` and `runs/r15_release.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review table, the integration notes |
| `model/` | the bit-exact reference model, its hand-worked self-check, the case generator and the cosine table generator |
| `rtl/` | SystemVerilog, one module per file; `dclf.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | input and expected output beats written by `model/gen_cases.py` |
| `tests/faults/` | bad inputs that each of the project's own checks must fail on |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the settings, the constraints by mode with the functional period in `flow/constraints/clock_period.tcl`, and the make rules |
| `scripts/` | one bench run built with Verilator outside the sign-off command, scan swap and stitching, the placement of the regional copies, the scan chain reorder on the built tree, the hold buffer resizing, the floorplan check, the final check (Vt mix, hold buffers and their loads, SRAM clock lead at FF and SS, clock slew), the clock report, the slack table by path class, the loop slack, the hold buffer table, the clock power breakdown, the scan description and shift simulation, the four-state simulation, the views' writers and checks, the drawn pin metal of the GDS and its check, the trial's DRC and connection check, the CI runner, the hold estimate comparison, the scan_en change timing, the gathering of the integration notes' figures |
| `signoff/` | the sign-off configuration (`dclf.toml`), which includes the locked limits, and the list of open misses (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Build results go to `build/`.

The test command is:

    make ci

It took 17 min 5 s on 12 threads (`.ci/run`) on a clean clone of commit 42b6966 with an empty HOME, with no other run on the machine (`ci: 10 passed, 0 failed`). `scripts/ci.sh` runs its steps side by side in two groups and prints each step's result and time, then the count of steps that passed and failed. The first group runs the model's self-check with the comparison of the regenerated test cases and cosine ROM, `signoff run signoff/dclf.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, its bad input, the bench run `thru8` on the RTL and on its bad input (`make fault-input-ready`, below), and the flow through scan stitching, setup repair and detailed placement at 1 GHz. The second group runs `signoff run --early` on the placed database, the floorplan and scan check, and two bad inputs of that check. The flow through placement takes about 14 minutes of the total, so it sets the time.

Other targets: `make flow` (through placement and the picture), `make backend` (clock tree, routing, the two ECO rounds and finishing to the final database, DEF, netlist, SPEF and GDS), `make signoff` (every stage from a clean checkout, the whole sign-off run with `make views` and `make check-views` beside it, and the project's own checks on the final database, which run even when the sign-off run fails), `make slack-table` (setup slack at SS by path class, on the final database or, with `SLACK_ODB` and an empty `SLACK_SPEF`, on a placed one), `make loop-slack` (the worst setup paths into each lane's result and row head registers), `make flow-eco` and `make flow-eco-hold` (the ECO rounds), `make hold-estimate`, `make hold-table`, `make clock-power`, `make views`, `make check-views`, `make fault-views`, `make fault-pin-metal` (the finish stage's pin metal check on an undrawn and a cut copy of the final GDS), `make fault-input-ready` (the bench run `thru8`, built by `scripts/bench_run.sh` with Verilator, on the RTL and on a copy whose input buffer lowers `s_axis_tready` once it holds one beat, where the run must fail its throughput bound), `make trial-top`, `make fault-trial-connect`, `scripts/trial_pin_metal.sh` (the trial's block band with and without the drawn pin metal, and the trial on release 2.0's stream, outside the build and CI, last run at commit 3d2a29a on run r16's build), `make worst-paths`, `make scan-enable-timing`, `make scan-shift-sim`, `make faults` (every bad input) and `make check-final` (the project's own checks of the final database).

## Open

These stay open for release 2.1:

- The ring banks' enables and the dequantized rows' enables are not registered a cycle early beside the macro pins, as the plan first intended. They meet timing after the repairs (SRAM enables and addresses +30.0 ps at SS in run r20), but that needs the transform's fetch control and the smoothing flush in next-state form.
- One mutant survives in the function checks: the reset of the stall copies (`rtl/stall_control.sv`, the `~rst` term taken out of `stall_next`). With it, a stall copy stays high for one cycle between reset edges 2 and 3 when a beat is refused at the reset. Every control register's clock gate is enabled by the reset as well, so the only change at the ports is `m_axis_tdata` while `m_axis_tvalid` is low after the reset, which the interface specification and AXI4-Stream leave undefined. The testbench's `resets` run starts 24 resets with a beat refused, under the reset section's edge checks, and passes with the mutant too, so no check drawn from the specification sees it. The bars (26 of 30, 14 of 20) are met with 29 of 30 and 20 of 20.
- A change of `scan_en` is timed in neither mode (`make scan-enable-timing` gives the window), and the timing models are compared with flat timing only at the hand-off SDC's port conditions, as in release 1.2.
- The SRAM macros have typical-only views, so every figure on a macro path, the SRAM clock lead, the macros' power and the IR drop are estimates. The macros have no memory test and are not on the chains.
- Hold is +1.8 ps at SS in sign-off, on a ring bank's read path, which is an estimate since the macros have typical views only, and +4.2 ps at FF. The flow's hold target was not raised for release 2.1, whose changes are the rounding and the second ECO round's correction.
- The port registers' clock offset from the mean is 40.1 ps at SS in run r20, over the flow's 35 ps aim and within the 50 ps limit, and the register clock skew at SS grew from 95.7 to 124.8 ps. The clock tree settings were not changed for release 2.1.
- Adaptive DC smoothing treats the edges of each group as image edges, where JPEG XL smooths across the edges of the groups inside a frame, so at a position on such an edge the block's output differs from a JPEG XL decoder's.
- Only orientation N was built and checked.

