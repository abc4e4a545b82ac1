{
  "top": "dclf",
  "files": [
    "rtl/dclf_pkg.sv",
    "rtl/axis_input.sv",
    "rtl/axis_output.sv",
    "rtl/channel_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/dc_ring.sv",
    "rtl/dc_smoothing.sv",
    "rtl/dclf.sv",
    "rtl/dequant.sv",
    "rtl/dequant_rows.sv",
    "rtl/frame_config.sv",
    "rtl/llf_cosine_rom.sv",
    "rtl/llf_mac_lane.sv",
    "rtl/llf_scheduler.sv",
    "rtl/llf_transform.sv",
    "rtl/packet_parser.sv",
    "rtl/product_tree.sv",
    "rtl/quant_rows.sv",
    "rtl/region_register.sv",
    "rtl/smoothing_adder_tree.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/stall_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dclf_tb",
    "files": [
      "tb/dclf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 7,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=thru8",
      "+test=thru64",
      "+test=stalls +seed=2",
      "+test=resets +seed=3",
      "+test=edges +seed=4",
      "+test=frames +seed=5",
      "+test=malformed +seed=6",
      "+test=extremes +seed=7",
      "+test=bands +seed=8",
      "+test=predictors +seed=9",
      "+test=rounding +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dclf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_position_64x64",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}