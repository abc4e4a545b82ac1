# Yucamane-DCLF

`dclf` is the JPEG XL DC reconstruction and low-frequency coefficient (LLF) stage of one decode pipe. It takes quantized DC residuals on a 128-bit AXI4-Stream, rebuilds the quantized DC of the X, Y and B channels, dequantizes it, applies chroma-from-luma and adaptive DC smoothing, transforms the DC samples of every large varblock into its low-frequency coefficients, and sends the results on a second 128-bit AXI4-Stream. It is a flat ASAP7 macro with nine SRAM macros, full scan and clock gating, aimed at 800 MHz at SS (0.63 V, 100 C).

![placed layout](runs/images/dclf_placed.png)

The picture is the placed design of run r01 (ring banks along the north edge, row stores on the south edge, logic in the band between). The design is **not signed off**: the clock-tree stage does not yet legalize, so no routed database, GDS or whole sign-off run exists.

## Targets and results

Figures from run r01 (commit 5c8164a) and from `make ci-function` on commit 5c8164a, unless the row says otherwise.

| Target | Specification | Measured | Status |
|---|---|---|---|
| throughput, 8x8 varblocks | 1 cycle per position | 1.0000 (bench run `thru8`, W = 256 and W = 8) | met |
| throughput, 64x64 varblocks | 12 cycles per position | 12.0000 (bench run `thru64`) | met |
| bench on RTL | every run passes | 10 of 10 runs pass | met |
| coverage | 90% lines and branches | 100% lines, 98.8% branches | met |
| mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | met |
| cell count | planned about 50,000, at most 1.5 x 67,000 | 64,471 after synthesis | within the limit, plan corrected |
| outline | about 1.3:1, 56% starting utilization | core 179.7 x 233.3 um (1.298), 55.9% | met, not yet frozen |
| placed setup WNS at SS, func | within 5% of the period (-62 ps) before the clock tree | -24.3 ps, TNS -2,642 ps | met for placement |
| setup and hold at SS and FF, both modes, extracted | no negative slack | not run: no routed database | open |
| clock uncertainty, derates, port budgets | 35/10 ps, 5% OCV, 550/600 ps | SDC passes sign-off's `sdc`, `constrained`, `exceptions` (early run on the placed database) | met in the SDC |
| SLVT share | at most 32% | 0% at placement (synthesis maps RVT and LVT) | met so far |
| hold buffers | under 8% of cell area | not run: no clock tree | open |
| static IR drop | 3% per rail | not run: no routed database | open |
| DRC, LVS, antennas | clean | not run | open |
| scan | eight chains, full scan | 8 chains of 1,334 or 1,335 flops, 10,675 flops | stitched; shift simulation not yet run on the real netlist |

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
| `scripts/` | scan swap and stitching, the floorplan check, the scan shift and four-state simulations |
| `signoff/` | the sign-off configuration, which includes the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and make, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Build results go to `build/`.

The test command is:

    make ci

It takes about 24 minutes on 12 threads. It runs the model's self-check, regenerates the test cases and the cosine ROM and compares them, runs `signoff run signoff/dclf.toml --only lock,design,bench,coverage,mutants`, runs the flow through scan stitching and detailed placement, runs `signoff run --early` on the placed database, and runs the project's own checks: the floorplan and scan check, the four-state reset simulation, and three of the bad inputs that these checks must fail on.

Other targets: `make flow` (through placement and the picture), `make backend` (clock tree, routing, ECO and finishing, which stops at the clock tree today), `make scan-shift-sim` (a shift through all eight chains of the stitched netlist, about ten minutes in Icarus), `make faults` (every bad input).

## Open items

- The clock-tree stage stops in legalization (DPL-0036 on two root buffers of gated clocks in the ring), so routing, the final database, GDS and the whole sign-off run have not been done.
- The RTL is not frozen, and the outline is computed by the floorplan script from the netlist.
- An earlier draw of mutants left one survivor that no test can reach: the reset term of a clock-gate enable of the transform's intermediate registers, which are written before they are read. Another survivor, a stuck bank bit on the group-end path of the scheduler, was answered by a better test (groups whose last word is covered while the transform is idle, in both banks, in the bands run).
- The scan shift simulation has run only on stand-in netlists, not on the real stitched netlist.
