# Yucamane-DCLF

`dclf` is the JPEG XL DC reconstruction and low-frequency coefficient (LLF) stage of one decode pipe. It takes quantized DC residuals on a 128-bit AXI4-Stream, rebuilds the quantized DC of the X, Y and B channels, dequantizes it, applies chroma-from-luma and adaptive DC smoothing, transforms the DC samples of every large varblock into its low-frequency coefficients, and sends the results on a second 128-bit AXI4-Stream. It is a flat ASAP7 macro with nine SRAM macros, full scan and clock gating, aimed at 800 MHz at SS (0.63 V, 100 C).

![routed layout](runs/images/dclf_routed.png)

The picture is the routed design of run r06 (ring banks along the north edge, row stores on the south edge, logic in the band between, M2 to M7 wiring over the grid). The design is signed off only when one `make signoff` from a clean checkout, with an empty build folder, gives SIGNOFF PASS and the project's own checks pass on its database. Run r06 (`runs/r06_clean.rst`) started from a clean checkout of commit 216ab4c with an empty build folder and was resumed from its checkpoints after three changes to the ECO rounds (last commit 43c6ca0). Its whole sign-off run gave SIGNOFF FAIL on `record` alone (cell area 3.3% over r05's recorded figure, 2% allowed), and the final check failed on one clock-gate pin at 61.5 ps against 60 ps. Both stand in `signoff/pending`. The design is therefore not signed off.

## Targets and results

Figures from the whole sign-off run of run r06 (`make signoff`, commits 216ab4c to 43c6ca0), from the flow's own reports of that run, and from the project's own checks on its final database, unless the row says otherwise.

| Target | Specification | Measured | Status |
|---|---|---|---|
| throughput, 8x8 varblocks | 1 cycle per position | 1.0 (bench run `thru8`, W = 256 and W = 8) | met |
| throughput, 64x64 varblocks | 12 cycles per position | 12.0 (bench run `thru64`) | met |
| bench on RTL and on both netlists | every run passes | `bench` 13 of 13, `gatesim` 20 of 20 | met |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | met |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | met |
| equivalence, netlist against RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | met |
| cell count | about 50,000 in the specification, corrected in the plan to the first synthesis (64,471); the locked ceiling is 1.5 x 67,000 = 100,500 | 64,462 after synthesis, 73,391 placed | met |
| outline | about 1.3:1, 56% starting utilization, fixed at freeze | die 181.872 x 237.600 um (43,213 um2), core 179.712 x 233.280 um (1.298), 55.9% | met, frozen |
| setup at SS, both modes, extracted | no negative slack | +24.8 ps at SS in `func` | met |
| hold, both modes, extracted | no negative slack | +3.2 ps worst | met |
| slew, capacitance, fanout | Liberty limits | no violation (`electrical` 13 of 13) | met |
| clock-pin slew at TT | 60 ps | 61.5 ps at one clock gate (`u_ring.g_bank[1].u_bank.u_side_gate.u_icg/CLK`, own check) | missed, pending |
| SRAM clock lead at FF | at least 60 ps | 72.9 ps least (`u_smoothing.u_rows.g_macro[0]`) | met |
| register clock arrival at SS | reported | 380.2 to 490.6 ps, mean 445.4, skew 110.4 ps (flow's clock report) | reported |
| SLVT share | at most 32% | 0% (no SLVT cell) | met |
| figure record | within 2% of `runs/signoff.csv` | cell area 10,755 against 10,409 um2 (+3.3%) | missed, pending |
| hold buffers | under 8% of cell area | 7,073 buffers, 721.9 um2, 6.71% | met |
| static IR drop | 3% per rail | 2.5 mV (0.36%) at 58.8 mW of workload power | met |
| routing, DRC, LVS | clean | no global-route overflow, 0 router markers, `routing`, `drc` and `lvs` pass; 409,497 um of wire | met |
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
| `scripts/` | scan swap and stitching, the floorplan check, the final check (Vt mix, hold buffers, SRAM clock lead, clock slew), the clock report, the scan description and shift simulation, the four-state simulation, the views' writers and checks, the CI runner, the hold estimate comparison |
| `signoff/` | the sign-off configuration, which includes the locked limits, and the list of open misses (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Build results go to `build/`.

The test command is:

    make ci

It took 16 min 50 s on 12 threads on a clean clone with an empty HOME, with a backend run on the same machine (`ci: 9 passed, 0 failed`). `scripts/ci.sh` runs its steps side by side in two groups and prints each step's result and time, then the count of steps that passed and failed. The first group runs the model's self-check with the comparison of the regenerated test cases and cosine ROM, `signoff run signoff/dclf.toml --only lock,design,bench,coverage,mutants`, the four-state reset simulation, its bad input, and the flow through scan stitching and detailed placement. The second group runs `signoff run --early` on the placed database, the floorplan and scan check, and two bad inputs of that check. The flow through placement takes about 15 minutes of the total, so it sets the time.

Other targets: `make flow` (through placement and the picture), `make backend` (clock tree, routing, the two ECO rounds and finishing to the final database, DEF, netlist, SPEF and GDS, about 3 h 10 min on 8 threads when the first ECO round adds no cell, most of it in one detailed route of 1 h 47 min, in run r06), `make signoff` (every stage from a clean checkout, the whole sign-off run with `make views` and `make check-views` beside it, and the project's own checks on the final database, which run even when the sign-off run fails; about 3 h 50 min on 8 threads in run r06, of which 36 minutes is the sign-off command alone; r06 did not yet build the views), `make flow-eco` and `make flow-eco-hold` (the ECO rounds: a repair on extracted parasitics with a full reroute, skipped when the only misses are hold down to -10 ps, slew or a clock-gate pin up to 70 ps, then threshold-voltage swaps on slew drivers and clock paths that keep every wire), `make hold-estimate` (hold per endpoint and each clock gate's clock-pin slew on the route stage's estimate against extraction), `make views` (the hand-off views and the scan description, see `doc/integration.rst`), `make check-views` (the views against flat timing, the die and the pin plan), `make scan-shift-sim` (a shift through all eight chains against the scan description, about five minutes in Icarus), `make faults` (every bad input), `make check-final` (the project's own checks of the final database).

## Open items

- Run r06 gave SIGNOFF FAIL on `record` only, because the route stage's 16 ps hold margin added 3.3% of cell area. `runs/signoff.csv` must be renewed with `signoff run signoff/dclf.toml --record` on r06's database, and one clock-gate pin (61.5 ps against 60 ps at TT) must be met at the route stage, before a new clean `make signoff`.
- The route stage repairs hold to 16 ps on the global route's estimate, since extracted hold read up to 15.9 ps worse on r05's endpoints (`make hold-estimate`). In r06 this left one -2.5 ps scan link and one slew miss after extraction, which the second ECO round met by four threshold-voltage swaps, so no second detailed route was needed. The hold buffers take 6.71% of cell area (3.62% in r05).
- An incremental reroute that keeps the untouched wires does not work with this router: twice it reported about 690,000 markers at 30% of its first pass (runs r04 and r05). Any ECO that adds cells after routing therefore costs a full reroute of about two hours.
- The hand-off views and their checks (`make views`, `make check-views`) passed on the final databases of r05 and r06; the integration notes still give r05's figures. The Liberty models are nominal (the tool leaves out the derates), one late clock-to-output table serves hold, and at the ports the models are up to 23 ps optimistic against flat timing at SS; the integration notes list the figures. Release 1.0 waits for the clean run.
- A change of `scan_en` is timed in neither mode. On r05's final database it needs about 2.8 ns before the next clock edge, which the integration notes state.
- An earlier draw of mutants left one survivor that no test can reach: the reset term of a clock-gate enable of the transform's intermediate registers, which are written before they are read. Another survivor, a stuck bank bit on the group-end path of the scheduler, was answered by a better test (groups whose last word is covered while the transform is idle, in both banks, in the bands run).
