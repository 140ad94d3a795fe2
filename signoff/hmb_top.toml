include = "signoff/hmb_top.limits.toml"
design = "designs/hmb_top.json"
patience = 4

[files]
synth = "build/hmb_top/1_synth.v"
odb = "build/hmb_top/6_final.odb"
gds = "build/hmb_top/6_final.gds"

[[macro]]
name = "hmb_slice"
lef = "build/hmb_slice/views/hmb_slice.lef"
gds = "build/hmb_slice/6_final.gds"
lib = { slow = "build/hmb_slice/views/hmb_slice_ss.lib", typical = "build/hmb_slice/views/hmb_slice_tt.lib", fast = "build/hmb_slice/views/hmb_slice_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hmb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmb_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched after placement"
