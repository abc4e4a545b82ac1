include = "signoff/dclf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dclf/synth.v"
odb = "build/dclf/final.odb"
gds = "build/dclf/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement"

[power]
workload = "test=workload,seed=1"
