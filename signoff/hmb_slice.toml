include = "signoff/hmb_slice.limits.toml"
design = "designs/hmb_slice.json"

[files]
synth = "build/hmb_slice/1_synth.v"
odb = "build/hmb_slice/6_final.odb"
gds = "build/hmb_slice/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hmb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmb_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after placement"
