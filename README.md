# Yucamane-DCLF

`dclf` is the JPEG XL DC reconstruction and low-frequency coefficient (LLF) stage of one decode pipe. It takes quantized DC residuals on a 128-bit AXI4-Stream, rebuilds the quantized DC of the X, Y and B channels, dequantizes it, applies chroma-from-luma and adaptive DC smoothing, transforms the DC samples of every large varblock into its low-frequency coefficients, and sends the results on a second 128-bit AXI4-Stream. It is a flat ASAP7 macro with nine SRAM macros, full scan and clock gating, aimed at 800 MHz at SS (0.63 V, 100 C).

![routed layout](runs/images/dclf_routed.png)

The picture is the routed design of run r05 (ring banks along the north edge, row stores on the south edge, logic in the band between, M2 to M7 wiring over the grid). The whole sign-off run of r05 gives SIGNOFF PASS (28 checks passed, six not applicable), and the project's own checks pass on the same final database. `signoff/pending` is empty. That run and the checks ran stage by stage on one build folder. `make signoff` has not yet run in one go from a clean checkout, which is what signs the design off.

## Targets and results

Figures from the whole sign-off run of run r05 (`signoff run signoff/dclf.toml`, flow files of commits 681443b and 03e7f86), from the flow's own reports of that run, and from the project's own checks on its final database, unless the row says otherwise.

| Target | Specification | Measured | Status |
|---|---|---|---|
| throughput, 8x8 varblocks | 1 cycle per position | 1.0 (bench run `thru8`, W = 256 and W = 8) | met |
| throughput, 64x64 varblocks | 12 cycles per position | 12.0 (bench run `thru64`) | met |
| bench on RTL and on both netlists | every run passes | `bench` 13 of 13, `gatesim` 20 of 20 | met |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | met |
| mutants | 85% of 30, 70% of 20 in control | 100%, 100% | met |
| equivalence, netlist against RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | met |
| cell count | at most 1.5 x 67,000 | 64,462 after synthesis, 70,005 placed | met |
| outline | about 1.3:1, 56% starting utilization, fixed at freeze | die 181.872 x 237.600 um (43,213 um2), core 179.712 x 233.280 um (1.298), 55.9% | met, frozen |
| setup at SS, both modes, extracted | no negative slack | +33.0 ps at SS in `func`, +5.44 ns in `shift` | met |
| hold at FF, both modes, extracted | no negative slack | +2.0 ps at FF (+7.5 at SS, +10.1 at TT) | met |
| slew, capacitance, fanout | Liberty limits | no violation (`electrical` 13 of 13) | met |
| clock-pin slew at TT | 60 ps | 47.4 ps worst at a clock gate, registers 35.3 ps, macros 38.4 ps (own check); 36.3 ps (sign-off `clocks`) | met |
| SRAM clock lead at FF | at least 60 ps | 73.1 ps least (`u_smoothing.u_rows.g_macro[0]`) | met |
| register clock arrival at FF (SS) | reported | 228.4 to 289.4 ps, mean 262.1 (379.1 to 490.2, mean 444.9); sign-off skew 111.1 ps, port skew 44.7 ps | reported |
| SLVT share | at most 32% | 0% (no SLVT cell) | met |
| hold buffers | under 8% of cell area | 3,690 buffers, 376.6 um2, 3.62% | met |
| static IR drop | 3% per rail | 2.5 mV (0.36%) at 58.8 mW of workload power | met |
| routing, DRC, LVS | clean | no global-route overflow, 0 router markers, `routing`, `drc` (92 of 456 windows drawn) and `lvs` pass; 402,800 um of wire | met |
| scan | eight chains, full scan | 8 chains of 1,334 or 1,335 flops, all 10,675; shift simulation passes on the final netlist | met |
| reset | no unknown control output | four-state runs pass on RTL and on the synthesized netlist | met |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the design review table |
| `model/` | the bit-exact reference model, its hand-worked self-check, the case generator and the cosine table generator |
| `rtl/` | SystemVerilog, one module per file; `dclf.sv` is the top |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | input and expected output beats written by `model/gen_cases.py` |
| `tests/faults/` | bad inputs that each of the project's own checks must fail on |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the settings, the constraints by mode, and the make rules |
| `scripts/` | scan swap and stitching, the floorplan check, the final check (Vt mix, hold buffers, SRAM clock lead, clock slew), the clock report, the scan shift and four-state simulations |
| `signoff/` | the sign-off configuration, which includes the locked limits, and the list of open misses (`pending`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Build results go to `build/`.

The test command is:

    make ci

It takes about 24 minutes on 12 threads. It runs the model's self-check, regenerates the test cases and the cosine ROM and compares them, runs `signoff run signoff/dclf.toml --only lock,design,bench,coverage,mutants`, runs the flow through scan stitching and detailed placement, runs `signoff run --early` on the placed database, and runs the project's own checks: the floorplan and scan check, the four-state reset simulation, and three of the bad inputs that these checks must fail on.

Other targets: `make flow` (through placement and the picture), `make backend` (clock tree, routing, the two ECO rounds and finishing to the final database, DEF, netlist, SPEF and GDS, about 5 h on 8 threads, most of it in the two detailed routes), `make signoff` (every stage from a clean checkout, the whole sign-off run, about 30 minutes on 12 threads, and the project's own checks on the final database, which run even when the sign-off run fails), `make flow-eco` and `make flow-eco-hold` (the ECO rounds: a repair on extracted parasitics with a full reroute, then threshold-voltage swaps on clock paths that keep every wire), `make views` (the hand-off views), `make scan-shift-sim` (a shift through all eight chains of the stitched netlist, about ten minutes in Icarus), `make faults` (every bad input), `make check-final` (the project's own checks of the final database).

## Open items

- The design passed the whole sign-off run and the project's own checks in run r05, with every stage run by make on one build folder. `make signoff` has not yet been run in one go from a clean checkout, so the design is not yet signed off by that rule.
- The first ECO round's script does not write its final SPEF when it finds nothing to repair, and the second round needs that file, so a routed database with nothing to repair would stop the second round. Its comment on the incremental reroute also still names missing guides as the cause, which run r05 disproved. Both wait for the next change that reruns that stage.
- An incremental reroute that keeps the untouched wires does not work with this router: twice it reported about 690,000 markers at 30% of its first pass (runs r04 and r05). Any ECO that adds cells after routing therefore costs a full reroute of about two hours.
- The RTL is frozen with the outline (die 181.872 x 237.600 um, 43,213 um2; core 179.712 x 233.280 um). The floorplan script still computes the outline from the netlist, and the floorplan check fails if it leaves the frozen figures.
- The hand-off views are built by `make views` into `build/dclf/views/`: abstract LEF (181.872 x 237.6 um), Liberty timing models at SS and FF (each corner in a session of its own, written without the ports' driving cell), the scan netlist, SPEF, GDS and both SDC files. They were built from the final database of r05. The models have not been compared with flat timing, and the SDC files read the sign-off command's helper for the mean clock arrival.
- An earlier draw of mutants left one survivor that no test can reach: the reset term of a clock-gate enable of the transform's intermediate registers, which are written before they are read. Another survivor, a stuck bank bit on the group-end path of the scheduler, was answered by a better test (groups whose last word is covered while the transform is idle, in both banks, in the bands run).
