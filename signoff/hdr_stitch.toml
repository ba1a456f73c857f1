include = "signoff/hdr_stitch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hdr_stitch/base/1_synth.v"
odb = "build/flow/results/asap7/hdr_stitch/base/6_final.odb"
gds = "build/flow/results/asap7/hdr_stitch/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"
